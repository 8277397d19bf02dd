import math
import sys

import span_truth

POS_FRAC = 16                # edges, 1/65536 sample
EDGE_FRAC = 8                # fit inputs, 1/256 sample as the timing error
RATE_FRAC = 12               # request rate and start fraction
HEADER = {"T": 48, "C": 64}  # chips regenerated ahead of block 0's first data chip
MIN_EDGES = 8


def full_index(index, low, bits=12):
    """Sample index of an edge that keeps only its low bits, from a sample index near it."""
    back = (index - low) % (1 << bits)
    if back >= 1 << (bits - 1):
        back -= 1 << bits
    return index - back


class Block:
    def __init__(self, channel, start):
        self.channel = channel
        self.start = start          # 1/65536 sample
        self.edges = []             # (chip, measured edge in 1/65536)
        self.loop_edges = []        # (chip, loop edge after the correction)
        self.mode_t = False
        self.chips = 0
        self.length = 0
        self.job_cycle = None
        self.request = None
        self.sync = None            # search loop's edge at the sync, block 0 only


def read_trace(path):
    blocks = []
    open_block = {}
    last_edge = {}
    sync_edge = {}
    requests = []
    ended = False
    with open(path) as trace:
        header = trace.readline().split()
        if header[:2] != ["span_trace", "1"]:
            raise SystemExit(f"span_fit: {path} is not a span trace")
        for number, line in enumerate(trace, 2):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] == "R" and len(fields) == 9:
                cycle, channel, mode, block = (int(x) for x in fields[1:5])
                start, frac, end, rate = (int(x, 16) for x in fields[5:9])
                requests.append(dict(cycle=cycle, channel=channel, mode_bit=mode, block=block, start=start, frac=frac, end=end, rate=rate))
                continue
            if fields[0] != "K" or len(fields) != 20:
                raise SystemExit(f"span_fit: {path} line {number} unreadable: {line.strip()}")
            cycle, channel = int(fields[1]), int(fields[2])
            index = int(fields[3], 16)
            state, block, chips, chip_valid, mode_t, begin, sync, job = (int(x) for x in fields[4:12])
            edge_abs, start_low, start_frac, length, next_low, next_frac = (int(x, 16) for x in fields[12:18])
            tau_valid, tau = int(fields[18]), int(fields[19])
            edge = (full_index(index, edge_abs >> POS_FRAC) << POS_FRAC) | (edge_abs & 0xFFFF)
            start = (full_index(index, start_low) << POS_FRAC) | start_frac
            if sync:
                sync_edge[channel] = (full_index(index, next_low) << POS_FRAC) | next_frac
                continue
            current = open_block.get(channel)
            if current is None or current.start != start:
                current = Block(channel, start)
                current.sync = sync_edge.get(channel) if block == 0 else None
                open_block[channel] = current
                last_edge.pop(channel, None)
            if mode_t:
                current.mode_t = True
            if chip_valid:
                lead = last_edge.get(channel, (None, current.start))[1] if chips > 0 else current.start
                if tau_valid:
                    current.edges.append((chips, lead - (tau << (POS_FRAC - EDGE_FRAC))))
                current.loop_edges.append((chips + 1, edge))
            if chip_valid or mode_t:
                last_edge[channel] = (chips, edge)
            if job:
                current.chips = chips + 1
                current.length = length
                current.job_cycle = cycle
                blocks.append(current)
                open_block.pop(channel)
                last_edge.pop(channel, None)
    if not ended:
        raise SystemExit(f"span_fit: {path} has no end line, so the run did not finish")
    return blocks, requests


# TWO LOOP EDGES
# The period over the block's two loop edges and the header at that rate, as dmd_estimate forms them
def two_edge(block, mode, number):
    quotient = (block.length >> 3) // block.chips if block.chips else 0
    rate = (quotient + 1) >> 1
    header = HEADER[mode] if number == 0 else 0
    start = block.start - (header * rate << (POS_FRAC - RATE_FRAC))
    return start, rate


# LINE FIT
# Five sums over the measured edges, edges relative to the block's start in 1/256 sample. The period
# comes from one division, the intercept from a second by the count. A variant can drop the edges of
# block 0 that come within skip chips of its first data chip's decision (chip 16 in mode T, 0 in
# mode C), and can enter the loop's block start as anchor edges at chip 0 before the first edge.
# The sync anchor enters the search loop's edge at the sync instead, which lies 16 chips ahead of the
# first data chip in mode C (the format word) and on it in mode T.
FIRST_DECIDED = {"T": 16, "C": 0}
SYNC_CHIP = {"T": 0, "C": -16}


def line_fit(block, mode, number, skip=0, anchor=0, sync_anchor=0, busy=()):
    edges = [(k, e) for k, e in block.edges if not any(first <= e >> POS_FRAC <= last for first, last in busy)]
    if number == 0 and skip:
        kept = [(k, e) for k, e in edges if k >= FIRST_DECIDED[mode] + skip]
        edges = kept if len(kept) >= MIN_EDGES else edges
    measured = len(edges)
    reference = block.start
    if number == 0 and sync_anchor and block.sync is not None:
        reference = block.sync
        edges = [(SYNC_CHIP[mode], block.sync)] * sync_anchor + edges
    else:
        edges = [(0, block.start)] * anchor + edges
    count = len(edges)
    sum_k = sum(k for k, _ in edges)
    sum_kk = sum(k * k for k, _ in edges)
    offsets = [(k, (e - reference) >> (POS_FRAC - EDGE_FRAC)) for k, e in edges]
    sum_e = sum(e for _, e in offsets)
    sum_ke = sum(k * e for k, e in offsets)
    determinant = count * sum_kk - sum_k * sum_k
    if measured < MIN_EDGES or determinant <= 0:
        return None
    numerator = count * sum_ke - sum_k * sum_e
    period = divide(numerator << (POS_FRAC - EDGE_FRAC), determinant)          # 1/65536 sample per chip
    intercept = divide((sum_e << (POS_FRAC - EDGE_FRAC)) - period * sum_k, count)
    header = HEADER[mode] if number == 0 else 0
    start = reference + intercept - header * period
    rate = (period + (1 << 3)) >> 4
    widths = dict(count=count.bit_length(), sum_k=sum_k.bit_length(), sum_kk=sum_kk.bit_length(),
                  sum_e=abs(sum_e).bit_length() + 1, sum_ke=abs(sum_ke).bit_length() + 1,
                  numerator=abs(numerator).bit_length() + 1, determinant=determinant.bit_length(),
                  intercept=abs(intercept).bit_length() + 1)
    return start, rate, widths


# REVERSE FORM
# The same fit as the RTL would keep it, without a product per edge. The sums run over the distance D
# of each edge from the newest chip, so every decided chip adds count to sum_d, 2 sum_d + count to
# sum_dd and sum_e to sum_ed, and a measured edge enters at D of zero. The anchors are loaded at the
# reference chip, and mode T's jump of 16 chips at its mode decision is one step of 16.
def line_fit_reverse(block, mode, number, anchor=0, sync_anchor=0):
    if number == 0 and sync_anchor and block.sync is not None:
        reference, reference_chip, count = block.sync, SYNC_CHIP[mode], sync_anchor
    else:
        reference, reference_chip, count = block.start, 0, anchor
    edges = dict((k, (e - reference) >> (POS_FRAC - EDGE_FRAC)) for k, e in block.edges)
    sum_d = sum_dd = sum_e = sum_ed = 0
    chip = reference_chip
    for k in sorted(set(list(edges) + [block.chips - 1])):
        step = k - chip
        sum_dd += 2 * step * sum_d + step * step * count
        sum_d += step * count
        sum_ed += step * sum_e
        chip = k
        if k in edges:
            count += 1
            sum_e += edges[k]
    determinant = count * sum_dd - sum_d * sum_d
    if count - (sync_anchor if number == 0 and block.sync is not None else anchor) < MIN_EDGES or determinant <= 0:
        return None
    period = divide((sum_d * sum_e - count * sum_ed) << (POS_FRAC - EDGE_FRAC), determinant)
    newest = divide((sum_e << (POS_FRAC - EDGE_FRAC)) + period * sum_d, count)
    header = HEADER[mode] if number == 0 else 0
    start = reference + newest - period * (chip + header)
    rate = (period + (1 << 3)) >> 4
    return start, rate


def line_fit_real(block, mode, number):
    points = [(k, (e - block.start) / 65536.0) for k, e in block.edges]
    count = len(points)
    sum_k = sum(k for k, _ in points)
    sum_kk = sum(k * k for k, _ in points)
    sum_e = sum(e for _, e in points)
    sum_ke = sum(k * e for k, e in points)
    determinant = count * sum_kk - sum_k * sum_k
    period = (count * sum_ke - sum_k * sum_e) / determinant
    intercept = (sum_e - period * sum_k) / count
    header = HEADER[mode] if number == 0 else 0
    return block.start / 65536.0 + intercept - header * period, period


def divide(numerator, denominator):
    """Signed division rounded to nearest, as a restoring divider with a half-denominator bias gives it."""
    sign = -1 if numerator < 0 else 1
    return sign * ((abs(numerator) + denominator // 2) // denominator)


def request_start(start):
    """Start in 1/65536 rounded to the request's whole sample and 12-bit fraction."""
    value = (start + (1 << 3)) >> 4
    return value >> RATE_FRAC, value & ((1 << RATE_FRAC) - 1)


# TRUE SPAN
def true_span(channel, mode, start, rate, truth):
    """The telegram on the channel whose chip grid the span lies on, its true start at that chip and its period."""
    best = None
    for name, tx_channel, number, tx in truth:
        if tx_channel != channel or tx.mode != mode:
            continue
        period = tx.period()
        chip = round((start - tx.start) / period)
        if chip < 0 or chip > len(tx.chips):
            continue
        miss = abs(start - tx.start - chip * period) + 200.0 * abs(rate - period)
        if best is None or miss < best[0]:
            best = (miss, name, number, tx, chip, tx.start + chip * period, period)
    return best


def spans(trace, log, draws=None, seed=1):
    blocks, requests = read_trace(trace)
    truth = span_truth.telegrams(log, seed=seed, draws=draws)
    busy = {}
    for _, channel, _, tx in truth:
        for _, other_channel, _, other in truth:
            first = max(tx.start, other.start)
            last = min(tx.end_time(), other.end_time())
            if other is not tx and other_channel == channel and first <= last:
                busy.setdefault(channel, []).append((math.floor(first), math.ceil(last)))
    rows = []
    for request in requests:
        match = [b for b in blocks if b.channel == request["channel"] and b.job_cycle < request["cycle"]
                 and b.request is None]
        if not match:
            raise SystemExit(f"span_fit: no traced block for the request at cycle {request['cycle']}")
        block = match[-1]
        block.request = request
        mode = "T" if request["mode_bit"] == 0 else "C"
        traced = (request["start"] << POS_FRAC) + (request["frac"] << (POS_FRAC - RATE_FRAC))
        two = two_edge(block, mode, request["block"])
        fit = line_fit(block, mode, request["block"])
        variants = {"skip16": line_fit(block, mode, request["block"], skip=16),
                    "anchor4": line_fit(block, mode, request["block"], anchor=4),
                    "anchored": line_fit(block, mode, request["block"], anchor=4, sync_anchor=8)}
        # The anchored fit without the edges measured while a second telegram was on air, or the
        # anchored fit itself where fewer than MIN_EDGES are left
        clear = line_fit(block, mode, request["block"], anchor=4, sync_anchor=8, busy=busy.get(request["channel"], []))
        variants["anchored_clear"] = clear or variants["anchored"]
        real = line_fit_real(block, mode, request["block"]) if fit else None
        found = true_span(request["channel"], mode, traced / 65536.0, request["rate"] / 4096.0, truth)
        reverse = line_fit_reverse(block, mode, request["block"], anchor=4, sync_anchor=8)
        rows.append(dict(request=request, block=block, mode=mode, traced=traced, two=two, fit=fit, real=real,
                         truth=found, variants=variants, reverse=reverse))
    return rows


def describe(rows, out=sys.stdout):
    print(f"{'cycle':>8} {'ch':>2} {'blk':>3} {'md':>2} {'edges':>5} {'telegram':<22} {'true start':>11} {'true rate':>9} "
          f"{'req start':>9} {'req rate':>8} {'fit start':>9} {'fit rate':>8} {'req end':>8} {'fit end':>8}", file=out)
    for row in rows:
        request = row["request"]
        truth = row["truth"]
        _, name, number, tx, chip, true_start, period = truth
        chips = row["block"].chips + (HEADER[row["mode"]] if request["block"] == 0 else 0)
        traced_start = row["traced"] / 65536.0
        traced_rate = request["rate"] / 4096.0
        line = (f"{request['cycle']:>8} {request['channel']:>2} {request['block']:>3} {row['mode']:>2} "
                f"{len(row['block'].edges):>5} {name + ' ' + str(number):<22} {true_start:>11.3f} {period:>9.5f} "
                f"{traced_start - true_start:>+9.3f} {(traced_rate - period) * 4096:>+8.1f}")
        if row["fit"]:
            fit_start = row["fit"][0] / 65536.0
            start, frac = request_start(row["fit"][0])
            fit_start = start + frac / 4096.0
            fit_rate = row["fit"][1] / 4096.0
            line += (f" {fit_start - true_start:>+9.3f} {(fit_rate - period) * 4096:>+8.1f}"
                     f" {traced_start + chips * traced_rate - true_start - chips * period:>+8.3f}"
                     f" {fit_start + chips * fit_rate - true_start - chips * period:>+8.3f}")
        print(line, file=out)


def reverse_misses(rows):
    """Anchored fits whose reverse form differs from the forward form by more than two steps of the request."""
    misses = []
    for row in rows:
        forward, reverse = row["variants"]["anchored"], row["reverse"]
        if (forward is None) != (reverse is None):
            misses.append(f"REVERSE MISMATCH cycle {row['request']['cycle']}: one form falls back")
        elif forward is not None:
            start = abs(((forward[0] + 8) >> 4) - ((reverse[0] + 8) >> 4))
            if start > 2 or abs(forward[1] - reverse[1]) > 1:
                misses.append(f"REVERSE MISMATCH cycle {row['request']['cycle']}: forward {forward[0]} {forward[1]}, "
                              f"reverse {reverse[0]} {reverse[1]}")
    return misses


def two_edge_misses(rows):
    """Requests that the two loop edges of the trace do not give back, as the estimator formed them."""
    misses = []
    for row in rows:
        start, rate = row["two"]
        request = row["request"]
        if (start + (1 << 3)) >> 4 != (request["start"] << RATE_FRAC) + request["frac"] or rate != request["rate"]:
            misses.append(f"TWO-EDGE MISMATCH cycle {request['cycle']}: formed start {start / 65536.0:.4f} rate {rate}, "
                          f"traced {request['start']} + {request['frac']}/4096 rate {request['rate']}")
    return misses


if __name__ == "__main__":
    draws = {10: (9, 2)} if len(sys.argv) > 3 and sys.argv[3] == "collision" else None
    rows = spans(sys.argv[1], sys.argv[2], draws)
    describe(rows)
    misses = two_edge_misses(rows)
    print("\n".join(misses))
    sys.exit(1 if misses else 0)
