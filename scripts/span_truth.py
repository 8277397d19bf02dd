import math
import re

SAMPLE_RATE = 400000.0
SAMPLES_PER_CHIP = 4.0
DEVIATION_HZ = {"T": 50000.0, "C": 45000.0}
PREAMBLE_PAIRS = {"T": 19, "C": 16}
SYNC_T = 0b0000111101
SYNC_C_FIRST = 0x543D
SYNC_C_FORMAT_A = 0x54CD
POSTAMBLE_CHIPS = 4
MASK64 = (1 << 64) - 1


# TRANSMITTER
def make_body(l_field, seed):
    state = (seed * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF
    body = [0x44, 0x2D, 0x2C] + [(16 + k + seed) & 0xFF for k in range(6)]
    while len(body) < l_field:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        body.append(state & 0xFF)
    return body


def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x3D65) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc ^ 0xFFFF


def block_count(l_field):
    return 1 if l_field <= 9 else 1 + (l_field - 9 + 15) // 16


def block_data_bytes(l_field, block):
    if block == 0:
        return 10
    rest = l_field - 9 - 16 * (block - 1)
    return min(rest, 16)


def build_telegram(body):
    l_field = len(body)
    out = []
    pos = 0
    for b in range(block_count(l_field)):
        block = [l_field] if b == 0 else []
        while len(block) < block_data_bytes(l_field, b):
            block.append(body[pos])
            pos += 1
        crc = crc16(block)
        out += block + [crc >> 8, crc & 0xFF]
    return out


CODE_3OF6 = [0b010110, 0b001101, 0b001110, 0b001011, 0b011100, 0b011001, 0b011010, 0b010011,
             0b101100, 0b100101, 0b100110, 0b100011, 0b110100, 0b110001, 0b110010, 0b101001]


def bits(value, width):
    return [(value >> b) & 1 for b in range(width - 1, -1, -1)]


class Telegram:
    def __init__(self, mode, l_field, seed, amplitude, start, freq_hz, rate_error, phase):
        self.mode = mode
        self.amplitude = amplitude
        self.start = start
        self.freq_hz = freq_hz
        self.rate_error = rate_error
        self.phase = phase
        self.telegram = build_telegram(make_body(l_field, seed))
        chips = [0, 1] * PREAMBLE_PAIRS[mode]
        chips += bits(SYNC_T, 10) if mode == "T" else bits(SYNC_C_FIRST, 16) + bits(SYNC_C_FORMAT_A, 16)
        self.header = len(chips)
        for byte in self.telegram:
            if mode == "T":
                chips += bits(CODE_3OF6[byte >> 4], 6) + bits(CODE_3OF6[byte & 15], 6)
            else:
                chips += bits(byte, 8)
        chips += [0, 1] * (POSTAMBLE_CHIPS // 2)
        self.chips = chips

    def period(self):
        return SAMPLES_PER_CHIP / (1.0 + self.rate_error)

    def end_time(self):
        return self.start + len(self.chips) * self.period()

    def block_total(self):
        return block_count(self.telegram[0])

    def block_chip(self, block):
        chip = self.header
        for b in range(block):
            chip += (block_data_bytes(self.telegram[0], b) + 2) * (12 if self.mode == "T" else 8)
        return chip

    def block_first_sample(self, block):
        return math.ceil(self.start + self.block_chip(block) * self.period())

    def render(self, first, last):
        """Complex envelope at samples first to last, as the reference transmitter adds it."""
        period = self.period()
        omega_dev = 2.0 * math.pi * DEVIATION_HZ[self.mode] / SAMPLE_RATE
        omega_off = 2.0 * math.pi * self.freq_hz / SAMPLE_RATE
        begin = max(first, math.ceil(self.start))
        end = min(last, math.floor(self.end_time()))
        samples = {}
        integral = 0.0
        chip = 0
        for n in range(math.ceil(self.start), end + 1):
            t = n - self.start
            while chip < len(self.chips) - 1 and t >= (chip + 1) * period:
                integral += period if self.chips[chip] else -period
                chip += 1
            if n < begin:
                continue
            sign = 1.0 if self.chips[chip] else -1.0
            phi = self.phase + omega_off * t + omega_dev * (integral + sign * (t - chip * period))
            samples[n] = complex(self.amplitude * math.cos(phi), self.amplitude * math.sin(phi))
        return samples


# RANDOM COLLISION DRAWS
class Draw:
    def __init__(self, seed, number):
        self.state = ((seed << 24) ^ number ^ 0x9E3779B97F4A7C15) & MASK64
        for _ in range(4):
            self.next()

    def next(self):
        self.state ^= self.state >> 12
        self.state ^= (self.state << 25) & MASK64
        self.state ^= self.state >> 27
        return (self.state * 0x2545F4914F6CDD1D) & MASK64

    def real(self, low, high):
        return low + (high - low) * float(self.next() >> 11) / 9007199254740992.0

    def int(self, low, high):
        return low + (self.next() >> 32) % (high - low + 1)


FREQ_LIMIT_HZ = 8000.0
RATE_LIMIT_T = 0.12
RATE_LIMIT_C = 0.003
RANDOM_DF_HZ = 10000.0
RANDOM_RATE = (-0.02, 0.03)
SYNC_CHIPS = 48.0
SYNC_LATE_SAMPLES = 40.0
COLLISION_DB = 9.0
COLLISION_DF_HZ = 2500.0


def random_case(seed, number, kind, base, review_lead=None, lengths=None):
    """Telegrams of one drawn case in the order that the bench adds them, starts from the phase's first sample.

    A review-class case is placed from review_lead, its first telegram's start, when that is given.
    lengths gives the stronger and weaker L where the run took other than its drawn lengths
    (+figure_lengths), as case_lengths reads them from the log."""
    draw = Draw(seed, number)
    db = math.floor(draw.real(9.0, 15.0) * 10.0 + 0.5) / 10.0
    weaker_amp = 1024.0 / (10.0 ** (db / 20.0))
    stronger_freq = draw.real(-FREQ_LIMIT_HZ, FREQ_LIMIT_HZ)
    low = -RANDOM_DF_HZ if -FREQ_LIMIT_HZ - stronger_freq < -RANDOM_DF_HZ else -FREQ_LIMIT_HZ - stronger_freq
    high = RANDOM_DF_HZ if FREQ_LIMIT_HZ - stronger_freq > RANDOM_DF_HZ else FREQ_LIMIT_HZ - stronger_freq
    weaker_freq = stronger_freq + draw.real(low, high)
    stronger_phase = draw.real(0.0, 2.0 * math.pi)
    weaker_phase = draw.real(0.0, 2.0 * math.pi)
    stronger_mode = "TC"[draw.int(0, 1)]
    weaker_mode = "TC"[draw.int(0, 1)]
    weaker_first = draw.int(0, 1) == 1
    body_seed = draw.int(1, 1 << 20)
    draw.int(1, 1 << 20)
    lead = 30.0 + draw.real(0.0, 1.0)
    shift = draw.int(1, 3) * (1 if draw.int(0, 1) == 1 else -1)
    if kind == 2:
        stronger_mode = weaker_mode = "T"

    def rate(mode):
        return draw.real(*RANDOM_RATE) if mode == "T" else draw.real(-RATE_LIMIT_C, RATE_LIMIT_C)

    stronger_rate = rate(stronger_mode)
    weaker_rate = rate(weaker_mode)
    if kind == 2:
        limit = RATE_LIMIT_T if draw.int(0, 1) == 1 else -RATE_LIMIT_T
        if draw.int(0, 1) == 1:
            stronger_rate = limit
            weaker_rate = draw.real(-RATE_LIMIT_T, RATE_LIMIT_T)
        else:
            weaker_rate = limit
            stronger_rate = draw.real(-RATE_LIMIT_T, RATE_LIMIT_T)
    if kind in (0, 3, 4):
        weaker_first = False
    if kind == 1:
        weaker_first = True
    stronger_l = draw.int(9, 20) if weaker_first else draw.int(10, 26)
    weaker_l = draw.int(20, 30) if weaker_first else draw.int(9, 20)
    if lengths is not None:
        stronger_l, weaker_l = lengths

    if kind == 5:
        weak_amp = 1024.0 / (10.0 ** (COLLISION_DB / 20.0))
        if draw.int(0, 1) == 0:
            lead = 21.6 + shift - base + 4.0 * math.ceil((base - 21.6 + 20.0) / 4.0)
            lead = lead if review_lead is None else review_lead
            weaker = Telegram("T", 41, 311, weak_amp, lead, 1000.0, 0.0, 1.3)
            stronger = Telegram("C", 26, 312, 1024.0, weaker.block_first_sample(1) + 60.0 * weaker.period(), 1000.0, 0.0, 4.0)
            return [weaker, stronger]
        lead = 2914.3 + shift - base + 4.0 * math.ceil((base - 2914.3 + 20.0) / 4.0)
        lead = lead if review_lead is None else review_lead
        extra = Telegram("C", 10, 321, weak_amp, lead, -1500.0, 0.0, 0.2)
        stronger = Telegram("T", 41, 322, 1024.0, extra.end_time() + 200.0, -1500.0, 0.01, 1.0)
        weaker = Telegram("C", 41, 323, weak_amp, stronger.start + 700.0, -1500.0 + COLLISION_DF_HZ, 0.0, 2.2)
        return [extra, stronger, weaker]
    if weaker_first:
        weaker = Telegram(weaker_mode, weaker_l, body_seed, weaker_amp, lead, weaker_freq, weaker_rate, weaker_phase)
        span = weaker.end_time() - lead - 300.0
        stronger = Telegram(stronger_mode, stronger_l, body_seed + 1, 1024.0,
                            lead + draw.real(300.0, 1400.0 if span > 1400.0 else weaker.end_time() - lead - 300.0),
                            stronger_freq, stronger_rate, stronger_phase)
        return [weaker, stronger]
    stronger = Telegram(stronger_mode, stronger_l, body_seed, 1024.0, lead, stronger_freq, stronger_rate, stronger_phase)
    weaker = Telegram(weaker_mode, weaker_l, body_seed + 1, weaker_amp, 0.0, weaker_freq, weaker_rate, weaker_phase)
    if kind == 3:
        sync_end = draw.real(float(stronger.block_first_sample(0)), float(stronger.block_first_sample(1)))
        if sync_end - SYNC_CHIPS * weaker.period() < lead + 1.0:
            sync_end = lead + 1.0 + SYNC_CHIPS * weaker.period()
        weaker.start = sync_end - SYNC_CHIPS * weaker.period()
    elif kind == 4:
        sync_end = draw.real(float(stronger.block_first_sample(stronger.block_total() - 1)),
                             stronger.end_time() + SYNC_LATE_SAMPLES)
        weaker.start = sync_end - SYNC_CHIPS * weaker.period()
    else:
        latest = stronger.end_time() - lead - SYNC_CHIPS * weaker.period()
        weaker.start = lead + draw.real(300.0, 1400.0 if latest > 1400.0 else latest)
    return [stronger, weaker]


# FIXED SCENARIOS
# Telegrams that the bench places from constants, by the name, channel and number of its MODEL line.
# A start whose whole part depends on the run is given by its fraction and taken from the MODEL line.
def fixed(name, channel):
    weak9 = 1024.0 / (10.0 ** (9.0 / 20.0))
    if name == "collision A" or (name == "sync position" and channel == 0):
        weaker_db = 15.0 if name == "collision A" else 9.0
        return [Telegram("T", 10, 21, 1024.0, 30.3, 1500.0, 0.031, 0.4),
                Telegram("T", 26, 22, 1024.0 / (10.0 ** (weaker_db / 20.0)), 0.3, 1500.0 + COLLISION_DF_HZ, 0.001, 2.2)]
    if name == "collision B":
        return [Telegram("C", 10, 23, weak9, 20.6, -1000.0 - COLLISION_DF_HZ, -0.001, 1.7),
                Telegram("T", 10, 24, 1024.0, 0.6, -1000.0, -0.047, 5.1)]
    if name == "sync position" and channel == 2:
        stronger = Telegram("T", 10, 401, 1024.0, 40.3, 1500.0, 0.0, 0.4)
        last = math.ceil(stronger.end_time()) - 1
        start = (last + 4) - 48.0 * 4.0 / 1.001 + 0.45
        return [stronger, Telegram("T", 9, 402, 1024.0 / (10.0 ** (12.0 / 20.0)), start - math.floor(start),
                                   1500.0 + COLLISION_DF_HZ, 0.001, 2.2)]
    if name == "residual":
        return [Telegram("C", 40, 61, 1024.0, 30.3, -500.0, -0.002, 0.4),
                Telegram("T", 26, 62, 1024.0 / (10.0 ** (13.5 / 20.0)), 0.3, 2500.0, 0.03, 2.2)]
    if name == "quiet" and channel == 5:
        return [Telegram("T", 14, 71, 1024.0, 0.3, 4000.0, 0.05, 1.9)]
    if name == "quiet" and channel == 6:
        return [Telegram("C", 14, 71, 1024.0, 0.3, -FREQ_LIMIT_HZ, 0.0, 1.9)]
    return None


MODEL_LINE = re.compile(r"^MODEL (.+) ch (\d+) telegram (\d+) mode ([TC]) amp (\d+) start (-?\d+) freq")
CASE_LINE = re.compile(r"^CASE (\d+) .*, stronger [TC] L (\d+) at .*, weaker [TC] L (\d+) at ")


def case_lengths(log):
    """The stronger and weaker L of every drawn case of a bench log, from its CASE lines."""
    found = {}
    for line in open(log):
        match = CASE_LINE.match(line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return found


def telegrams(log, seed=1, draws=None):
    """Every telegram of a bench log with its start in the chip's sample index.

    draws maps a case number to the seed and class that the run draws it with, where these differ
    from the run's seed and the number's own class."""
    draws = draws or {}
    lengths = case_lengths(log)
    lines = [MODEL_LINE.match(line) for line in open(log)]
    lines = [m for m in lines if m]
    found = []
    cases = {}
    for m in lines:
        name, channel, number = m.group(1), int(m.group(2)), int(m.group(3))
        printed = int(m.group(6))
        case = re.match(r"case (\d+)$", name)
        if case:
            key = int(case.group(1))
            if key not in cases:
                # base is the phase's first index, which the MODEL line's rounded start gives back
                case_seed, kind = draws.get(key, (seed, key % 6))
                probe = random_case(case_seed, key, kind, 0, lengths=lengths.get(key))
                if kind == 5:
                    # The review class aligns its first telegram to the window words, so it is placed
                    # from that telegram's printed start and its known fraction
                    frac = probe[0].start - math.floor(probe[0].start)
                    lead = math.floor(printed + 0.5 - frac) + frac
                    cases[key] = (random_case(case_seed, key, kind, 0, lead, lengths.get(key)), 0)
                else:
                    cases[key] = (probe, printed - round_half_away(probe[number].start))
            group, base = cases[key]
            tx = group[number]
            if not getattr(tx, "placed", False):
                tx.start += base
                tx.placed = True
        else:
            group = fixed(name, channel)
            if group is None:
                raise SystemExit(f"span_truth: no placement for {name} ch {channel}")
            tx = group[number]
            frac = tx.start - math.floor(tx.start)
            tx.start = math.floor(printed + 0.5 - frac) + frac
        if abs(tx.start - printed) > 0.5 or tx.mode != m.group(4) or abs(tx.amplitude - int(m.group(5))) > 0.5:
            raise SystemExit(f"span_truth: {name} ch {channel} telegram {number} does not match its MODEL line")
        found.append((name, channel, number, tx))
    return found


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)
