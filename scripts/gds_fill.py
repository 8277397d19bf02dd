import re

import klayout.db as db

# Run as: klayout -n sg13g2 -zz -r gds_fill.py -rd input=IN.gds -rd seal=SEAL.gds -rd def_file=FINAL.def
#         -rd output=OUT.gds
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

def layer(number, datatype):
    return layout.layer(number, datatype)

# SEAL RING
# The kit's seal ring is copied into the top cell, and its inner edge bounds every fill.
seal_layout = db.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
edge_seal = db.Region(seal_top.begin_shapes_rec(seal_layout.layer(39, 0))).merged()
inside_seal = edge_seal.holes()
if inside_seal.is_empty():
    raise SystemExit(f"{seal}: the EdgeSeal layer has no inner edge")
seal_cell = layout.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))

# KEEP-OUT
# Hard placement blockages of the DEF (the process monitor's square) get no fill on any layer. The
# kit's metal fill honours the NoMetFiller marker drawn over them.
scale = None
keepouts = db.Region()
with open(def_file) as handle:
    in_blockages = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = 1.0 / float(line.split()[3]) / dbu
        if line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            in_blockages = False
        elif in_blockages and "- PLACEMENT" in line and "SOFT" not in line and "PARTIAL" not in line:
            numbers = [float(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
            x1, y1, x2, y2 = (round(value * scale) for value in numbers[:4])
            keepouts.insert(db.Box(x1, y1, x2, y2))
top.shapes(layer(160, 0)).insert(keepouts)

# ACTIV AND GATPOLY FILL
# Fill stays 2 um clear of every cell outline (cells, macros, pads and bond pads), which covers the
# kit's spacings from fill to Activ, GatPoly, Cont, NWell and pSD. One tile holds an Activ square and a
# GatPoly bar 1.1 um beside it, so no GatPoly fill ever crosses Activ.
outlines = db.Region()
for instance in top.each_inst():
    if instance.cell_index == seal_cell.cell_index():
        continue
    outlines.insert(instance.bbox())
outlines.merge()
free = inside_seal.sized(-round(5.0 / dbu)) - outlines.sized(round(2.0 / dbu)) - keepouts.sized(round(2.0 / dbu))

# A 4.6 um square and a 1.8 um bar in 8.6 x 5.6 um give 44% Activ and 17% GatPoly where they fill. The
# first tiles (3.4 um square, 1.4 um bar) left GatPoly at 14.1% over the chip and Activ under 25% in
# the windows over the keep-out.
tile = layout.create_cell("girder_fill_activ")
tile.shapes(layer(1, 22)).insert(db.Box(0, 0, round(4.6 / dbu), round(4.6 / dbu)))
tile.shapes(layer(5, 22)).insert(db.Box(round(5.7 / dbu), 0, round(7.5 / dbu), round(4.6 / dbu)))
tile_box = db.Box(0, 0, round(8.6 / dbu), round(5.6 / dbu))
top.fill_region(free, tile.cell_index(), tile_box, db.Point(0, 0))
tiles = sum(instance.na * instance.nb if instance.is_regular_array() else 1
            for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"Activ and GatPoly fill: {tiles} tiles over {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area")

layout.write(output)
