import argparse
import pathlib
import re
import subprocess
import sys

import span_truth
from reference_compare import read_trace, true_chip
from span_case_trace import read_dump

CASE = re.compile(r"CASE (\d+) (\S+) (\S+) .*?ch (\d+), .*read (\S+ \S+(?: \S+)?), model (\S+ \S+(?: \S+)?), result")
SCORE = re.compile(r"SCORE case (\d+) model read (\S+ \S+(?: \S+)?), result")


def fail(text):
    print(f"REFERENCE GAP FAIL {text}")
    sys.exit(1)


def complete(text):
    return all(a == b for a, b in (pair.split("/") for pair in text.split()))


def residual_trace(path):
    """Lane clears with their cycles and context loads with their channels, from a residual trace."""
    clears, loads, channel_at = [], [], {}
    for line in open(path):
        f = line.split()
        if f[0] == "in" and f[12] == "1":
            clears.append((int(f[1]), int(f[4])))
        elif f[0] == "in" and f[10] == "1":
            channel_at[int(f[1])] = int(f[4])
        elif f[0] == "load":
            # A load follows its context by two cycles
            loads.append((channel_at.get(int(f[1]) - 2, -1), int(f[4], 16)))
    return clears, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="reference_trace binary")
    parser.add_argument("record", help="record or record copy that the joined sweep replayed")
    parser.add_argument("sweep", help="joined sweep folder whose score logs are compared")
    parser.add_argument("dumps", help="folder of seed_N.dump files of the same joined runs")
    parser.add_argument("out", help="folder for the reference traces")
    parser.add_argument("--classes", default="stronger_first,weaker_first,weaker_first_band,rate_limit,sync_block0,"
                        "sync_last_block")
    parser.add_argument("--skip", default="1007,1032")
    parser.add_argument("--join", help="joined model binary, which writes a missing dump with --join-args")
    parser.add_argument("--join-args", default="", help="plusargs of the joined sweep")
    args = parser.parse_args()
    classes = args.classes.split(",")
    skip = {int(s) for s in args.skip.split(",") if s}
    here = pathlib.Path(__file__).resolve().parent
    print("seed case class order | chip ref joined | reference blocks | replay | handover chip ref | residual wrong first | "
          "cut by clear | cause")
    for seed in range(1001, 1051):
        if seed in skip:
            continue
        log = pathlib.Path(args.record) / "sweep" / "runs" / f"seed_{seed}.log"
        scores = {}
        for line in open(pathlib.Path(args.sweep) / "runs" / f"seed_{seed}.score.log"):
            m = SCORE.match(line)
            if m:
                scores[int(m[1])] = m[2]
        lost = []
        for line in open(log):
            m = CASE.match(line)
            if m and m[2] in classes and complete(m[6]) and not complete(scores[int(m[1])]):
                lost.append((int(m[1]), m[2], m[3], int(m[4]), m[5], m[6], scores[int(m[1])]))
        if not lost:
            continue
        dump = pathlib.Path(args.dumps) / f"seed_{seed}.dump"
        if not dump.exists():
            if not args.join:
                fail(f"no dump {dump} and no --join")
            runs = pathlib.Path(args.record) / "sweep" / "runs" / f"seed_{seed}"
            dump.parent.mkdir(parents=True, exist_ok=True)
            with open(dump.with_suffix(".join.log"), "w") as join_log:
                subprocess.run([args.join, f"+lane_trace={runs}_lane0.txt", f"+res_trace={runs}.res.lane0",
                                f"+gate_trace={runs}_gate0.txt", f"+records={dump.with_suffix('.records')}",
                                f"+name=seed_{seed}", f"+pass_dump={dump}"] + args.join_args.split(),
                               stdout=join_log, stderr=subprocess.STDOUT)
        clears, loads = residual_trace(pathlib.Path(args.record) / "sweep" / "runs" / f"seed_{seed}.res.lane0")
        for number, group, order, channel, chip, model, joined in lost:
            result = subprocess.run([sys.executable, str(here / "reference_case.py"), args.bench, str(log), str(seed),
                                     str(number), args.out, "--dump", str(dump)], capture_output=True, text=True)
            if "REFERENCE CASE PASS" not in result.stdout:
                fail(result.stdout + result.stderr)
            replay = result.stdout.split(" replay ")[1].strip()
            trace = read_trace(pathlib.Path(args.out) / f"seed_{seed}_case_{number}.trace")
            found = [tx for name, ch, n, tx in span_truth.telegrams(str(log), seed) if name == f"case {number}"]
            marks = [line.split(":")[1].split() for line in open(pathlib.Path(args.out) / f"seed_{seed}_case_{number}.trace")
                     if line.startswith("MODEL telegram")]
            residual = [k for k, m in enumerate(marks) if "R" in m]
            if not residual:
                print(f"{seed} {number} {group} {order} | no residual block in the reference")
                continue
            tx = found[residual[0]]
            first = int(tx.start) - 2048
            last = int(tx.end_time()) + 8

            # HANDOVER
            preempts = [int(line.split()[6]) for line in trace["syncs"] if line.split()[3] == "preempt"]
            case_loads = [index for ch, index in loads if ch == channel and first <= index <= last]
            handover = (f"{case_loads[0] if case_loads else '-'} {preempts[0] if preempts else '-'}"
                        if preempts or case_loads else "- -")

            # RESIDUAL DECISIONS
            passes, words, chips = read_dump(str(dump), channel)
            case_passes = [p for p in passes if first <= p["first"] <= last]
            decided = [c for c in chips if c[8] == 1 and tx.start <= c[1] <= last]
            wrong = []
            for c in decided:
                k, value = true_chip(tx, c[1])
                if value is not None and c[2] != value:
                    wrong.append((k, c[1], c[9]))
            first_wrong = f"{len(wrong)} {wrong[0][1]}@{wrong[0][2] / 4:+.0f}" if wrong else "0 -"

            # CLEAR
            # The lane's clear comes from the chip's trace. It cuts the joined residual demodulator when
            # that is still inside a telegram of the case.
            cut = "-"
            if case_passes:
                start_cycle = case_passes[0]["gated"]
                later = [cycle for cycle, ch in clears if ch == channel and cycle >= start_cycle]
                if later:
                    before = [c for c in chips if c[0] < later[0]]
                    if before and before[-1][8] == 1 and before[-1][1] < tx.end_time() - 8:
                        cut = f"at {before[-1][1]}"
            # CAUSE
            # In this order: a block that the reference reads live is missing, the handover points at an
            # earlier block, the trace's clear cut a telegram still decoded without error, the residual
            # demodulator found no telegram or decided a chip wrongly where the reference's one recovers
            # the block from the same cleaned samples, or the reference's one fails on them too
            reads = [pair.split("/") for pair in joined.split()]
            replayed = [line.split(":")[1].split() for line in open(pathlib.Path(args.out) / f"seed_{seed}_case_{number}.trace")
                        if line.startswith("REPLAY telegram")]
            live_lost = any(all(m == "L" for m in marks[k]) and reads[k][0] != reads[k][1] for k in range(len(marks)))
            replay_whole = all(replayed[k][b] == "R" for k in range(len(marks)) for b, m in enumerate(marks[k]) if m == "R")
            if live_lost:
                cause = "live"
            elif case_loads and preempts and case_loads[0] < preempts[0] - 64:
                cause = "handover"
            elif cut != "-" and not wrong:
                cause = "clear"
            elif replay_whole and not decided:
                cause = "sync"
            elif replay_whole:
                cause = "decisions"
            else:
                cause = "cleaning"
            print(f"{seed} {number} {group} {order} | {chip} {model} {joined} | {' '.join(''.join(m) for m in marks)} | "
                  f"{replay} | {handover} | {first_wrong} | {cut} | {cause}")


if __name__ == "__main__":
    main()
