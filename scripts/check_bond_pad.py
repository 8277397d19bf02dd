# usage: $PYTHON_EXE scripts/check_bond_pad.py BOND_PAD.lef BOND_PAD.gds
import re
import sys

import klayout.db as kdb

lef_path, gds_path = sys.argv[1:3]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PASSIV, DFPAD, TOP_VIA2 = (9, 0), (41, 0), (133, 0)
EXIT_UM = 7.0
failures = []

# ABSTRACT
text = open(lef_path).read()
macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S)
if len(macros) != 1:
    sys.exit("BOND PAD FAIL %s holds %d macros, not one" % (lef_path, len(macros)))
name, body = macros[0]
size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
if not size or not origin or float(origin.group(1)) or float(origin.group(2)):
    sys.exit("BOND PAD FAIL %s: no SIZE, or an ORIGIN other than 0 0" % name)
width, height = float(size.group(1)), float(size.group(2))


def layer_rects(section):
    rects = {}
    layer = None
    words = section.replace(";", " ; ").split()
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT" and layer:
            rects.setdefault(layer, []).append(kdb.DBox(*(float(value) for value in words[index + 1:index + 5])))
    return rects


pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
pin_rects = {}
for pin, section in pins:
    for layer, rects in layer_rects(section).items():
        pin_rects.setdefault(layer, []).extend(rects)
obs_rects = layer_rects(obstruction.group(1)) if obstruction else {}
if [pin for pin, _ in pins] != ["pad"] or "TopMetal2" not in pin_rects:
    failures.append("the abstract needs its one pin pad on TopMetal2, not %s" % ", ".join(pin for pin, _ in pins))

# LAYOUT
layout = kdb.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
cell = layout.cell(name)
if tops != [name] or cell is None:
    sys.exit("BOND PAD FAIL %s has top cells %s, not %s alone" % (gds_path, " ".join(tops), name))
dbu = layout.dbu


def region(number, datatype=0):
    index = layout.find_layer(number, datatype)
    return kdb.Region(cell.begin_shapes_rec(index)).merged() if index is not None else kdb.Region()


def lef_region(rects):
    result = kdb.Region()
    for rect in rects:
        result.insert(rect.to_itype(dbu))
    return result.merged()


if cell.dbbox() != kdb.DBox(0.0, 0.0, width, height):
    failures.append("layout %s against the abstract's 0,0 %g,%g" % (cell.dbbox(), width, height))

# Pins and obstructions are held to the drawn metal, and no metal is drawn that the abstract leaves out.
for layer, number in METALS.items():
    drawn = region(number)
    stated = lef_region(pin_rects.get(layer, []) + obs_rects.get(layer, []))
    if layer in pin_rects and not (lef_region(pin_rects[layer]) - drawn).is_empty():
        failures.append("pin on %s reaches past the drawn metal" % layer)
    if not (drawn - stated).is_empty():
        failures.append("%s drawn outside the abstract's pin and obstruction (%s)" % (layer, (drawn - stated).bbox().to_dtype(dbu)))

# OPENING
opening = region(*PASSIV) & region(*DFPAD)
if opening.count() != 1:
    failures.append("%d passivation openings on dfpad, not one" % opening.count())
else:
    if not (opening - region(METALS["TopMetal2"])).is_empty():
        failures.append("opening not wholly on TopMetal2")
    under = region(*TOP_VIA2) & region(*PASSIV)
    if not under.is_empty():
        failures.append("%d TopVia2 cuts under the opening" % kdb.Region(cell.begin_shapes_rec(layout.find_layer(*TOP_VIA2))).interacting(region(*PASSIV)).count())

# The top edge abuts the I/O cell. Every pin metal runs the whole width for EXIT_UM between dfpad and that edge.
dfpad = region(*DFPAD)
exit_strip = kdb.Region(kdb.DBox(0.0, height - EXIT_UM, width, height).to_itype(dbu))
if dfpad.is_empty() or not (dfpad & exit_strip).is_empty():
    failures.append("dfpad %s reaches into the %g um next to the I/O cell" % (dfpad.bbox().to_dtype(dbu), EXIT_UM))
for layer in pin_rects:
    if layer in METALS and not (exit_strip - region(METALS[layer])).is_empty():
        failures.append("%s does not fill the %g um exit next to the I/O cell" % (layer, EXIT_UM))

box = opening.bbox().to_dtype(dbu)
print("bond pad %s: %g x %g um, opening %.2f x %.2f um, %.2f um from the I/O edge, pin on %s" %
      (name, width, height, box.width(), box.height(), height - box.top, " ".join(sorted(pin_rects, key=list(METALS).index))))
for failure in failures:
    print("  %s" % failure)
print("BOND PAD FAIL" if failures else "BOND PAD PASS")
sys.exit(1 if failures else 0)
