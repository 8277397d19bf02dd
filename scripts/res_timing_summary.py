import collections
import os
import re
import sys

out = sys.argv[1]
variants = sys.argv[2:]
runs = os.environ["RES_TIMING_RUNS"].split()
ranges = [("mode word", 0, 15), ("block 0", 16, 111), ("block 1", 112, 135)]
failed = False


def good_blocks(lines, source):
    seen = collections.Counter()
    good = set()
    total = 0
    for line in lines:
        match = re.match(r"RESBLOCK %s cycle \d+ channel (\d+) block (\d+) crc (\d)" % source, line)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        seen[key] += 1
        total += 1
        if match.group(3) == "1":
            good.add((key[0], key[1], seen[key]))
    return good, total


def name_of(block):
    return "ch%d b%d%s" % (block[0], block[1], "" if block[2] == 1 else "/%d" % block[2])


for variant in variants:
    print("VARIANT %s" % variant)
    for run in runs:
        path = "%s/%s/%s.log" % (out, variant, run)
        try:
            lines = open(path).read().splitlines()
        except OSError:
            print("  %s: no log %s" % (run, path))
            failed = True
            continue
        if not any(line.startswith("res_model: compared ") for line in lines):
            print("  %s: the replay did not finish" % run)
            failed = True
            continue
        model_good, model_total = good_blocks(lines, "model")
        trace_good, trace_total = good_blocks(lines, "trace")
        mismatches = sum(int(m.group(1)) for m in (re.match(r"res_model: mismatches \S+ (\d+)", l) for l in lines) if m)
        chips = [m.group(1) for m in (re.match(r"res_model: compared (\d+) chips", l) for l in lines) if m]
        gained = sorted(model_good - trace_good)
        lost = sorted(trace_good - model_good)
        print("  %s: good blocks %d of %d closed (RTL %d of %d), gained [%s], lost [%s], mismatches %d" % (
            run, len(model_good), model_total, len(trace_good), trace_total,
            " ".join(name_of(b) for b in gained), " ".join(name_of(b) for b in lost), mismatches))
        differences = {}
        for line in lines:
            match = re.match(r"RESREF chip (\d+) model (\S+) reference (\S+) difference (\S+)", line)
            if match:
                differences[int(match.group(1))] = float(match.group(4))
        if differences:
            parts = []
            for label, first, last in ranges:
                values = [differences[k] for k in range(first, last + 1) if k in differences]
                if values:
                    parts.append("%s %+.3f (%+.3f to %+.3f)" % (label, sum(values) / len(values), min(values), max(values)))
            print("    reference timing, model less reference: %s" % ", ".join(parts))
            for line in lines:
                if "decisions differ" in line or "reference: block" in line:
                    print("    " + line.replace("res_model: reference: ", ""))
            differ = [line.split()[2] for line in lines if line.startswith("RESREF") and line.endswith("DIFFERS")]
            if differ:
                print("    chips decided otherwise than the reference: %s" % " ".join(differ))
if failed:
    print("RES TIMING FAIL")
    sys.exit(1)
print("RES TIMING DONE")
