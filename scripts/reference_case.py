import argparse
import math
import pathlib
import subprocess
import sys

import span_truth
from span_case_trace import read_dump
from span_replay import word_samples

NOISE_STEP = 97


def fail(text):
    print(f"REFERENCE CASE FAIL {text}")
    sys.exit(1)


def noise_seed(seed, number):
    """The case's noise seed, drawn after the body seed as the bench draws it."""
    draw = span_truth.Draw(seed, number)
    for _ in range(5):
        draw.next()
    for _ in range(3):
        draw.int(0, 1)
    draw.int(1, 1 << 20)
    return draw.int(1, 1 << 20)


def case_telegrams(seed, number, log):
    """The case's telegrams with their constructor arguments, and the phase's first sample index."""
    made = []
    original = span_truth.Telegram

    class Recorded(original):
        def __init__(self, mode, l_field, body_seed, *rest):
            super().__init__(mode, l_field, body_seed, *rest)
            self.l_field = l_field
            self.body_seed = body_seed
            made.append(self)

    span_truth.Telegram = Recorded
    try:
        relative = span_truth.random_case(seed, number, number % 6, 0, lengths=span_truth.case_lengths(log).get(number))
    finally:
        span_truth.Telegram = original
    placed = [tx for name, channel, n, tx in span_truth.telegrams(log, seed) if name == f"case {number}"]
    if len(placed) != len(relative) or number % 6 == 5:
        fail(f"case {number} of {log} is not a two-telegram drawn case")
    base = round(placed[0].start - relative[0].start)
    return relative, base, number % 8


def write_case(path, seed, number, log):
    telegrams, base, channel = case_telegrams(seed, number, log)
    length = max(span_truth.round_half_away(tx.end_time()) for tx in telegrams) + 100
    with open(path, "w") as out:
        out.write(f"CHANNEL {base} {noise_seed(seed, number) + NOISE_STEP * channel} {length}\n")
        for tx in telegrams:
            out.write(f"TX {0 if tx.mode == 'T' else 1} {tx.l_field} {tx.body_seed} {tx.amplitude!r} {tx.start!r} "
                      f"{tx.freq_hz!r} {tx.rate_error!r} {tx.phase!r}\n")
    return telegrams, base, channel


def write_replay(path, dump, channel):
    """Cleaned samples that the joined model fed to its residual demodulator, the first feed of each."""
    passes, words, chips = read_dump(dump, channel)
    samples = {}
    for cycle in sorted(words):
        for w in words[cycle]:
            if w["valid"]:
                for j, value in enumerate(word_samples(w["clean"])):
                    samples.setdefault(w["index"] + j, value)
    with open(path, "w") as out:
        for n in sorted(samples):
            out.write(f"{n} {int(samples[n].real)} {int(samples[n].imag)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="reference_trace binary")
    parser.add_argument("log", help="bench log of the recorded sweep run, with its MODEL lines")
    parser.add_argument("seed", type=int)
    parser.add_argument("case", type=int)
    parser.add_argument("out", help="folder for the case file and the trace")
    parser.add_argument("--dump", help="+pass_dump of the joined model, whose cleaned samples are replayed")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = f"seed_{args.seed}_case_{args.case}"
    write_case(out / f"{name}.case", args.seed, args.case, args.log)
    command = [args.bench, f"+case={out / name}.case", f"+out={out / name}.trace"]
    if args.dump:
        write_replay(out / f"{name}.replay", args.dump, args.case % 8)
        command.append(f"+replay={out / name}.replay")
    result = subprocess.run(command, capture_output=True, text=True)
    if "REFERENCE TRACE DONE" not in result.stdout:
        fail(f"{name}: {result.stdout.strip()} {result.stderr.strip()}")

    # The bench's MODEL lines must agree with the traced run's
    expected = [line.split(":")[1].split() for line in open(args.log)
                if line.startswith(f"MODEL case {args.case} ch ")]
    found = [line.split(":")[1].split() for line in result.stdout.splitlines() if line.startswith("MODEL telegram")]
    if expected != found:
        fail(f"{name}: bench model {expected}, traced {found}")
    replay = [line.split(":")[1].split() for line in result.stdout.splitlines() if line.startswith("REPLAY telegram")]
    print(f"REFERENCE CASE PASS {name} {found}" + (f" replay {replay}" if args.dump else ""))


if __name__ == "__main__":
    main()
