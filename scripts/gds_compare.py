# usage: $PYTHON_EXE scripts/gds_compare.py OLD.gds NEW.gds TOP_CELL [TILE_UM]
# Lists where two finished GDS files of the same die differ: per cell, the instances and shapes found in
# one file only, and for the top cell the area that holds them. With TILE_UM it names the tiles of the
# extra DRC's die grid (scripts/extra_drc_windows.py) that a top-cell difference touches.
import sys

import klayout.db as kdb

old_path, new_path, top_name = sys.argv[1:4]
tile = float(sys.argv[4]) if len(sys.argv) > 4 else None

layouts = []
for path in (old_path, new_path):
    layout = kdb.Layout()
    layout.read(path)
    if layout.cell(top_name) is None:
        sys.exit("GDS COMPARE FAIL %s has no cell %s" % (path, top_name))
    layouts.append(layout)
old_layout, new_layout = layouts
dbu = old_layout.dbu

# DIFFERENCES
counts = {}
top_boxes = []
state = {"cell": "(layout)"}
diff = kdb.LayoutDiff()


def note(kind, box):
    counts[(state["cell"], kind)] = counts.get((state["cell"], kind), 0) + 1
    if state["cell"] == top_name and box is not None:
        top_boxes.append(box)


def begin_cell(cell_a, cell_b):
    state["cell"] = (cell_a or cell_b).name


diff.on_begin_cell = begin_cell
diff.on_cell_in_a_only = lambda cell: note("cell only in old: %s" % cell.name, None)
diff.on_cell_in_b_only = lambda cell: note("cell only in new: %s" % cell.name, None)
diff.on_instance_in_a_only = lambda instance, prop: note("instance only in old", instance.bbox(old_layout))
diff.on_instance_in_b_only = lambda instance, prop: note("instance only in new", instance.bbox(new_layout))
for side, layout in (("a", old_layout), ("b", new_layout)):
    label = "only in old" if side == "a" else "only in new"
    for shape in ("box", "polygon", "path", "text", "edge"):
        setattr(diff, "on_%s_in_%s_only" % (shape, side),
                lambda item, prop, shape=shape, label=label: note("%s %s" % (shape, label), item.bbox()))
same = diff.compare(old_layout.cell(top_name), new_layout.cell(top_name), kdb.LayoutDiff.Verbose)

for (cell, kind), count in sorted(counts.items()):
    print("%-40s %-28s %d" % (cell, kind, count))
region = kdb.Box()
for box in top_boxes:
    region += box
print("identical" if same else "top-cell differences: %d, within %s um" % (len(top_boxes), region.to_dtype(dbu) if top_boxes else "nothing"))

# DEPTH
# How far the differences reach in from the die's nearest edge.
die = old_layout.cell(top_name).dbbox()
depth = 0.0
for box in top_boxes:
    box = box.to_dtype(dbu)
    depth = max(depth, min(box.right - die.left, die.right - box.left, box.top - die.bottom, die.top - box.bottom))
print("deepest top-cell difference: %.3f um from the die's edge" % depth)

# TILES
if tile:
    columns, rows = int(-(-die.width() // tile)), int(-(-die.height() // tile))
    width, height = die.width() / columns, die.height() / rows
    hit = set()
    for box in top_boxes:
        box = box.to_dtype(dbu)
        first_column, last_column = int((box.left - die.left) // width), int((box.right - die.left) // width)
        first_row, last_row = int((box.bottom - die.bottom) // height), int((box.top - die.bottom) // height)
        for column in range(max(first_column, 0), min(last_column, columns - 1) + 1):
            for row in range(max(first_row, 0), min(last_row, rows - 1) + 1):
                hit.add((column, row))
    inner = [place for place in hit if 0 < place[0] < columns - 1 and 0 < place[1] < rows - 1]
    print("tiles of %.2f um holding a difference: %d of %d, %d of them off the die's edge" % (width, len(hit), columns * rows, len(inner)))
    print("tiles: %s" % " ".join("%d,%d" % place for place in sorted(hit)))
