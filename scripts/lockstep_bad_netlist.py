#!/usr/bin/env python3
# usage: scripts/lockstep_bad_netlist.py NETLIST OUT_NETLIST INSTANCE
import re
import sys

# AND-type cells and their OR-type partners, with the same pins
PARTNERS = {"and2": "or2", "and3": "or3", "and4": "or4", "nand2": "nor2", "nand3": "nor3", "nand4": "nor4"}
PARTNERS.update({value: key for key, value in list(PARTNERS.items())})

source, target, instance = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"^ (sg13g2_([a-z0-9]+)_(\d+)) %s \(" % re.escape(instance), re.M)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit("BAD NETLIST FAIL %d cells named %s, not one" % (len(found), instance))

cell, function, drive = found[0].group(1), found[0].group(2), found[0].group(3)
if function not in PARTNERS:
    sys.exit("BAD NETLIST FAIL %s is a %s, which has no partner here" % (instance, cell))
changed = "sg13g2_%s_%s" % (PARTNERS[function], drive)
start = found[0].start(1)
text = text[:start] + changed + text[start + len(cell):]
open(target, "w").write(text)
print("bad netlist: %s changed from %s to %s in %s" % (instance, cell, changed, target))
