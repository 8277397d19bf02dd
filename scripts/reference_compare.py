import argparse
import cmath
import copy
import math
import pathlib
import sys

import span_truth
from span_case_trace import read_dump
from span_replay import SCALE, word_samples

SEGMENT = 32
SHIFTS = [d / 100 for d in range(-40, 41, 2)]
PASS_NAMES = {0: "window", 1: "block", 2: "follow", 3: "acquire"}


def fail(text):
    print(f"REFERENCE COMPARE FAIL {text}")
    sys.exit(1)


# REFERENCE TRACE
def read_trace(path):
    if not pathlib.Path(path).exists():
        fail(f"no trace {path}")
    trace = {"blocks": [], "syncs": [], "passes": [], "wave": {}, "chips": [], "input": {}, "start": None}
    for line in open(path):
        f = line.split()
        if f[0] == "X":
            trace["input"][int(f[1])] = complex(int(f[2]), int(f[3]))
        elif f[0] == "B":
            trace["blocks"].append({"source": int(f[1]), "n": int(f[2]), "telegram": int(f[3]), "block": int(f[4]),
                                    "crc": int(f[6]), "start": int(f[7]) + int(f[8]) / 4096.0,
                                    "end": int(f[9]), "chips": int(f[10]), "period": int(f[11]) / 4096.0,
                                    "freq": int(f[12]), "amp": int(f[13]), "edges": int(f[14])})
        elif f[0] == "S":
            trace["syncs"].append(line.strip())
        elif f[0] == "P":
            trace["passes"].append({"telegram": int(f[1]), "block": int(f[2]), "continued": int(f[3]),
                                    "first": int(f[4]), "last": int(f[5]), "start": float(f[6]),
                                    "period": float(f[7]), "chips": int(f[8])})
        elif f[0] == "W":
            trace["wave"][int(f[1])] = (complex(int(f[2]), int(f[3])), float(f[4]))
        elif f[0] == "C" and f[1] == "1":
            trace["chips"].append({"index": int(f[2]), "value": int(f[3]), "metric": float(f[4]),
                                   "state": int(f[6]), "telegram": int(f[7])})
        elif f[0] == "R":
            trace["start"] = (int(f[1]), int(f[2]), int(f[3]))
    return trace


def joined_wave(words, passes):
    """Regenerated wave and cleaned sample per sample index over the writing passes of the channel."""
    writing = {p["cycle"] for p in passes if p["type"] != 3}
    wave, clean = {}, {}
    for cycle in sorted(words):
        if cycle not in writing:
            continue
        for w in words[cycle]:
            if not w["valid"]:
                continue
            for j, (c, r) in enumerate(zip(word_samples(w["clean"]), word_samples(w["wave"]))):
                if r != 0:
                    wave[w["index"] + j] = r
                    clean[w["index"] + j] = c
    return wave, clean


def segment(wave, truth, shifted, first):
    error = 0.0
    product = 0j
    wave_power = true_power = 0.0
    pairs = []
    for n in range(first, first + SEGMENT):
        if n not in wave or n not in truth:
            continue
        true = truth[n] / SCALE
        error += abs(wave[n] - true) ** 2
        product += wave[n] * true.conjugate()
        wave_power += abs(wave[n]) ** 2
        true_power += abs(true) ** 2
        pairs.append((n, wave[n]))
    if len(pairs) < SEGMENT // 2:
        return None
    best = min(SHIFTS, key=lambda s: sum(abs(w - shifted[s].get(n, 0j) / SCALE) ** 2 for n, w in pairs))
    return (math.sqrt(error / len(pairs) / 2), math.degrees(cmath.phase(product)),
            math.sqrt(wave_power / true_power), best)


def true_chip(tx, index):
    """Chip of a telegram whose trailing edge lies nearest a decision at this sample index, and its value."""
    k = round((index - tx.start) / tx.period()) - 1
    if 0 <= k < len(tx.chips):
        return k, 1 if tx.chips[k] else 0
    return k, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="reference_trace output of the case")
    parser.add_argument("dump", help="+pass_dump of the joined model's run")
    parser.add_argument("log", help="bench log of the recorded run, with its MODEL lines")
    parser.add_argument("seed", type=int)
    parser.add_argument("case", type=int)
    parser.add_argument("--chips", type=int, default=6, help="wrong chips listed per side")
    args = parser.parse_args()
    channel = args.case % 8

    # TELEGRAMS
    found = [tx for name, ch, number, tx in span_truth.telegrams(args.log, args.seed)
             if name == f"case {args.case}" and ch == channel]
    if len(found) != 2:
        fail(f"case {args.case} has {len(found)} telegrams on channel {channel}")
    stronger, weaker = sorted(found, key=lambda tx: -tx.amplitude)
    first = math.floor(min(stronger.start, weaker.start)) - 4
    last = math.ceil(max(stronger.end_time(), weaker.end_time()))
    for role, tx in (("stronger", stronger), ("weaker", weaker)):
        blocks = " ".join(str(tx.block_first_sample(b)) for b in range(tx.block_total()))
        print(f"{role}: mode {tx.mode} start {tx.start:.3f} period {tx.period():.5f} end {tx.end_time():.1f} "
              f"blocks at {blocks} amp {tx.amplitude / SCALE:.1f}")
    truth = stronger.render(first - 8, last + 8)
    shifted = {}
    for shift in SHIFTS:
        moved = copy.copy(stronger)
        moved.start = stronger.start + shift
        shifted[shift] = moved.render(first - 8, last + 8)

    ref = read_trace(args.trace)
    passes, words, chips = read_dump(args.dump, channel)
    passes = [p for p in passes if first - 2048 <= p["first"] <= last]

    # REQUESTS AND PASSES
    print("reference live blocks:")
    for b in ref["blocks"]:
        if b["source"] == 0:
            print(f"  n {b['n']} telegram {b['telegram']} block {b['block']} crc {b['crc']} start {b['start']:.3f} "
                  f"period {b['period']:.5f} end {b['end']} chips {b['chips']} edges {b['edges']} freq {b['freq']} amp {b['amp']}")
    for line in ref["syncs"]:
        print(f"  {line}")
    print("reference passes:")
    for p in ref["passes"]:
        print(f"  telegram {p['telegram']} block {p['block']} {'continued' if p['continued'] else 'acquired'} "
              f"samples {p['first']}..{p['last']} start {p['start']:.3f} period {p['period']:.5f}")
    window_start, handover, resume = ref["start"]
    print(f"reference residual: window from {window_start}, {'handover' if handover else 'search'}, first sample {resume}")
    print("joined passes:")
    for p in passes:
        print(f"  cycle {p['cycle']} {PASS_NAMES[p['type']]} first {p['first']} words {p['words']} block {p['block']} "
              f"start {p['start']:.3f} period {p['period']:.5f} finished {p['finished']} end {p['end_sample']}")
    feeds = [(w["index"], w["active"], w["resume"]) for cycle in sorted(words) for w in words[cycle] if w["valid"]]
    if feeds:
        print(f"joined residual: first fed word {feeds[0][0]}, active {feeds[0][1]}, resume word {feeds[0][2]}")

    # WAVE
    wave, clean = joined_wave(words, passes)
    ref_wave = {n: w for n, (w, skew) in ref["wave"].items()}
    print("segment  weaker | reference: error phase  gain  shift  skew | joined: error phase  gain  shift")
    for start in range(first - first % SEGMENT, last, SEGMENT):
        a = segment(ref_wave, truth, shifted, start)
        b = segment(wave, truth, shifted, start)
        if a is None and b is None:
            continue
        on_air = "W" if weaker.start <= start + SEGMENT and start <= weaker.end_time() else " "
        skews = [ref["wave"][n][1] for n in range(start, start + SEGMENT) if n in ref["wave"]]
        cells = [f"{a[0]:5.2f} {a[1]:+5.1f} {a[2]:5.3f} {a[3]:+5.2f} {skews[-1]:+5.3f}" if a else " " * 35,
                 f"{b[0]:5.2f} {b[1]:+5.1f} {b[2]:5.3f} {b[3]:+5.2f}" if b else ""]
        print(f"{start:7d}  {on_air}      | {cells[0]} | {cells[1]}")

    # RESIDUAL DECISIONS
    # Decisions are matched to the weaker telegram's chips by their trailing edge
    ref_table = {}
    for c in ref["chips"]:
        if c["state"] == 0:
            continue
        k, value = true_chip(weaker, c["index"])
        if value is not None:
            ref_table.setdefault(k, (c["index"], 1 if c["value"] > 0 else 0, c["metric"], value))
    joined_table = {}
    for c in chips:
        if c[8] != 1 or not weaker.start <= c[1] <= weaker.end_time() + 8:
            continue
        k, value = true_chip(weaker, c[1])
        if value is not None:
            joined_table.setdefault(k, (c[1], c[2], c[9] / 4.0, value))
    for name, table in (("reference", ref_table), ("joined", joined_table)):
        if not table:
            print(f"{name}: no telegram decision over the weaker telegram")
            continue
        margins = sorted(abs(t[2]) for t in table.values())
        wrong = [(k, t) for k, t in sorted(table.items()) if t[1] != t[3]]
        print(f"{name}: chips {min(table)} to {max(table)} decided, median margin {margins[len(margins) // 2]:.0f}, "
              f"{len(wrong)} wrong")
        for k, t in wrong[:args.chips]:
            other = (joined_table if name == "reference" else ref_table).get(k)
            note = f", other side {other[1]} at {other[2]:+.0f}" if other else ""
            print(f"  chip {k} at {t[0]}: decided {t[1]} metric {t[2]:+.0f}, sent {t[3]}{note}")


if __name__ == "__main__":
    main()
