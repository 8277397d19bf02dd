import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

import reference_case

CASE = re.compile(r"CASE (\d+) (\S+) (\S+) .*?ch (\d+), .*read ((?:\d+/\d+ ?)+), model ((?:\d+/\d+ ?)+), result")
SCORE = re.compile(r"SCORE case (\d+) model read ((?:\d+/\d+ ?)+), result")
MARKS = re.compile(r"SCORE blocks case (\d+) model:(.*)")
CLASSES = ["stronger_first", "weaker_first", "weaker_first_band", "rate_limit", "sync_block0", "sync_last_block"]
SPECIFICATION = {"stronger_first": 11 / 12, "weaker_first": 10 / 12, "weaker_first_band": 4 / 12, "rate_limit": None,
                 "sync_block0": 11 / 12, "sync_last_block": 11 / 12}


def fail(text):
    print(f"RESIDUAL SPLIT FAIL {text}")
    sys.exit(1)


def complete(text):
    return all(a == b for a, b in (pair.split("/") for pair in text.split()))


# JOINED RUNS
# One joined run per seed with +pass_dump, whose records must equal the sweep's, and the sweep's
# records scored again with each block's source
def joined_seed(args, seed):
    trace = pathlib.Path(args.record) / "sweep" / "runs" / f"seed_{seed}"
    result = pathlib.Path(args.sweep) / "runs" / f"seed_{seed}"
    dumps = pathlib.Path(args.out) / "dumps"
    dump = dumps / f"seed_{seed}.dump"
    with open(dumps / f"seed_{seed}.join.log", "w") as log:
        subprocess.run([args.join, f"+lane_trace={trace}_lane0.txt", f"+res_trace={trace}.res.lane0",
                        f"+gate_trace={trace}_gate0.txt", f"+records={dump.with_suffix('.records')}",
                        f"+name=seed_{seed}", f"+pass_dump={dump}"] + args.join_args.split(),
                       stdout=log, stderr=subprocess.STDOUT)
    same = (dump.with_suffix(".records").read_text() == pathlib.Path(f"{result}.records").read_text())
    score = subprocess.run([args.score, f"+score={trace}.score", f"+cases={result}.cases", f"+seed={seed}",
                            f"+records={result}.records", "+block_marks"], capture_output=True, text=True).stdout
    (pathlib.Path(args.out) / "score" / f"seed_{seed}.score.log").write_text(score)
    marks = {}
    for line in score.splitlines():
        m = MARKS.match(line)
        if m:
            marks[int(m[1])] = [group.split() for group in m[2].split("|")]
    return same, marks


# REFERENCE REPLAY
# The reference's residual demodulator on the joined model's cleaned samples. A channel that the
# joined model never fed gives an empty replay.
def replay_case(args, seed, number, fill):
    out = pathlib.Path(args.out) / f"cases_{fill}"
    log = pathlib.Path(args.record) / "sweep" / "runs" / f"seed_{seed}.log"
    name = f"seed_{seed}_case_{number}"
    reference_case.write_case(out / f"{name}.case", seed, number, str(log))
    try:
        reference_case.write_replay(out / f"{name}.replay", pathlib.Path(args.out) / "dumps" / f"seed_{seed}.dump",
                                    number % 8)
    except SystemExit:
        (out / f"{name}.replay").write_text("")
    command = [args.bench, f"+case={out / name}.case", f"+out={out / name}.trace", f"+replay={out / name}.replay"]
    if fill == "received":
        command.append("+replay_fill=received")
    result = subprocess.run(command, capture_output=True, text=True)
    if "REFERENCE TRACE DONE" not in result.stdout:
        return None, f"{name}: {result.stdout.strip()[-300:]} {result.stderr.strip()[-300:]}"
    expected = [line.split(":")[1].split() for line in open(log) if line.startswith(f"MODEL case {number} ch ")]
    found = [line.split(":")[1].split() for line in result.stdout.splitlines() if line.startswith("MODEL telegram")]
    if expected != found:
        return None, f"{name}: bench model {expected}, traced {found}"
    replay = [line.split(":")[1].split() for line in result.stdout.splitlines() if line.startswith("REPLAY telegram")]
    fed = int(result.stdout.split("REPLAY telegram 0 samples ")[1].split(":")[0])
    return (found, replay, fed), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="reference_trace binary")
    parser.add_argument("record", help="record or record copy that the joined sweep replayed")
    parser.add_argument("sweep", help="joined sweep folder, with its joined model in join/")
    parser.add_argument("out", help="folder for the dumps, scores and reference traces")
    parser.add_argument("--score", required=True, help="lane_score binary that knows +block_marks")
    parser.add_argument("--join-args", default="", help="plusargs of the joined sweep")
    parser.add_argument("--fill", default="received,reference")
    parser.add_argument("--skip", default="1032")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.join = str(pathlib.Path(args.sweep) / "join" / "lane_join")
    fills = args.fill.split(",")
    skip = {int(s) for s in args.skip.split(",") if s}
    seeds = [seed for seed in range(1001, 1051) if seed not in skip]
    out = pathlib.Path(args.out)
    for folder in ["dumps", "score"] + [f"cases_{fill}" for fill in fills]:
        (out / folder).mkdir(parents=True, exist_ok=True)

    # CASES
    cases = []
    for seed in seeds:
        scores = {}
        for line in open(pathlib.Path(args.sweep) / "runs" / f"seed_{seed}.score.log"):
            m = SCORE.match(line)
            if m:
                scores[int(m[1])] = m[2].strip()
        for line in open(pathlib.Path(args.record) / "sweep" / "runs" / f"seed_{seed}.log"):
            m = CASE.match(line)
            if m and m[2] in CLASSES:
                cases.append({"seed": seed, "number": int(m[1]), "class": m[2], "chip": m[5].strip(),
                              "model": m[6].strip(), "joined": scores[int(m[1])]})

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        joined = dict(zip(seeds, pool.map(lambda seed: joined_seed(args, seed), seeds)))
        changed = [seed for seed in seeds if not joined[seed][0]]
        if changed:
            fail(f"dump runs whose records differ from the sweep's: {changed}")
        jobs = [(c, fill) for c in cases for fill in fills]
        replays = list(pool.map(lambda job: replay_case(args, job[0]["seed"], job[0]["number"], job[1]), jobs))
    problems = [text for result, text in replays if result is None]
    if problems:
        fail("; ".join(problems[:5]))

    # SCORING
    # A block counts when the joined model reads it live or the reference's residual demodulator
    # reads it on the joined model's cleaned samples
    for (c, fill), (result, _) in zip(jobs, replays):
        found, replay, fed = result
        live = joined[c["seed"]][1][c["number"]]
        if [len(t) for t in live] != [len(t) for t in found]:
            fail(f"seed {c['seed']} case {c['number']}: scorer blocks {live}, reference {found}")
        counts = " ".join(f"{sum(mark != '-' for mark in t)}/{len(t)}" for t in live)
        if counts != c["joined"]:
            fail(f"seed {c['seed']} case {c['number']}: scorer blocks {live}, read {c['joined']}")
        c["marks"] = live
        c["reference"] = found
        c[f"replay_{fill}"] = replay
        c[f"fed_{fill}"] = fed
        c[f"split_{fill}"] = " ".join(
            f"{sum(live[k][b] == 'L' or replay[k][b] == 'R' for b in range(len(live[k])))}/{len(live[k])}"
            for k in range(len(live)))

    print("seed case class | chip | reference | joined | joined blocks | reference blocks | "
          + " | ".join(f"replay {fill} (samples fed)" for fill in fills) + " | " + " | ".join(f"split {fill}" for fill in fills))
    for c in cases:
        print(f"{c['seed']} {c['number']} {c['class']} | {c['chip']} | {c['model']} | {c['joined']} | "
              f"{' / '.join(''.join(t) for t in c['marks'])} | {' / '.join(''.join(t) for t in c['reference'])} | "
              + " | ".join(f"{' / '.join(''.join(t) for t in c['replay_' + fill])} ({c['fed_' + fill]})" for fill in fills)
              + " | " + " | ".join(c[f"split_{fill}"] for fill in fills))

    print()
    header = f"{'class':<18}{'cases':>6}{'spec.':>7}{'reference':>10}{'chip':>6}{'joined':>8}"
    header += "".join(f"{'split ' + fill:>16}" for fill in fills)
    print(header)
    for name in CLASSES + ["all"]:
        group = [c for c in cases if name in (c["class"], "all")]
        figure = SPECIFICATION.get(name)
        row = f"{name:<18}{len(group):>6}{(f'{figure:.3f}' if figure else 'none' if name != 'all' else ''):>7}"
        row += f"{sum(complete(c['model']) for c in group):>10}{sum(complete(c['chip']) for c in group):>6}"
        row += f"{sum(complete(c['joined']) for c in group):>8}"
        row += "".join(f"{sum(complete(c['split_' + fill]) for c in group):>16}" for fill in fills)
        print(row)
    print(f"RESIDUAL SPLIT DONE {len(cases)} cases, seeds {seeds[0]} to {seeds[-1]} without {sorted(skip)}")


if __name__ == "__main__":
    main()
