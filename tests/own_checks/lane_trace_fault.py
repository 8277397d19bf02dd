#!/usr/bin/env python3
# usage: tests/own_checks/lane_trace_fault.py TRACE OUT_TRACE FAULT
import sys

source, target, fault = sys.argv[1:]
lines = open(source).read().splitlines()
records = [k for k, line in enumerate(lines) if not line.startswith("#")]


def first(kind):
    for k in records:
        if lines[k].startswith(kind + " "):
            return k
    sys.exit("BAD TRACE FAIL no %s record in %s" % (kind, source))


# One edit per fault: a cleaned word one step off, a loop record without its last field, a
# record of no known kind, a run cut before its end line, the first sample write lost that falls
# inside a whole-window pass, and the last sample before that pass one step off
if fault == "clean":
    k = first("W")
    fields = lines[k].split()
    fields[8] = "%016x" % (int(fields[8], 16) ^ 1)
    lines[k] = " ".join(fields)
elif fault == "field":
    k = first("E")
    lines[k] = " ".join(lines[k].split()[:-1])
elif fault == "record":
    k = first("Q")
    lines.insert(k, "Z " + lines[k][2:])
elif fault == "end":
    ends = [k for k, line in enumerate(lines) if line.startswith("# end")]
    if len(ends) != 1:
        sys.exit("BAD TRACE FAIL no end line in %s" % source)
    k = ends[0]
    del lines[k]
elif fault == "write":
    window = False
    found = None
    for k in records:
        fields = lines[k].split()
        if fields[0] == "Q" and fields[3] == "3":
            window = fields[5] == "0"
        elif fields[0] == "F":
            window = False
        elif fields[0] == "M" and window:
            found = k
            break
    if found is None:
        sys.exit("BAD TRACE FAIL no sample write inside a whole-window pass in %s" % source)
    k = found
    del lines[k]
elif fault == "sample":
    found = None
    for k in records:
        fields = lines[k].split()
        if fields[0] == "M":
            found = k
        elif fields[0] == "Q" and fields[3] == "3" and fields[5] == "0":
            break
    if found is None:
        sys.exit("BAD TRACE FAIL no sample write before a whole-window pass in %s" % source)
    k = found
    fields = lines[k].split()
    fields[4] = "%016x" % (int(fields[4], 16) ^ 1)
    lines[k] = " ".join(fields)
else:
    sys.exit("BAD TRACE FAIL unknown fault %s" % fault)
open(target, "w").write("\n".join(lines) + "\n")
print("bad trace: %s at line %d of %s" % (fault, k + 1, target))
