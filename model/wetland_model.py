"""Wetland-DEMUX reference model"""

import math
from dataclasses import dataclass, field

FRAME_SAMPLES = 512
BEAMS = 8
POINTS = 64
TAPS = 4
COEF_COUNT = BEAMS * TAPS
ADJ_WORDS = 256
FIFO_WORDS = 256
PEAK_DEPTH = 3
PEAK_LOST_LIMIT = 0xFFFF


# Arithmetic helpers

def rne(x, s):
    q = x >> s
    r = x - (q << s)
    h = 1 << (s - 1)
    if r > h or (r == h and q & 1):
        q += 1
    return q


def sat16(x):
    return max(-32768, min(32767, x))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def round_pair(z, s):
    return (sat16(rne(z[0], s)), sat16(rne(z[1], s)))


def pack(z):
    return ((z[0] & 0xFFFF) << 16) | (z[1] & 0xFFFF)


def unpack(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Channelizer

def fir_branch(coefs, branch, taps):
    """taps[m] is x[g - 8m] for m = 0..3, with zero before the latest strobe."""
    acc_i = 0
    acc_q = 0
    for m in range(TAPS):
        h = coefs[8 * m + branch]
        acc_i += h * taps[m][0]
        acc_q += h * taps[m][1]
    return round_pair((acc_i, acc_q), 7)


DFT8_TWIDDLES = [(2048, 0), (1448, -1448), (0, -2048), (-1448, -1448)]


def dft8_butterfly(a, b, twiddle):
    top = round_pair(((a[0] + b[0]) * 2048, (a[1] + b[1]) * 2048), 12)
    bottom = round_pair(cmul((a[0] - b[0], a[1] - b[1]), twiddle), 12)
    return top, bottom


def bitrev3(b):
    return ((b & 1) << 2) | (b & 2) | (b >> 2)


def dft8(v):
    """Branch outputs v[0..7] -> beam samples X[0..7]."""
    s1 = [None] * 8
    for n in range(4):
        s1[n], s1[n + 4] = dft8_butterfly(v[n], v[n + 4], DFT8_TWIDDLES[n])
    s2 = [None] * 8
    for g in (0, 4):
        for n in range(2):
            s2[g + n], s2[g + n + 2] = dft8_butterfly(s1[g + n], s1[g + n + 2], DFT8_TWIDDLES[2 * n])
    s3 = [None] * 8
    for g in (0, 2, 4, 6):
        s3[g], s3[g + 1] = dft8_butterfly(s2[g], s2[g + 1], DFT8_TWIDDLES[0])
    return [s3[bitrev3(b)] for b in range(8)]


def channelize_frame(coefs, chirp_samples, frame):
    """Beam points [beam][t] of frame `frame` of one chirp (samples counted from its strobe)."""
    base = FRAME_SAMPLES * frame
    beams = [[None] * POINTS for _ in range(BEAMS)]
    for t in range(POINTS):
        v = []
        for p in range(BEAMS):
            g = base + 8 * t + p
            taps = [chirp_samples[g - 8 * m] if g - 8 * m >= 0 else (0, 0) for m in range(TAPS)]
            v.append(fir_branch(coefs, p, taps))
        x = dft8(v)
        for b in range(BEAMS):
            beams[b][t] = x[b]
    return beams


def split_chirps(samples, stats=None):
    """Group samples (chirp, i, q) into chirps and count early strobes."""
    chirps = []
    current = None
    early = 0
    frame_ends = []
    for index, (strobe, i, q) in enumerate(samples):
        if strobe:
            if current is not None and len(current) % FRAME_SAMPLES != 0:
                early += 1
            current = []
            chirps.append(current)
        if current is None:
            continue
        current.append((i, q))
        if len(current) % FRAME_SAMPLES == 0:
            frame_ends.append(index)
    if stats is not None:
        stats["early_strobes"] = early
        stats["frame_end_cycles"] = frame_ends
    return chirps


def channelize_stream(samples, coefs, stats=None):
    """ADC samples (chirp, i, q) -> list of completed frames, each [beam][t] of (I, Q)."""
    frames = []
    for chirp in split_chirps(samples, stats):
        for frame in range(len(chirp) // FRAME_SAMPLES):
            frames.append(channelize_frame(coefs, chirp, frame))
    return frames


# FFT

def twiddle(e):
    if e == 0:
        return (2048, 0)
    angle = 2 * math.pi * e / 64

    def away(x):
        return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)
    return (away(2048 * math.cos(angle)), away(-2048 * math.sin(angle)))


TWIDDLES = [twiddle(e) for e in range(64)]


def radix4(a):
    """y_k = sum a_n (-j)^(nk), exact."""
    def rot(z, power):
        power %= 4
        if power == 0:
            return z
        if power == 1:
            return (z[1], -z[0])
        if power == 2:
            return (-z[0], -z[1])
        return (-z[1], z[0])
    out = []
    for k in range(4):
        acc_i = 0
        acc_q = 0
        for n in range(4):
            z = rot(a[n], n * k)
            acc_i += z[0]
            acc_q += z[1]
        out.append((acc_i, acc_q))
    return out


def fft_stage(x, stage):
    y = list(x)
    for m2 in range(4):
        for m1 in range(4):
            if stage == 1:
                base, stride, p = 4 * m2 + m1, 16, 4 * m2 + m1
            elif stage == 2:
                base, stride, p = 16 * m2 + m1, 4, m1
            else:
                base, stride, p = 16 * m2 + 4 * m1, 1, 0
            legs = radix4([x[base + n * stride] for n in range(4)])
            for k in range(4):
                e = k * p if stage == 1 else 4 * k * p if stage == 2 else 0
                y[base + k * stride] = round_pair(cmul(legs[k], TWIDDLES[e]), 13)
    return y


def fft64_stages(points):
    """In-place positions after stages 1, 2 and 3."""
    result = []
    x = list(points)
    for stage in (1, 2, 3):
        x = fft_stage(x, stage)
        result.append(x)
    return result


def digit_reverse(m):
    return 16 * (m & 3) + 4 * ((m >> 2) & 3) + (m >> 4)


def fft64(points):
    """64 time-ordered points of one beam -> 64 bins in bin order."""
    positions = fft64_stages(points)[2]
    bins = [None] * POINTS
    for m in range(POINTS):
        bins[digit_reverse(m)] = positions[m]
    return bins


# Power and peaks

def power(z):
    return (z[0] * z[0] + z[1] * z[1]) >> 16


def make_entry(valid, moved, bin_index, power_value):
    return (valid << 23) | (moved << 22) | (bin_index << 16) | power_value


def entry_fields(entry):
    return (entry >> 23) & 1, (entry >> 22) & 1, (entry >> 16) & 0x3F, entry & 0xFFFF


def find_peaks(powers, threshold):
    """Bins 0..63 that pass the peak test, as (-power, bin) in rank order."""
    peaks = []
    for f in range(POINTS):
        here = powers[f]
        if here > powers[(f - 1) % POINTS] and here >= powers[(f + 1) % POINTS] and here > threshold:
            peaks.append((-here, f))
    peaks.sort()
    return peaks


def detect_peaks(powers, threshold, depth=PEAK_DEPTH):
    """Power of bins 0..63 -> `depth` table entries, strongest first."""
    peaks = find_peaks(powers, threshold)
    entries = [make_entry(1, 0, f, -negative) for negative, f in peaks[:depth]]
    return entries + [0] * (depth - len(entries))


def lost_peaks(powers, threshold, depth=PEAK_DEPTH):
    """Peaks of one beam that do not fit its `depth` table entries."""
    return max(len(find_peaks(powers, threshold)) - depth, 0)


def add_lost(count, lost):
    """PEAK_LOST after one beam's event, saturating."""
    return min(count + lost, PEAK_LOST_LIMIT)


# Assignment

def target_word(last, moved, frame, beam, bin_index, power_value):
    return ((last << 31) | (moved << 30) | ((frame & 0x1F) << 25) | (beam << 22)
            | (bin_index << 16) | power_value)


def candidate_order(depth):
    for beam in range(BEAMS):
        for rank in range(depth):
            yield beam, rank, False
    for beam in reversed(range(BEAMS)):
        for rank in range(depth):
            yield beam, rank, True


def assign_frame(table, adjacency, frame, depth=PEAK_DEPTH):
    """Decide one frame's table. Returns (target words, table after the write-backs)."""
    table = list(table)
    targets = []
    for beam, rank, upper_half in candidate_order(depth):
        index = beam * depth + rank
        valid, moved, k, pc = entry_fields(table[index])
        if not valid or (k >= 32) != upper_half:
            continue
        if k == 0:
            targets.append((0, beam, k, pc))
            continue
        if k < 32:
            source = (beam - 1) % BEAMS
            distance = 32 - k
            edge = source
            half = adjacency[edge * 32 + distance] & 0xFFFF
        else:
            source = (beam + 1) % BEAMS
            distance = k - 32
            edge = beam
            half = (adjacency[edge * 32 + distance] >> 16) & 0xFFFF
        owner = half >> 15
        gain = half & 0x7FFF
        dropped = False
        for other in range(depth):
            s_valid, s_moved, s_bin, s_power = entry_fields(table[source * depth + other])
            if s_valid and not s_moved and s_bin == k and s_power * gain >= pc << 15:
                dropped = True
        if dropped:
            table[index] = make_entry(0, moved, k, pc)
        elif owner:
            table[index] = make_entry(1, 1, k, pc)
            targets.append((1, source, k, pc))
        else:
            targets.append((0, beam, k, pc))
    words = []
    for position, (moved, beam, k, pc) in enumerate(targets):
        last = 1 if position == len(targets) - 1 else 0
        words.append(target_word(last, moved, frame, beam, k, pc))
    if not words:
        words.append(target_word(1, 0, frame, 0, 0, 0))
    return words, table


# Whole block

@dataclass
class Config:
    coefs: list = field(default_factory=lambda: [0] * COEF_COUNT)
    threshold: int = 0
    adjacency: list = field(default_factory=lambda: [0] * ADJ_WORDS)

    def copy(self):
        return Config(list(self.coefs), self.threshold, list(self.adjacency))


@dataclass
class Change:
    """A write that first applies to frame `frame` (threshold at detection, adjacency at assignment)."""
    frame: int
    threshold: int = None
    adjacency: dict = field(default_factory=dict)


@dataclass
class RunResult:
    words: list
    dropped: int
    frames: int
    early_strobes: int
    frame_end_cycles: list
    spectra: list = None
    tables: list = None
    lost: list = None
    peak_lost: int = 0


def push_words(words, held, capacity_rule):
    """Apply the target path's capacity rule to one frame's pushes."""
    accepted = []
    dropped = 0
    for word in words:
        limit = FIFO_WORDS if word >> 31 else FIFO_WORDS - 1
        if not capacity_rule or held < limit:
            accepted.append(word)
            held += 1
        else:
            dropped += 1
    return accepted, held, dropped


def run(config, samples, depth=PEAK_DEPTH, changes=(), stalled=False, keep_detail=False):
    """Configuration and ADC stream -> target words in push order.

    With stalled=True the stream never takes a word, so the result holds the words that fit in the
    target path and `dropped` counts the others (DROP_COUNT, before saturation).
    """
    stats = {}
    frames = channelize_stream(samples, config.coefs, stats)
    threshold = config.threshold
    adjacency = list(config.adjacency)
    pending = sorted(changes, key=lambda change: change.frame)
    words = []
    held = 0
    dropped = 0
    spectra = []
    tables = []
    lost = []
    peak_lost = 0
    for number, beams in enumerate(frames):
        for change in pending:
            if change.frame == number:
                if change.threshold is not None:
                    threshold = change.threshold
                for address, value in change.adjacency.items():
                    adjacency[address] = value
        table = []
        frame_spectra = []
        frame_lost = []
        for b in range(BEAMS):
            bins = fft64(beams[b])
            frame_spectra.append(bins)
            powers = [power(z) for z in bins]
            table.extend(detect_peaks(powers, threshold, depth))
            frame_lost.append(lost_peaks(powers, threshold, depth))
            peak_lost = add_lost(peak_lost, frame_lost[-1])
        lost.append(frame_lost)
        frame_words, decided = assign_frame(table, adjacency, number, depth)
        accepted, held, refused = push_words(frame_words, held, stalled)
        words.extend(accepted)
        dropped += refused
        if keep_detail:
            spectra.append(frame_spectra)
            tables.append((table, decided))
    return RunResult(words, min(dropped, 0xFFFF), len(frames), min(stats["early_strobes"], 0xFFFF),
                     stats["frame_end_cycles"], spectra if keep_detail else None,
                     tables if keep_detail else None, lost, peak_lost)
