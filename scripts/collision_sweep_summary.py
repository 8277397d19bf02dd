#!/usr/bin/env python3
# usage: scripts/collision_sweep_summary.py OUT SEEDS CASES FIRST_SEED PACE_NS
import pathlib
import re
import subprocess
import sys

out, seeds, cases, first_seed, pace_ns = pathlib.Path(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
root = pathlib.Path(__file__).resolve().parent.parent

# LINE FORMATS
case_line = re.compile(r"CASE (\d+) (\w+) (stronger_first|weaker_first) ([\d.]+) dB df (-?\d+) Hz ch (\d), .*"
                       r", read((?: \d+/\d+)+), model((?: \d+/\d+)+), result (recovered|partial) (pass|fail)")
model_line = re.compile(r"MODEL case (\d+) ch (\d) telegram \d+ .*")
class_line = re.compile(r"CLASS (\w+) (\d+) of (\d+) recovered, specification (none|\d+ of 12)")
figure_line = re.compile(r"FIGURE \w+ [-+]?\d+(\.\d+)?")
check_line = re.compile(r"CHECK FAIL\s+[\d.]+ ns: (.*)")
verdict_line = re.compile(r"BENCH (PASS|FAIL (\d+) failed checks in random_collision)")
specification = {"stronger_first": 11, "weaker_first": 11, "weaker_first_band": 4, "rate_limit": None,
                 "sync_block0": 11, "sync_last_block": 11, "review_shift": 11}
order = list(specification)


# A case's own checks hold its records to the reference model's blocks. Every other failed check
# (macro models, lanes left busy, status, record format, the watchdog) fails the sweep.
def own_check(text, number, channel):
    record = rf"record ch {channel} src [01] lane \d mode [01] block \d+ bytes \d+ crc [01] aborted [01] level \d+ first \d+"
    block = rf"case {number} ch {channel} (\s*live telegram \d+|residual telegram \d+|as sent)"
    patterns = [rf"{block}: {record}(, expected CRC status [01]| has wrong data bytes|, expected \d+ bytes"
                rf"|, level outside -?\d+ to \d+|, first sample outside -?\d+ to \d+"
                rf"|, its telegram's earlier blocks came from lane \d)",
                rf"{block}: no record for ch {channel} src [01] block \d+",
                rf"{record} matches no expected block",
                rf"unexpected aborted {record}",
                rf"case {number}: \d+ aborted records, at most [01] expected",
                rf"case {number}: R block \d+ not reported exactly once"]
    return any(re.fullmatch(pattern, text) for pattern in patterns)


# RUN LOGS
problems = []
total = {name: 0 for name in order}
recovered = {name: 0 for name in order}
failed = {name: 0 for name in order}
failing = []
writebacks = []

for seed in range(first_seed, first_seed + seeds):
    log = out / "runs" / f"seed_{seed}.log"
    name = log.name
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    if not lines:
        problems.append(f"{name}: no log")
        continue
    if lines[0] != f"SEED {seed}":
        problems.append(f"{name}: first line is not SEED {seed}")
    if lines[-1] != "EXIT 0":
        problems.append(f"{name}: {lines[-1]}")

    verdicts = [line for line in lines if line.startswith("BENCH ")]
    verdict = verdict_line.fullmatch(verdicts[0]) if len(verdicts) == 1 else None
    if verdict is None:
        problems.append(f"{name}: {len(verdicts)} BENCH lines, none a verdict of random_collision "
                        f"(a watchdog or crash ends a run without one)")
    for line in lines:
        if re.search(r"%Error|%Fatal|Assertion failed|Segmentation fault", line):
            problems.append(f"{name}: {line[:120]}")
    if not any(line.startswith("window write-backs: ") for line in lines):
        problems.append(f"{name}: no window write-backs line, so the macro model's checks did not run")
    writebacks += [int(match[1]) for line in lines if (match := re.match(r"window write-backs: (\d+) in", line))]

    # Lines from a case's first MODEL line to its CASE line belong to that case
    current = None
    own = 0
    checks_seen = 0
    seen = 0
    classes = {}
    for line in lines:
        if line.startswith("MODEL "):
            match = model_line.fullmatch(line)
            if not match:
                problems.append(f"{name}: unparsed model line: {line[:100]}")
            elif current is None:
                current = (int(match[1]), int(match[2]))
                own = 0
            elif current != (int(match[1]), int(match[2])):
                problems.append(f"{name}: model line of case {match[1]} inside case {current[0]}")
        elif line.startswith("CHECK FAIL"):
            checks_seen += 1
            match = check_line.fullmatch(line)
            if match and current is not None and own_check(match[1], *current):
                own += 1
            else:
                problems.append(f"{name}: failed check that is not a case's own model check: {line[:140]}")
        elif line.startswith("CASE "):
            match = case_line.fullmatch(line)
            if not match or match[2] not in specification:
                problems.append(f"{name}: unparsed case line: {line[:100]}")
                current = None
                continue
            if current != (int(match[1]), int(match[6])):
                problems.append(f"{name}: case line of case {match[1]} ch {match[6]} without its model lines")
            if (match[10] == "fail") != (own > 0):
                problems.append(f"{name}: case {match[1]} says {match[10]} with {own} failed checks of its own")
            seen += 1
            group = match[2]
            lengths = re.search(r", stronger [TC] L (\d+) at .*, weaker [TC] L (\d+) at ", line)
            wanted = (70, 60) if match[3] == "weaker_first" else (70, 40)
            if group != "review_shift" and (not lengths or (int(lengths[1]), int(lengths[2])) != wanted):
                problems.append(f"{name}: case {match[1]} is not at the figure's run lengths of L = {wanted[0]} and {wanted[1]}")
            total[group] += 1
            recovered[group] += match[9] == "recovered"
            classes.setdefault(group, [0, 0])
            classes[group][0] += match[9] == "recovered"
            classes[group][1] += 1
            if match[10] == "fail":
                failed[group] += 1
                failing.append(f"seed {seed} {line}")
            current = None
        elif line.startswith("CLASS "):
            match = class_line.fullmatch(line)
            if not match:
                problems.append(f"{name}: unparsed class line: {line[:100]}")
            elif classes.pop(match[1], None) != [int(match[2]), int(match[3])]:
                problems.append(f"{name}: class line that its case lines do not add up to: {line}")
        elif line.startswith("FIGURE ") and not figure_line.fullmatch(line):
            problems.append(f"{name}: unparsed figure line: {line[:100]}")
    if current is not None:
        problems.append(f"{name}: case {current[0]} has model lines and no case line")
    if classes:
        problems.append(f"{name}: no class line for {', '.join(classes)}")
    if seen != cases:
        problems.append(f"{name}: {seen} case lines, {cases} expected")
    if verdict is not None:
        reported = 0 if verdict[1] == "PASS" else int(verdict[2])
        if reported != checks_seen:
            problems.append(f"{name}: {verdicts[0]}, but {checks_seen} CHECK FAIL lines")

# SUMMARY
source_file = out / "bench_source"
source = source_file.read_text().strip() if source_file.exists() else ""
if not source:
    problems.append("bench_source: the build left no record of its sources")
head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
rows = [f"Written by scripts/collision_sweep.sh (make collision-sweep) at {head or 'no checkout'}, on {source or 'unknown sources'}.", "",
        f"Collision sweep: {seeds} runs of +test=random_collision, seeds {first_seed} to {first_seed + seeds - 1}, "
        f"{cases} cases each, {pace_ns} ns per sample", "",
        f"{'class':<20}{'cases':>7}{'recovered':>11}{'fraction':>10}{'specification':>15}{'model checks failed':>21}"]
for group in order:
    if total[group] == 0:
        continue
    figure = specification[group]
    wanted = "none" if figure is None else f"{figure / 12:.3f}"
    mark = "" if figure is None or recovered[group] * 12 >= figure * total[group] else "  below"
    rows.append(f"{group:<20}{total[group]:>7}{recovered[group]:>11}{recovered[group] / total[group]:>10.3f}{wanted:>15}"
                f"{failed[group]:>21}{mark}")
table_end = len(rows)
rows += ["", "Every class but review_shift plays the figure's run lengths, a stronger telegram of L = 70 and a weaker",
         "one of L = 40, or L = 60 when it comes first.",
         "", "A case is recovered when every block of every telegram is read with a good CRC. The specification's",
         "figure is 11 of 12 runs in either order. It leaves out the weaker-first band of 2 to 4 kHz, held here to",
         "the 4 of 12 that it gives there, and the +-12% chip-rate limits. A model check fails where the chip",
         "misses a block that the reference model recovers, or reports one wrongly. Every other failed check",
         "fails the sweep.", "",
         f"Window write-backs checked by the macro model: {min(writebacks, default=0)} to {max(writebacks, default=0)} per run"
         f" in {len(writebacks)} runs.", "", "Cases whose model checks failed:"]
rows += failing or ["none"]
if problems:
    rows += ["", "Runs with a failed check outside the cases, a crash or a line that does not parse:"] + problems
(out / "summary.txt").write_text("\n".join(rows) + "\n")
print("\n".join(rows[:table_end]))
if problems:
    print("\n".join(problems[:40]))
    print(f"SWEEP FAIL {len(problems)} problems, see {out / 'summary.txt'}")
    sys.exit(1)
print(f"summary in {out / 'summary.txt'}")
