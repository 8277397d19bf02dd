#!/usr/bin/env python3
# usage: scripts/edge_hold_ranges.py truth RECORD OUT
#        scripts/edge_hold_ranges.py compare RECORD SWEEP_OUT
import math
import pathlib
import re
import statistics
import sys

import span_truth

PARTS = ("sweep", "probe", "seed1")
HOLD_LINE = re.compile(r"HOLD (\d+) (\d+) (\d+) (\d+)")
NEAR = 400                  # samples before a range where a held span still counts as its detection


def run_seed(part, run):
    return int(run[len("seed_"):]) if part == "sweep" else 1


# TRUTH
# Per channel, every interval in which two telegrams are on air at once, in whole samples
def overlaps(log, seed):
    on_air = {}
    for _, channel, _, tx in span_truth.telegrams(log, seed=seed):
        on_air.setdefault(channel, []).append((math.ceil(tx.start), math.floor(tx.end_time())))
    ranges = []
    for channel, spans in sorted(on_air.items()):
        for a in range(len(spans)):
            for b in range(a + 1, len(spans)):
                first = max(spans[a][0], spans[b][0])
                last = min(spans[a][1], spans[b][1])
                if first <= last:
                    ranges.append((channel, first, last))
    return sorted(ranges)


def runs(record):
    for part in PARTS:
        for log in sorted((record / part / "runs").glob("*.log")):
            if log.name.count(".") == 1:
                yield part, log.stem, log


def truth(record, out):
    out.mkdir(parents=True, exist_ok=True)
    count = 0
    written = 0
    for part, run, log in runs(record):
        ranges = overlaps(log, run_seed(part, run))
        with open(out / f"{run}.txt", "w") as target:
            target.write("# channel first last, samples with two telegrams on air\n")
            for channel, first, last in ranges:
                target.write(f"{channel} {first} {last}\n")
        count += len(ranges)
        written += 1
    if written != 82:
        sys.exit(f"EDGE HOLD RANGES FAIL {written} runs in {record}, 82 expected")
    print(f"edge hold ranges: {count} ranges for {written} runs in {out}")


# DETECTED AGAINST TRUE
# Start and end of the held spans nearest each true range, and the held samples outside every range
def compare(record, sweep):
    starts = []
    ends = []
    missed = 0
    covered = 0
    outside = 0
    held_total = 0
    undetected = []
    for part, run, log in runs(record):
        join = sweep / "runs" / f"{run}.join.log"
        if not join.exists():
            sys.exit(f"EDGE HOLD COMPARE FAIL no joined log for {run}")
        held = {}
        for line in join.read_text(errors="replace").splitlines():
            match = HOLD_LINE.fullmatch(line)
            if match:
                channel, first, last = (int(match[k]) for k in (1, 2, 3))
                held.setdefault(channel, []).append((first, last))
        ranges = overlaps(log, run_seed(part, run))
        for channel, first, last in ranges:
            near = [(a, b) for a, b in held.get(channel, []) if b >= first - NEAR and a <= last]
            if not near:
                undetected.append(f"{run} ch {channel} {first} to {last}")
                continue
            starts.append(min(a for a, _ in near) - first)
            ends.append(max(b for _, b in near) - last)
        for channel in set(held) | set(c for c, _, _ in ranges):
            samples = set()
            for a, b in held.get(channel, []):
                samples.update(range(a, b + 1))
            inside = set()
            for c, first, last in ranges:
                if c == channel:
                    inside.update(range(first, last + 1))
            held_total += len(samples)
            covered += len(samples & inside)
            outside += len(samples - inside)
            missed += len(inside - samples)

    def spread(values):
        if not values:
            return "none"
        ordered = sorted(values)
        return (f"median {statistics.median(ordered):+.0f}, 10% {ordered[len(ordered) // 10]:+d}, "
                f"90% {ordered[(9 * len(ordered)) // 10]:+d}, range {ordered[0]:+d} to {ordered[-1]:+d}")

    print(f"true ranges detected: {len(starts)} of {len(starts) + len(undetected)}")
    print(f"held start less true start, samples: {spread(starts)}")
    print(f"held end less true end, samples: {spread(ends)}")
    print(f"held samples {held_total}, inside a true range {covered}, outside {outside}; "
          f"samples of the true ranges not held {missed}")
    for line in undetected[:20]:
        print(f"  not detected: {line}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "truth":
        truth(pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3]))
    elif len(sys.argv) == 4 and sys.argv[1] == "compare":
        compare(pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3]))
    else:
        sys.exit("usage: edge_hold_ranges.py truth RECORD OUT | compare RECORD SWEEP_OUT")
