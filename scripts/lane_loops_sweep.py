#!/usr/bin/env python3
"""usage: lane_loops_sweep.py TRACES CHAIN_OUT"""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from lane_loops_residual import records_of  # noqa: E402

CLASSES = ["stronger_first", "weaker_first", "weaker_first_band", "rate_limit", "sync_block0", "sync_last_block",
           "review_shift"]
case_line = re.compile(r"CASE (\d+) (\w+) .*, read((?: \d+/\d+)+), model((?: \d+/\d+)+), result (recovered|partial) (pass|fail)")


def fail(text):
    print(f"SWEEP MODEL FAIL {text}")
    sys.exit(1)


def residual_blocks(records, channel, mode, blocks):
    return {b for b, data in enumerate(blocks)
            if any(r["channel"] == channel and r["source"] == 1 and r["crc"] and not r["aborted"] and r["mode"] == mode
                   and r["block"] == b and r["bytes"] == data for r in records)}


# CASES
# The candidate reads a telegram's blocks as the chip does, less the blocks that only the chip's
# residual demodulator read, plus those that the model's residual demodulator reads.
def main():
    traces, chain = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    total = {name: 0 for name in CLASSES}
    chip = {name: 0 for name in CLASSES}
    model = {name: 0 for name in CLASSES}
    below = {name: 0 for name in CLASSES}
    changed = []
    first_ten = [0, 0, 0]
    seeds = sorted(path.name[:-len(".bench.log")] for path in traces.glob("seed_*.bench.log"))
    if len(seeds) != 50:
        fail(f"{len(seeds)} sweep runs in {traces}, not 50")
    for run in seeds:
        log = (traces / f"{run}.bench.log").read_text().splitlines()
        truth = (chain.parent / "truth" / f"{run}.txt")
        fbw = chain / f"{run}.fbw"
        if not truth.exists() or not fbw.exists():
            fail(f"{run}: no truth or no model writes")
        telegrams = {}
        for line in truth.read_text().splitlines():
            if line.startswith("TELEGRAM "):
                name, channel, number, base, mode = line[9:].split("|")[:5]
                current = telegrams.setdefault((name, int(number)), {"channel": int(channel), "mode": int(mode), "blocks": []})
            elif line.startswith("BLOCK ") and line.split()[3] != "-":
                current["blocks"].append(bytes.fromhex(line.split()[3]))
        chip_records = records_of(traces / f"{run}.res.lane0")
        model_records = records_of(fbw)
        cases = [case_line.match(line) for line in log if line.startswith("CASE ")]
        if len(cases) != 12 or not all(cases):
            fail(f"{run}: {len(cases)} CASE lines, or one that does not parse")
        for match in cases:
            number, name = int(match.group(1)), match.group(2)
            read = [tuple(map(int, pair.split("/"))) for pair in match.group(3).split()]
            reference = [tuple(map(int, pair.split("/"))) for pair in match.group(4).split()]
            candidate = []
            for k, (count, blocks) in enumerate(read):
                telegram = telegrams.get((f"case {number}", k))
                if telegram is None:
                    fail(f"{run}: no telegram {k} of case {number}")
                by_chip = residual_blocks(chip_records, telegram["channel"], telegram["mode"], telegram["blocks"])
                by_model = residual_blocks(model_records, telegram["channel"], telegram["mode"], telegram["blocks"])
                candidate.append(min(blocks, count - len(by_chip) + len(by_model)))
            total[name] += 1
            chip_ok = all(count == blocks for count, blocks in read)
            model_ok = all(candidate[k] == read[k][1] for k in range(len(read)))
            chip[name] += chip_ok
            model[name] += model_ok
            if int(run[5:]) <= 1010:
                first_ten = [first_ten[0] + 1, first_ten[1] + chip_ok, first_ten[2] + model_ok]
            below[name] += any(candidate[k] < reference[k][0] for k in range(len(read)))
            if chip_ok != model_ok:
                changed.append(f"{run} case {number} {name}: chip {' '.join(f'{c}/{b}' for c, b in read)}, "
                               f"candidate {' '.join(f'{c}/{b}' for c, (_, b) in zip(candidate, read))}")
    print(f"{'class':<18} {'cases':>5} {'chip':>5} {'model':>5} {'below':>5}")
    for name in CLASSES:
        print(f"{name:<18} {total[name]:>5} {chip[name]:>5} {model[name]:>5} {below[name]:>5}")
    print(f"{'all':<18} {sum(total.values()):>5} {sum(chip.values()):>5} {sum(model.values()):>5} {sum(below.values()):>5}")
    print(f"seeds 1001 to 1010: chip {first_ten[1]}, model {first_ten[2]} of {first_ten[0]}")
    for line in changed:
        print(line)


main()
