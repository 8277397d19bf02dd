# usage: $PYTHON_EXE scripts/swap_bond_pads.py IN.gds BOND_PAD.gds OUT.gds
# Puts the project's bond pad in place of every platform bond pad of a finished GDS, as pad_ring.tcl
# now places it, for checks on a chip that was built before the change.
import sys

import klayout.db as kdb

source, bond_pad_gds, output = sys.argv[1:4]
OLD, NEW = "bondpad_70x70", "girder_bondpad"

layout = kdb.Layout()
layout.read(source)
top = layout.cell("girder")
if top is None or layout.cell(OLD) is None:
    sys.exit("SWAP FAIL %s has no cell girder or no %s" % (source, OLD))
layout.read(bond_pad_gds)
new = layout.cell(NEW)
if new is None:
    sys.exit("SWAP FAIL %s has no cell %s" % (bond_pad_gds, NEW))

# BOND PADS
# Both cells abut the I/O cell with their top edge, so the new one's origin lies the extra height
# further out along the same orientation.
extra = new.dbbox().height() - layout.cell(OLD).dbbox().height()
strips = []
swapped = 0
for instance in list(top.each_inst()):
    if instance.cell.name != OLD:
        continue
    trans = instance.dcplx_trans
    instance.cell_index = new.cell_index()
    instance.dcplx_trans = trans * kdb.DCplxTrans(0.0, -extra)
    strips.append(trans * kdb.DBox(0.0, -extra, new.dbbox().width(), 0.0))
    swapped += 1

# FILL
# The flow fills after the bond pads are placed, so fill that now lies on or within 5 um of a bond pad's
# new outer strip is removed. Fill arrays are split first, so that only their near members go.
fill_prefixes = ("girder_fill_", "TM1_FILL", "TM2_FILL")
removed = 0
for strip in strips:
    area = strip.enlarged(5.0, 5.0)
    for instance in list(top.each_overlapping_inst(area)):
        if instance.is_valid() and instance.cell.name.startswith(fill_prefixes) and instance.is_regular_array():
            instance.explode()
    for instance in list(top.each_overlapping_inst(area)):
        if instance.is_valid() and instance.cell.name.startswith(fill_prefixes):
            instance.delete()
            removed += 1

layout.cell(OLD).prune_cell()
layout.write(output)
print("bond pads swapped: %d, each %.2f um further out; fill instances removed: %d" % (swapped, extra, removed))
