import argparse
import cmath
import copy
import math
import pathlib
import sys

import span_truth
from span_replay import SCALE, word_samples

SEGMENT = 32
SHIFTS = [d / 100 for d in range(-40, 41, 2)]


def fail(text):
    print(f"SPAN CASE FAIL {text}")
    sys.exit(1)


# DUMP
# P lines are passes, W lines landed words and C lines the residual model's chip decisions
def read_dump(path, channel):
    if not pathlib.Path(path).exists():
        fail(f"no dump {path}")
    passes, words, chips = [], {}, []
    for line in open(path):
        fields = line.split()
        if fields[0] == "P" and int(fields[3]) == channel:
            passes.append({"cycle": int(fields[1]), "gated": int(fields[2]), "type": int(fields[5]),
                           "first": int(fields[9], 16), "words": int(fields[11]), "block": int(fields[13]),
                           "start": int(fields[15], 16) + int(fields[17], 16) / 4096.0,
                           "period": int(fields[21], 16) / 4096.0, "finished": int(fields[27]),
                           "end_sample": int(fields[29], 16)})
        elif fields[0] == "W" and int(fields[3]) == channel:
            words.setdefault(int(fields[1]), []).append(
                {"land": int(fields[2]), "index": int(fields[4], 16), "excluded": int(fields[5]),
                 "valid": int(fields[6]), "clean": int(fields[7], 16), "wave": int(fields[10], 16),
                 "active": int(fields[11]), "resume": int(fields[12], 16)})
        elif fields[0] == "C":
            chips.append([int(x) for x in fields[1:]])
    if not passes or not chips:
        fail(f"{path} holds no pass of channel {channel} or no chip decision")
    return passes, words, chips


def segment_figures(words, stronger, weaker, first):
    """Errors of one segment: cleaned words against the weaker telegram, wave against the stronger."""
    clean_error = wave_error = 0.0
    product = 0j
    wave_power = true_power = 0.0
    count = 0
    pairs = []
    for word in words:
        if not word["valid"] or not first <= word["index"] < first + SEGMENT:
            continue
        for j, (clean, wave) in enumerate(zip(word_samples(word["clean"]), word_samples(word["wave"]))):
            n = word["index"] + j
            clean_error += abs(clean - weaker.get(n, 0j) / SCALE) ** 2
            true = stronger.get(n, 0j) / SCALE
            wave_error += abs(wave - true) ** 2
            if wave != 0 and true != 0:
                product += wave * true.conjugate()
                wave_power += abs(wave) ** 2
                true_power += abs(true) ** 2
                pairs.append((n, wave))
            count += 1
    if count == 0:
        return None
    phase = math.degrees(cmath.phase(product)) if true_power else 0.0
    gain = math.sqrt(wave_power / true_power) if true_power else 0.0
    return (math.sqrt(clean_error / count / 2), math.sqrt(wave_error / count / 2), phase, gain), pairs


def best_shift(pairs, shifted):
    """The shift of the true stronger telegram that fits the regenerated wave best, and the error there."""
    best = None
    for shift, samples in shifted.items():
        error = sum(abs(wave - samples.get(n, 0j) / SCALE) ** 2 for n, wave in pairs)
        if best is None or error < best[1]:
            best = (shift, error)
    return best[0], math.sqrt(best[1] / max(len(pairs), 1) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="+pass_dump of the joined model on the chip's spans")
    parser.add_argument("changed", help="+pass_dump of the same run with the changed spans")
    parser.add_argument("log", help="bench log of the recorded run, with its MODEL lines")
    parser.add_argument("seed", type=int)
    parser.add_argument("case", type=int)
    parser.add_argument("channel", type=int)
    args = parser.parse_args()

    # TELEGRAMS
    found = [tx for name, channel, number, tx in span_truth.telegrams(args.log, args.seed)
             if name == f"case {args.case}" and channel == args.channel]
    if len(found) != 2:
        fail(f"case {args.case} has {len(found)} telegrams on channel {args.channel} in {args.log}")
    stronger, weaker = sorted(found, key=lambda tx: -tx.amplitude)
    first = math.floor(stronger.start) - 4
    last = math.ceil(max(stronger.end_time(), weaker.start + 160 * weaker.period()))
    for role, tx in (("stronger", stronger), ("weaker", weaker)):
        print(f"{role}: mode {tx.mode} start {tx.start:.3f} period {tx.period():.5f} end {tx.end_time():.1f}")
    stronger_samples = stronger.render(first, last)
    weaker_samples = weaker.render(first, last)
    shifted = {}
    for shift in SHIFTS:
        moved = copy.copy(stronger)
        moved.start = stronger.start + shift
        shifted[shift] = moved.render(first - 8, last + 8)

    runs = {"base": read_dump(args.base, args.channel), "changed": read_dump(args.changed, args.channel)}

    # PASSES
    # The joined model takes pass planning from the trace, so both runs hold the same passes
    kept = [p for p in runs["base"][0] if first - 2048 <= p["first"] <= last]
    for name in ("base", "changed"):
        print(f"passes, {name}:")
        for p in runs[name][0]:
            if first - 2048 <= p["first"] <= last:
                print(f"  cycle {p['cycle']} type {p['type']} first {p['first']} words {p['words']} block {p['block']} "
                      f"start {p['start']:.3f} period {p['period']:.5f} finished {p['finished']} end {p['end_sample']}")

    # LANDINGS
    # Exclusion, feed and the residual demodulator's view at every landed word of the channel
    def landing_keys(words):
        return [(cycle, w["land"], w["index"], w["excluded"], w["valid"], w["active"], w["resume"])
                for cycle in sorted(words) for w in words[cycle]]
    base_keys, changed_keys = landing_keys(runs["base"][1]), landing_keys(runs["changed"][1])
    differing = [(a, b) for a, b in zip(base_keys, changed_keys) if a != b]
    if len(base_keys) != len(changed_keys):
        print(f"landings: {len(base_keys)} against {len(changed_keys)}")
    elif differing:
        a, b = differing[0]
        print(f"landings: {len(differing)} of {len(base_keys)} differ, first at index {a[2]}: {a} against {b}")
    else:
        print(f"landings: all {len(base_keys)} alike in index, exclusion, feed, res active and resume word")

    # WAVE AND CLEANED WORDS
    print("segment  clean err  wave err  phase   gain  shift  rms   |  clean err  wave err  phase   gain  shift  rms")
    for p in kept:
        lines = []
        for segment in range(first - first % SEGMENT, last, SEGMENT):
            cells = []
            for name in ("base", "changed"):
                result = segment_figures(runs[name][1].get(p["cycle"], []), stronger_samples, weaker_samples, segment)
                if result is None:
                    cells.append(None)
                    continue
                (clean, wave, phase, gain), pairs = result
                shift, rms = best_shift(pairs, shifted) if pairs else (0.0, 0.0)
                cells.append(f"{clean:9.2f} {wave:9.2f} {phase:+6.1f} {gain:6.3f} {shift:+6.2f} {rms:5.2f}")
            if cells[0] and cells[1]:
                lines.append(f"{segment:7d}  {cells[0]}  |  {cells[1]}")
        if lines:
            print(f"pass {p['cycle']} (type {p['type']}, block {p['block']})")
            print("\n".join(lines))

    # RESIDUAL DECISIONS
    # Chips from the channel's first feeding pass on, both runs in step until the first difference
    feeding = [p for p in kept if p["type"] != 3]
    if not feeding:
        fail("no feeding pass of the case")
    gated = feeding[0]["gated"]
    chips = {name: [c for c in runs[name][2] if c[0] >= gated] for name in runs}
    shown = 0
    for a, b in zip(chips["base"], chips["changed"]):
        if a[1] > last:
            break
        if a[1] < weaker.start or (a[2], a[8]) == (b[2], b[8]):
            continue
        print(f"chip {a[1]}: base value {a[2]} telegram {a[8]} metric {a[9]} pos {a[3]}, "
              f"changed value {b[2]} telegram {b[8]} metric {b[9]} pos {b[3]}")
        shown += 1
        if shown == 4:
            break
    if shown == 0:
        print("residual decisions: alike over the weaker telegram")
    for name in ("base", "changed"):
        margins = sorted(abs(c[9]) for c in chips[name] if c[8] == 1 and weaker.start <= c[1] <= last)
        if margins:
            print(f"{name}: {len(margins)} telegram chips, median margin {margins[len(margins) // 2]}, "
                  f"{sum(m < 32 for m in margins)} below 32")


if __name__ == "__main__":
    main()
