import argparse
import cmath
import math
import pathlib
import re
import subprocess
import sys

import span_fit

SCALE = 16.0        # 12-bit samples to the window's 8 bits, the bench's shift of 4
EARLY = 32          # samples at the span's start measured apart


def signed8(value):
    return value - 256 if value & 0x80 else value


def word_samples(word):
    return [complex(signed8((word >> (16 * j + 8)) & 0xFF), signed8((word >> (16 * j)) & 0xFF)) for j in range(4)]


def spans_of(row, variant):
    """Request start, fraction and rate for one variant of a traced request."""
    request = row["request"]
    if variant == "traced":
        return request["start"], request["frac"], request["rate"]
    if variant == "fit":
        if row["fit"] is None:
            return request["start"], request["frac"], request["rate"]
        start, frac = span_fit.request_start(row["fit"][0])
        return start, frac, row["fit"][1]
    if variant in row["variants"]:
        fit = row["variants"][variant]
        if fit is None:
            return request["start"], request["frac"], request["rate"]
        start, frac = span_fit.request_start(fit[0])
        return start, frac, fit[1]
    if variant == "oracle":
        _, _, _, tx, chip, true_start, period = row["truth"]
        value = round(true_start * 4096.0)
        return value >> 12, value & 0xFFF, round(period * 4096.0)
    raise SystemExit(f"span_replay: unknown variant {variant}")


def edit_trace(lane_trace, rows, variant, out):
    """The lane trace with the start, fraction and rate of every request replaced."""
    pending = list(rows)
    with open(lane_trace) as source, open(out, "w") as target:
        for line in source:
            if line.startswith("R "):
                fields = line.split()
                row = pending.pop(0)
                request = row["request"]
                if (int(fields[6], 16), int(fields[7], 16), int(fields[9], 16)) != \
                        (request["start"] & 0xFFFF, request["frac"], request["rate"]):
                    raise SystemExit(f"span_replay: lane request at cycle {fields[1]} is not the traced request "
                                     f"at cycle {request['cycle']}")
                start, frac, rate = spans_of(row, variant)
                fields[6] = f"{start & 0xFFFF:x}"
                fields[7] = f"{frac:x}"
                fields[9] = f"{rate:x}"
                row["lane_cycle"] = int(fields[1])
                line = " ".join(fields) + "\n"
            target.write(line)
    if pending:
        raise SystemExit(f"span_replay: {len(pending)} traced requests never reached the lane")


def replay(model, trace, dump):
    result = subprocess.run([model, f"+trace={trace}", "+schedule=predicted", f"+wave_dump={dump}"],
                            capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("LANE MODEL")]
    if not verdict or not pathlib.Path(dump).exists():
        raise SystemExit(f"span_replay: the model stopped on {trace}: {result.stdout[-400:]}")
    mismatched = sum(int(line.split()[-1]) for line in result.stdout.splitlines() if line.startswith("field "))
    return verdict[-1], mismatched


def measure(dump, rows):
    """RMS difference per component and phase of the regenerated wave against the true telegram, per request.

    A request is not measured when a word of its passes landed at another index than in the trace,
    because the model then ran on window words that belong elsewhere."""
    passes = {}
    misplaced = {}
    with open(dump) as words:
        for line in words:
            fields = line.split()
            if fields[0] != "W":
                continue
            cycle, index, trace_index = int(fields[1]), int(fields[3], 16), int(fields[4], 16)
            wave, span = int(fields[6], 16), int(fields[7], 16)
            regen, pass_type, write = int(fields[9]), int(fields[10]), int(fields[11])
            if index != trace_index:
                misplaced[cycle] = misplaced.get(cycle, 0) + 1
            if not regen or not write or pass_type == 3 or span == 0:
                continue
            samples = word_samples(wave)
            for j in range(4):
                if span >> j & 1:
                    passes.setdefault(cycle, []).append((index + j, samples[j]))
    results = {}
    lane_cycles = sorted(row["lane_cycle"] for row in rows) + [1 << 62]
    for row in rows:
        following = lane_cycles[lane_cycles.index(row["lane_cycle"]) + 1]
        later = [c for c in passes if row["lane_cycle"] < c < following]
        off = sum(count for c, count in misplaced.items() if row["lane_cycle"] < c < following)
        if not later:
            continue
        cycle = min(later)
        samples = passes[cycle]
        tx = row["truth"][3]
        first = samples[0][0]
        last = samples[-1][0]
        truth = tx.render(first, last)
        measured = [(n, wave, truth.get(n, 0j) / SCALE) for n, wave in samples]
        results[id(row)] = dict(row=row, pass_cycle=cycle, first=first, last=last, off=off,
                                all=statistics(measured), early=statistics(measured[:EARLY]))
    return results, sum(misplaced.values())


def statistics(measured):
    if not measured:
        return None
    error = sum(abs(wave - true) ** 2 for _, wave, true in measured) / (2 * len(measured))
    product = sum(wave * true.conjugate() for _, wave, true in measured)
    power = sum(abs(true) ** 2 for _, _, true in measured)
    return dict(rms=math.sqrt(error), phase=math.degrees(cmath.phase(product)) if product else 0.0,
                gain=abs(product) / power if power else 0.0, count=len(measured))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", help="folder of span_trace.sh runs")
    parser.add_argument("model", help="lane model bench")
    parser.add_argument("out")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    variants = ["traced", "fit", "skip16", "anchor4", "anchored", "oracle"]
    print(f"{'run':<34} {'request':>8} {'ch':>2} {'blk':>3} {'telegram':<18} {'variant':<8} {'start':>7} {'rate':>6} "
          f"{'first':>6} {'last':>6} {'rms32':>6} {'ph32':>6} {'rms':>6} {'ph':>6}")
    totals = {variant: [] for variant in variants}
    failures = []
    for name in args.names:
        draws = {10: (9, 2)} if name == "collision" else None
        seed = re.search(r"seed-(\d+)", name)
        log = f"{args.runs}/{name}.bench.log"
        rows = span_fit.spans(f"{args.runs}/{name}.span", log, draws, int(seed.group(1)) if seed else 1)
        classes = dict(re.findall(r"^CASE (\d+) (\S+) ", open(log).read(), re.M))
        with open(out / f"{name}.spans.txt", "w") as table:
            span_fit.describe(rows, table)
        failures += [f"{name}: {miss}" for miss in span_fit.two_edge_misses(rows) + span_fit.reverse_misses(rows)]
        figures = {}
        for variant in variants:
            trace = out / f"{name}.{variant}.txt"
            dump = out / f"{name}.{variant}.wave"
            edit_trace(f"{args.runs}/{name}_lane0.txt", rows, variant, trace)
            verdict, mismatched = replay(args.model, trace, dump)
            figures[variant], misplaced = measure(dump, rows)
            print(f"# {name} {variant}: {verdict}, {mismatched} field mismatches, {misplaced} words off the trace's index")
            if variant == "traced" and (verdict != "LANE MODEL PASS" or mismatched or misplaced):
                failures.append(f"{name}: the unchanged trace does not replay cleanly ({verdict})")
        for row in rows:
            request = row["request"]
            _, telegram, number, tx, chip, true_start, period = row["truth"]
            for variant in variants:
                start, frac, rate = spans_of(row, variant)
                r = figures[variant].get(id(row))
                line = (f"{name:<34} {request['cycle']:>8} {request['channel']:>2} {request['block']:>3} "
                        f"{telegram + ' ' + str(number):<18} {variant:<8} {start + frac / 4096.0 - true_start:>+7.3f} "
                        f"{rate - period * 4096.0:>+6.1f}")
                if r is None:
                    line += "  no regenerating pass"
                elif r["off"]:
                    line += f"  not measured, {r['off']} words off the trace's index"
                else:
                    line += (f" {r['first']:>6} {r['last']:>6} {r['early']['rms']:>6.2f} {r['early']['phase']:>+6.1f}"
                             f" {r['all']['rms']:>6.2f} {r['all']['phase']:>+6.1f}")
                    base = figures["traced"].get(id(row))
                    group = re.match(r"case (\d+)$", telegram)
                    group = classes.get(group.group(1), "fixed") if group else "fixed"
                    totals[variant].append((start + frac / 4096.0 - true_start, r["early"]["rms"], r["all"]["rms"],
                                            base["early"]["rms"] if base and not base["off"] else None, group))
                print(line)

    # SUMMARY
    print(f"{'variant':<8} {'spans':>5} {'start rms':>9} {'start max':>9} {'rms32 mean':>10} {'rms mean':>8} "
          f"{'rms32 up 1':>10} {'rms32 down 1':>12}")
    for variant, rows in totals.items():
        if not rows:
            continue
        starts = [row[0] for row in rows]
        up = sum(1 for row in rows if row[3] is not None and row[1] > row[3] + 1.0)
        down = sum(1 for row in rows if row[3] is not None and row[1] < row[3] - 1.0)
        print(f"{variant:<8} {len(rows):>5} {math.sqrt(sum(x * x for x in starts) / len(starts)):>9.3f} "
              f"{max(abs(x) for x in starts):>9.3f} {sum(row[1] for row in rows) / len(rows):>10.2f} "
              f"{sum(row[2] for row in rows) / len(rows):>8.2f} {up:>10} {down:>12}")
    groups = sorted({row[4] for rows in totals.values() for row in rows})
    if len(groups) > 1:
        print(f"{'class':<18} {'variant':<8} {'spans':>5} {'start rms':>9} {'start max':>9} {'rms32 mean':>10} {'rms mean':>8}")
        for group in groups:
            for variant, rows in totals.items():
                rows = [row for row in rows if row[4] == group]
                if not rows:
                    continue
                starts = [row[0] for row in rows]
                print(f"{group:<18} {variant:<8} {len(rows):>5} {math.sqrt(sum(x * x for x in starts) / len(starts)):>9.3f} "
                      f"{max(abs(x) for x in starts):>9.3f} {sum(row[1] for row in rows) / len(rows):>10.2f} "
                      f"{sum(row[2] for row in rows) / len(rows):>8.2f}")
    for failure in failures:
        print(failure)
    print("SPAN REPLAY FAIL" if failures else "SPAN REPLAY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
