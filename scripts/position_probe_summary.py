#!/usr/bin/env python3
# usage: scripts/position_probe_summary.py OUT FIRST LAST WEAKER_DB
import pathlib
import re
import subprocess
import sys

out, first, last, weaker_db = pathlib.Path(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
root = pathlib.Path(__file__).resolve().parent.parent

# LINE FORMATS
number = r"(\d+\.\d+)/(\d+\.\d+)"
probe_line = re.compile(r"PROBE offset (\d+) wdb [\d.]+ blocks((?: [-LR]/[-LR]){2}) \|((?: [-LR]/[-LR]){3}) error"
                        rf" {number} {number} residual {number} {number} {number} {number} replay((?: [-R]){{3}})")
check_line = re.compile(r"CHECK FAIL\s+[\d.]+ ns: (.*)")
verdict_line = re.compile(r"BENCH (PASS|FAIL (\d+) failed checks in sync_position)")
model_missed_line = re.compile(r"transmitted blocks that the model misses is 0x([0-9a-f]+), expected 0x0")
record = r"record ch 0 src [01] lane \d mode [01] block \d+ bytes \d+ crc [01] aborted [01] level \d+ first \d+"
block = r"sync position ch 0 (live telegram \d+|residual telegram \d+|as sent)"

# What the probe measures is which blocks the chip and the model read. Those checks are the record
# checker's comparisons with the model's blocks on channel 0, the weaker blocks read once and the
# model's own misses. Every other failed check (macro model, lanes left busy, status, the window
# copy, the watchdog) fails the probe.
own_patterns = [rf"{block}: {record}(, expected CRC status [01]| has wrong data bytes|, expected \d+ bytes"
                rf"|, level outside -?\d+ to \d+|, first sample outside -?\d+ to \d+"
                rf"|, its telegram's earlier blocks came from lane \d)",
                rf"{block}: no record for ch 0 src [01] block \d+",
                rf"{record} matches no expected block",
                rf"unexpected aborted {record}",
                r"sync position 0: weaker block [0-2] not read exactly once",
                model_missed_line.pattern]


def own_check(text):
    return any(re.fullmatch(pattern, text) for pattern in own_patterns)


# RUN LOGS
problems = []
rows = []
recovered = 0
model_recovered = 0
replayed = 0
for offset in range(first, last + 1):
    log = out / "runs" / f"offset_{offset}.log"
    name = log.name
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    if not lines:
        problems.append(f"{name}: no log")
        continue
    if not lines[0].startswith("RUN sync_position,"):
        problems.append(f"{name}: first line is not RUN sync_position")
    if lines[-1] != "EXIT 0":
        problems.append(f"{name}: {lines[-1]}")
    for line in lines:
        if re.search(r"%Error|%Fatal|Assertion failed|Segmentation fault", line):
            problems.append(f"{name}: {line[:120]}")
    if not any(line.startswith("window write-backs: ") for line in lines):
        problems.append(f"{name}: no window write-backs line, so the macro model's checks did not run")

    checks = []
    for line in lines:
        if line.startswith("CHECK FAIL"):
            match = check_line.fullmatch(line)
            if match and own_check(match[1]):
                checks.append(match[1])
            else:
                problems.append(f"{name}: failed check outside the blocks that the probe measures: {line[:140]}")
                checks.append(None)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    verdict = verdict_line.fullmatch(verdicts[0]) if len(verdicts) == 1 else None
    if verdict is None:
        problems.append(f"{name}: {len(verdicts)} BENCH lines, none a verdict of sync_position "
                        f"(a watchdog or crash ends a run without one)")
    elif (0 if verdict[1] == "PASS" else int(verdict[2])) != len(checks):
        problems.append(f"{name}: {verdicts[0]}, but {len(checks)} CHECK FAIL lines")

    probes = [probe_line.fullmatch(line) for line in lines if line.startswith("PROBE ")]
    if len(probes) != 1 or probes[0] is None or int(probes[0][1]) != offset:
        problems.append(f"{name}: {len(probes)} PROBE lines, or one that does not parse")
        continue
    match = probes[0]
    stronger, weaker = match[2].split(), match[3].split()
    marks = stronger + weaker

    # The PROBE line's marks against the checks
    for index, mark in enumerate(weaker):
        if mark[0] == "-" and f"sync position 0: weaker block {index} not read exactly once" not in checks:
            problems.append(f"{name}: the chip misses weaker block {index} and no check failed on it")
    missed = sum(mark[2] == "-" for mark in marks)
    reported = [int(found[1], 16) for text in checks if text and (found := model_missed_line.fullmatch(text))]
    if sum(reported) != missed:
        problems.append(f"{name}: the model misses {missed} blocks on the PROBE line, {sum(reported)} by its check")

    chip = sum(mark[0] != "-" for mark in marks)
    model = sum(mark[2] != "-" for mark in marks)
    recovered += chip == len(marks)
    model_recovered += model == len(marks)
    values = [float(v) for v in match.groups()[3:15]]
    pairs = [f"{values[k]:.2f}/{values[k + 1]:.2f}" for k in range(0, len(values), 2)]
    result = "pass" if verdict is not None and verdict[1] == "PASS" else "fail"
    replayed += match[16].count("R") == 3
    rows.append(f"{offset:>6}  {match[2].strip():<9} {match[3].strip():<12} {chip:>3}/5 {model:>4}/5  {match[16].strip():<7} "
                f"{result:<8}{pairs[0]:>12} {pairs[1]:>12}  {' '.join(pairs[2:])}")

# SUMMARY
source_file = out / "bench_source"
source = source_file.read_text().strip() if source_file.exists() else ""
if not source:
    problems.append("bench_source: the build left no record of its sources")
head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
rows = [f"Written by scripts/position_probe.sh (make position-probe) at {head or 'no checkout'}, on {source or 'unknown sources'}.", "",
        f"Position probe: +test=sync_position +geometry=0 at {weaker_db} dB, offsets {first} to {last}", "",
        f"{'offset':>6}  {'stronger':<9} {'weaker':<12} {'chip':>5} {'model':>6}  {'replay':<7} {'verdict':<8}"
        f"{'error b0':>12} {'error b1':>12}  residual 798, 830, 862, 894"] + rows
rows += ["", f"every block recovered at {recovered} of {last - first + 1} offsets, by the model at {model_recovered}, "
         f"every weaker block by the replay at {replayed}", "",
         "Blocks are chip/model, L live, R residual, - missed, stronger blocks 0 and 1, then weaker blocks 0 to 2.",
         "The replay is the model's residual demodulator on the chip's cleaned window, weaker blocks 0 to 2.",
         "The verdict is the bench's. Its checks fail where the chip misses a block or reads one wrongly, and",
         "where the model misses one.",
         "Error is the cleaned window less the weaker telegram and noise alone over each stronger block, residual",
         "the cleaned window over four 32-sample segments, both chip/model in 8-bit rms per component."]
if problems:
    rows += ["", "Runs with a failed check outside the blocks measured, a crash or a line that does not parse:"] + problems
(out / "summary.txt").write_text("\n".join(rows) + "\n")
print("\n".join(rows))
if problems:
    print(f"PROBE FAIL {len(problems)} problems, see {out / 'summary.txt'}")
    sys.exit(1)
