#!/usr/bin/env python3
"""usage: lane_wave_error.py TRACE DUMP TRUTH [--passes]"""
import cmath
import math
import sys

SEGMENT = 32


def fail(text):
    print(f"WAVE ERROR FAIL {text}")
    sys.exit(1)


def signed8(value):
    return value - 256 if value > 127 else value


def samples_of(word):
    return [(signed8((word >> (16 * s + 8)) & 255), signed8((word >> (16 * s)) & 255)) for s in range(4)]


# TRACE CHANNELS
# The lane's channel during a pass is that of the first sample write into its window after the
# pass starts, since the lane holds its channel well past its last pass.
def read_channels(path):
    writes = []
    try:
        with open(path) as trace:
            for line in trace:
                if line.startswith("M "):
                    parts = line.split()
                    writes.append((int(parts[1]), int(parts[2])))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not writes:
        fail(f"{path} has no sample write")
    return writes


def channel_at(writes, cycle):
    for write_cycle, write_channel in writes:
        if write_cycle > cycle:
            return write_channel
    return writes[-1][1]


# TRUTH
def read_truth(path):
    telegrams = []
    try:
        with open(path) as truth:
            for line in truth:
                parts = line.split()
                if line.startswith("TELEGRAM "):
                    name, channel, number, base, mode, amplitude, start, first, last = line[9:].rstrip("\n").split("|")
                    telegrams.append({"name": name, "channel": int(channel), "number": int(number), "mode": int(mode),
                                      "amplitude": float(amplitude), "first": int(first) + int(base),
                                      "last": int(last) + int(base), "blocks": [], "samples": {}})
                elif parts and parts[0] == "BLOCK":
                    telegrams[-1]["blocks"].append(int(parts[2]) + telegrams[-1]["first"] - int(first))
                elif parts and parts[0] == "S":
                    telegrams[-1]["samples"][int(parts[1])] = complex(float(parts[2]), float(parts[3]))
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    if not telegrams:
        fail(f"{path} has no telegram")
    return telegrams


# MODEL WORDS
def read_dump(path):
    passes = []
    try:
        with open(path) as dump:
            for line in dump:
                parts = line.split()
                if parts[0] == "PASS":
                    passes.append({"cycle": int(parts[1]), "type": int(parts[2]), "regen": int(parts[3]),
                                   "write": int(parts[4]), "acquire": int(parts[5]), "words": []})
                elif parts[0] == "WORD":
                    passes[-1]["words"].append((int(parts[1]), int(parts[2], 16), int(parts[3], 16), int(parts[4], 16),
                                                int(parts[5], 16)))
                else:
                    fail(f"unparsed dump line: {line.strip()}")
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    if not passes:
        fail(f"{path} has no pass")
    return passes


def phase_deg(value):
    return math.degrees(cmath.phase(value)) if abs(value) > 0 else 0.0


def main():
    if len(sys.argv) < 4:
        fail(__doc__)
    writes = read_channels(sys.argv[1])
    passes = read_dump(sys.argv[2])
    telegrams = read_truth(sys.argv[3])
    verbose = "--passes" in sys.argv[4:]

    # REGENERATED WAVE AGAINST THE TELEGRAM
    total_error = 0.0
    total_count = 0
    segment_phases = []
    final = {}
    for one in passes:
        channel = channel_at(writes, one["cycle"])
        for index, window, wave, span, clean in one["words"]:
            for s, value in enumerate(samples_of(clean if one["write"] else window)):
                final[(channel, index + s)] = complex(*value)
        if not one["regen"] or one["acquire"]:
            continue
        wave_samples = {}
        for index, window, wave, span, clean in one["words"]:
            for s, value in enumerate(samples_of(wave)):
                if (span >> s) & 1:
                    wave_samples[index + s] = complex(*value)
        if not wave_samples:
            continue
        best = None
        for telegram in telegrams:
            if telegram["channel"] != channel:
                continue
            correlation = sum(value * telegram["samples"][n].conjugate()
                              for n, value in wave_samples.items() if n in telegram["samples"])
            if best is None or abs(correlation) > abs(best[0]):
                best = (correlation, telegram)
        if best is None or abs(best[0]) == 0:
            fail(f"pass at cycle {one['cycle']}: no telegram on channel {channel} under its span")
        telegram = best[1]
        indices = sorted(wave_samples)
        error = 0.0
        worst = 0.0
        for first in range(indices[0], indices[-1] + 1, SEGMENT):
            correlation = 0
            for n in range(first, first + SEGMENT):
                if n in wave_samples:
                    truth = telegram["samples"].get(n, 0)
                    correlation += wave_samples[n] * truth.conjugate()
            if abs(correlation) > 0:
                segment_phases.append(phase_deg(correlation))
                worst = max(worst, abs(phase_deg(correlation)))
        for n in indices:
            error += abs(wave_samples[n] - telegram["samples"].get(n, 0)) ** 2
        total_error += error
        total_count += len(indices)
        if verbose:
            print(f"pass {one['cycle']} ch {channel} {telegram['name']} telegram {telegram['number']} samples "
                  f"{indices[0]} to {indices[-1]} rms {math.sqrt(error / (2 * len(indices))):.3f} phase "
                  f"{phase_deg(best[0]):+.2f} worst segment {worst:.2f}")

    if total_count == 0:
        fail("no regenerated sample")
    rms_phase = math.sqrt(sum(p * p for p in segment_phases) / len(segment_phases))
    print(f"wave error rms {math.sqrt(total_error / (2 * total_count)):.3f} over {total_count} samples, segment phase "
          f"rms {rms_phase:.2f} deg, worst {max(abs(p) for p in segment_phases):.2f} deg over {len(segment_phases)} segments")

    # QUIET TELEGRAMS
    # The window as the lane leaves it, over each block from the first preamble sample
    for telegram in telegrams:
        if telegram["name"] != "quiet":
            continue
        edges = [telegram["first"]] + telegram["blocks"][1:]
        figures = []
        for b in range(len(edges) - 1):
            values = [final.get((telegram["channel"], n)) for n in range(edges[b], edges[b + 1])]
            if any(value is None for value in values):
                figures.append("unread")
                continue
            figures.append(f"{math.sqrt(sum(abs(v) ** 2 for v in values) / (2 * len(values))):.3f}")
        print(f"quiet ch {telegram['channel']} mode {'C' if telegram['mode'] else 'T'}: {' '.join(figures)}")


main()
