#!/usr/bin/env python3
# usage: scripts/lane_model_sweep_summary.py cases LOG
#        scripts/lane_model_sweep_summary.py summary RECORD OUT
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent

# LINE FORMATS
case_line = re.compile(r"CASE (\d+) (\w+) (stronger_first|weaker_first) ([\d.]+) dB df (-?\d+) Hz ch (\d), "
                       r"stronger ([TC]) L (\d+) at .*, weaker ([TC]) L (\d+) at .*"
                       r", read((?: \d+/\d+)+), model((?: \d+/\d+)+), result (recovered|partial) (pass|fail)")
score_case = re.compile(r"SCORE case (\d+) (chip|model) read((?: \d+/\d+)+), result (recovered|partial) (pass|fail), "
                        r"(\d+) checks failed, (\d+) residual records, (as the chip's|not the chip's)")
score_sync = re.compile(r"SCORE sync ([01]) (chip|model) blocks((?: [-LR])+ \|(?: [-LR])+), (\d+) checks failed, "
                        r"(\d+) residual records, (as the chip's|not the chip's)")
probe_line = re.compile(r"PROBE offset (\d+) wdb [\d.]+ blocks((?: [-LR]/[-LR]){2}) \|((?: [-LR]/[-LR]){3}) error .*")
join_total = re.compile(r"join: (\d+) fields, (\d+) values compared, (\d+) mismatches")
kinds = ["stronger_first", "weaker_first", "rate_limit", "sync_block0", "sync_last_block", "review_shift"]
specification = {"stronger_first": 11, "weaker_first": 11, "weaker_first_band": 4, "rate_limit": None,
                 "sync_block0": 11, "sync_last_block": 11, "review_shift": 11}
order = list(specification)


# CASE LIST
# The scorer builds a drawn case's telegrams again from its number, class, order, modes and
# lengths, which the run's CASE line gives. A drawn run's classes take turns by case number.
def case_list(log):
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    status = 0
    for line in lines:
        if not line.startswith("CASE "):
            continue
        match = case_line.fullmatch(line)
        if not match:
            print(f"unparsed case line: {line[:100]}", file=sys.stderr)
            status = 1
            continue
        number = int(match[1])
        kind = number % len(kinds)
        group = "weaker_first" if match[2] == "weaker_first_band" else match[2]
        if group != kinds[kind]:
            print(f"case {number} is {match[2]}, not class {kind} ({kinds[kind]})", file=sys.stderr)
            status = 1
        print(f"case {number} {kind} {int(match[3] == 'weaker_first')} {int(match[7] == 'C')} {match[8]} "
              f"{int(match[9] == 'C')} {match[10]}")
    return status


# ONE RUN
# The RTL log, the joined model's log and the scorer's log of one recorded run
def read_run(record, out, part, name, problems):
    log = record / part / "runs" / f"{name}.log"
    rtl = log.read_text(errors="replace").splitlines() if log.exists() else []
    if not rtl or rtl[-1] != "EXIT 0":
        problems.append(f"{name}: the recorded RTL run has no log or did not end with EXIT 0")
    join_log = out / "runs" / f"{name}.join.log"
    join = join_log.read_text(errors="replace").splitlines() if join_log.exists() else []
    verdicts = [line for line in join if line.startswith("LANE JOIN ")]
    errors = [line for line in join if line.startswith("trace errors ")]
    totals = [join_total.fullmatch(line) for line in join if line.startswith("join: ") and "values compared" in line]
    mismatches = None
    if len(verdicts) != 1 or errors != ["trace errors 0"] or len(totals) != 1 or totals[0] is None:
        shown = [line for line in join if "TRACE ERROR" in line][:3]
        problems.append(f"{name}: the joined model did not read its traces: {'; '.join(shown) or 'no verdict'}")
    else:
        mismatches = int(totals[0][3])
    score_log = out / "runs" / f"{name}.score.log"
    score = score_log.read_text(errors="replace").splitlines() if score_log.exists() else []
    if "SCORE PASS" not in score:
        shown = [line for line in score if line.startswith("SCORE ERROR")][:3]
        problems.append(f"{name}: the scorer failed: {'; '.join(shown) or 'no verdict'}")
    return rtl, join, score, mismatches


def summary(record, out):
    record = pathlib.Path(record)
    out = pathlib.Path(out)
    problems = []
    differ_runs = []
    total = {name: 0 for name in order}
    recovered = {name: 0 for name in order}
    failed = {name: 0 for name in order}
    chip_total = {name: 0 for name in order}
    chip_recovered = {name: 0 for name in order}
    chip_failed = {name: 0 for name in order}
    failing = []
    changed = []
    residual_differs = 0
    cases_formed = 0

    # SWEEP
    for seed in range(1001, 1051):
        name = f"seed_{seed}"
        rtl, join, score, mismatches = read_run(record, out, "sweep", name, problems)
        if mismatches:
            differ_runs.append(f"{name} ({mismatches})")
        scores = {}
        for line in score:
            if line.startswith("SCORE case"):
                match = score_case.fullmatch(line)
                if not match:
                    problems.append(f"{name}: unparsed score line: {line[:100]}")
                    continue
                scores[(int(match[1]), match[2])] = match
        seen = 0
        for line in rtl:
            if not line.startswith("CASE "):
                continue
            seen += 1
            match = case_line.fullmatch(line)
            if not match or match[2] not in specification:
                problems.append(f"{name}: unparsed case line: {line[:100]}")
                continue
            number = int(match[1])
            group = match[2]
            chip = scores.get((number, "chip"))
            model = scores.get((number, "model"))
            if chip is None or model is None:
                problems.append(f"{name}: case {number} has no score, so its CASE line cannot be formed")
                continue
            # The scorer must read the chip's own records as the bench did
            if (chip[3], chip[4], chip[5]) != (match[11], match[13], match[14]):
                problems.append(f"{name}: case {number} scored on the chip's records as read{chip[3]}, {chip[4]} {chip[5]}, "
                                f"the bench says read{match[11]}, {match[13]} {match[14]}")
            formed = re.sub(r", read(?: \d+/\d+)+, model((?: \d+/\d+)+), result \w+ \w+$",
                            f", read{model[3]}, model\\1, result {model[4]} {model[5]}", line)
            cases_formed += 1
            residual_differs += model[8] != "as the chip's"
            total[group] += 1
            recovered[group] += model[4] == "recovered"
            failed[group] += model[5] == "fail"
            chip_total[group] += 1
            chip_recovered[group] += match[13] == "recovered"
            chip_failed[group] += match[14] == "fail"
            if model[5] == "fail":
                failing.append(f"seed {seed} {formed}")
            if formed != line:
                changed.append(f"seed {seed} case {number}: chip read{match[11]}, {match[13]} {match[14]}, "
                               f"model read{model[3]}, {model[4]} {model[5]}")
        if seen != 12:
            problems.append(f"{name}: {seen} case lines, 12 expected")
    if cases_formed != 600:
        problems.append(f"{cases_formed} CASE lines formed, 600 expected")

    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    models = (out / "models.txt").read_text().strip().splitlines() if (out / "models.txt").exists() else ["unknown models"]
    timing = (out / "time.txt").read_text().strip() if (out / "time.txt").exists() else "no time recorded"
    rows = [f"Written by scripts/lane_model_sweep.sh (make lane-model-sweep) at {head or 'no checkout'}.", *models, timing, "",
            "Collision sweep on the joined model: 50 recorded runs of +test=random_collision, seeds 1001 to 1050, "
            "12 cases each, 2500 ns per sample", "",
            f"{'class':<20}{'cases':>7}{'recovered':>11}{'fraction':>10}{'specification':>15}{'model checks failed':>21}"]
    table_start = len(rows)
    for group in order:
        if total[group] == 0:
            continue
        figure = specification[group]
        wanted = "none" if figure is None else f"{figure / 12:.3f}"
        mark = "" if figure is None or recovered[group] * 12 >= figure * total[group] else "  below"
        rows.append(f"{group:<20}{total[group]:>7}{recovered[group]:>11}{recovered[group] / total[group]:>10.3f}{wanted:>15}"
                    f"{failed[group]:>21}{mark}")
    table_end = len(rows)
    rows += ["", "The chip in the same recorded runs:", ""]
    for group in order:
        if chip_total[group]:
            rows.append(f"{group:<20}{chip_total[group]:>7}{chip_recovered[group]:>11}"
                        f"{chip_recovered[group] / chip_total[group]:>10.3f}{chip_failed[group]:>32}")
    rows += ["", f"Cases whose residual records differ from the chip's: {residual_differs}",
             f"Runs whose replay differs from the chip's traces (mismatched values): {len(differ_runs)}"
             + (f", {', '.join(differ_runs)}" if differ_runs else ""),
             "", "Cases whose line differs from the chip's:"] + (changed or ["none"])
    rows += ["", "Cases whose model checks failed:"] + (failing or ["none"])

    # AGAINST THE RECORDED SWEEP OF RELEASE 1.1
    reference = root / "runs" / "collision_sweep.txt"
    if reference.exists():
        text = reference.read_text().splitlines()
        table = [line for line in text if re.match(r"(\w+)\s+\d+\s+\d+\s+[\d.]+\s+", line)]
        lines = [line for line in text if line.startswith("seed ")]
        mine = rows[table_start:table_end]
        missing = [line for line in lines if line not in failing]
        extra = [line for line in failing if line not in lines]
        same_table = [" ".join(line.split()) for line in table] == [" ".join(line.split()) for line in mine]
        rows += ["", f"Against runs/collision_sweep.txt: table {'the same' if same_table else 'different'}, "
                 f"{len(lines) - len(missing)} of its {len(lines)} CASE lines the same, {len(extra)} others"]
        rows += [f"  not formed: {line}" for line in missing] + [f"  not in it: {line}" for line in extra]
    else:
        rows += ["", "runs/collision_sweep.txt is missing, so the sweep is not compared with it"]

    # RANDOM_COLLISION +SEED=1
    rtl, join, score, mismatches = read_run(record, out, "seed1", "random_collision_seed1", problems)
    rows += ["", f"random_collision +seed=1 (replay mismatches {mismatches}):"]
    scores = {}
    for line in score:
        if line.startswith("SCORE case") and (match := score_case.fullmatch(line)):
            scores[(int(match[1]), match[2])] = match
        elif line.startswith("SCORE sync") and (match := score_sync.fullmatch(line)):
            rows.append(f"  sync position {match[1]} {match[2]}: blocks{match[3]}, {match[4]} checks failed")
        elif line.startswith("SCORE case") or line.startswith("SCORE sync"):
            problems.append(f"random_collision_seed1: unparsed score line: {line[:100]}")
    seen = 0
    for line in rtl:
        if line.startswith("CASE ") and (match := case_line.fullmatch(line)):
            seen += 1
            model = scores.get((int(match[1]), "model"))
            chip = scores.get((int(match[1]), "chip"))
            if model is None or chip is None:
                problems.append(f"random_collision_seed1: case {match[1]} has no score")
                continue
            if (chip[3], chip[4], chip[5]) != (match[11], match[13], match[14]):
                problems.append(f"random_collision_seed1: case {match[1]} scored on the chip's records differs from the bench")
            rows.append(f"  case {match[1]} {match[2]}: chip read{match[11]}, {match[13]} {match[14]}, "
                        f"model read{model[3]}, {model[4]} {model[5]}")
    if seen != 6:
        problems.append(f"random_collision_seed1: {seen} case lines, 6 expected")

    # POSITION PROBE
    chip_all = 0
    model_all = 0
    probe_differs = []
    for offset in range(505, 536):
        name = f"offset_{offset}"
        rtl, join, score, mismatches = read_run(record, out, "probe", name, problems)
        if mismatches:
            probe_differs.append(f"{name} ({mismatches})")
        probes = [probe_line.fullmatch(line) for line in rtl if line.startswith("PROBE ")]
        marks = {}
        for line in score:
            if line.startswith("SCORE sync") and (match := score_sync.fullmatch(line)):
                marks[match[2]] = match[3].replace(" |", "").split()
        if len(probes) != 1 or probes[0] is None or set(marks) != {"chip", "model"}:
            problems.append(f"{name}: no PROBE line, or no chip and model score")
            continue
        chip_marks = [mark[0] for mark in (probes[0][2] + probes[0][3]).split()]
        if chip_marks != marks["chip"]:
            problems.append(f"{name}: scored on the chip's records as {' '.join(marks['chip'])}, the bench says "
                            f"{' '.join(chip_marks)}")
        chip_all += "-" not in chip_marks
        model_all += "-" not in marks["model"]
        if marks["model"] != chip_marks:
            probe_differs.append(f"{name} blocks {' '.join(marks['model'])} against {' '.join(chip_marks)}")
    rows += ["", f"Position probe at 9.0 dB, offsets 505 to 535: every block read at {chip_all} of 31 offsets by the "
             f"chip, {model_all} of 31 with the joined model's residual records",
             "Offsets whose replay or blocks differ from the chip's: " + (", ".join(probe_differs) or "none")]

    if problems:
        rows += ["", "Problems:"] + problems
    (out / "summary.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows[:table_end]))
    print("\n".join(rows[table_end:][:60]))
    if problems:
        print(f"LANE MODEL SWEEP FAIL {len(problems)} problems, see {out / 'summary.txt'}")
        return 1
    print(f"LANE MODEL SWEEP PASS, summary in {out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "cases":
        sys.exit(case_list(sys.argv[2]))
    if len(sys.argv) == 4 and sys.argv[1] == "summary":
        sys.exit(summary(sys.argv[2], sys.argv[3]))
    sys.exit("usage: lane_model_sweep_summary.py cases LOG | summary RECORD OUT")
