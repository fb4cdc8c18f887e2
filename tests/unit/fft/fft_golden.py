#!/usr/bin/env python3
"""FFT unit cases"""

import argparse
import math
import random
import sys
from pathlib import Path

BEAMS = 8
POINTS = 64
FRAME_WORDS = BEAMS * POINTS


# Arithmetic

def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def pack(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def twiddle(exponent):
    if exponent == 0:
        return (2048, 0)
    angle = 2 * math.pi * exponent / 64
    return (round_away(2048 * math.cos(angle)), round_away(-2048 * math.sin(angle)))


# Radix-4 DIF, in place

def rotate(sample, power):
    power %= 4
    if power == 0:
        return sample
    if power == 1:
        return (sample[1], -sample[0])
    if power == 2:
        return (-sample[0], -sample[1])
    return (-sample[1], sample[0])


def butterfly(legs, step):
    out = []
    for k in range(4):
        y_re = sum(rotate(legs[n], n * k)[0] for n in range(4))
        y_im = sum(rotate(legs[n], n * k)[1] for n in range(4))
        t_re, t_im = twiddle(k * step)
        out.append((sat16(rne(y_re * t_re - y_im * t_im, 13)),
                    sat16(rne(y_re * t_im + y_im * t_re, 13))))
    return out


def stage_butterflies(stage):
    """(base, stride, twiddle step) of the 16 butterflies of one stage"""
    result = []
    for index in range(16):
        if stage == 1:
            result.append((index, 16, index))
        elif stage == 2:
            m2, m0 = index >> 2, index & 3
            result.append((16 * m2 + m0, 4, 4 * m0))
        else:
            result.append((4 * index, 1, 0))
    return result


def fft_positions(points):
    x = list(points)
    for stage in (1, 2, 3):
        for base, stride, step in stage_butterflies(stage):
            legs = [x[base + n * stride] for n in range(4)]
            for k, value in enumerate(butterfly(legs, step)):
                x[base + k * stride] = value
    return x


def fft_bins(points):
    positions = fft_positions(points)
    bins = [None] * POINTS
    for m in range(POINTS):
        bins[16 * (m & 3) + 4 * ((m >> 2) & 3) + (m >> 4)] = positions[m]
    return bins


def lane_words(frame, cut=0):
    """Lane words of one frame in output order: beam, then k, lane d holds bin 16 d + k"""
    words = []
    for beam in range(BEAMS):
        bins = fft_bins([frame[t][beam] for t in range(POINTS)])
        for k in range(16):
            data = 0
            for lane in range(4):
                data |= pack(bins[16 * lane + k]) << (32 * lane)
            first = 1 if beam == 0 and k == 0 else 0
            words.append((cut << 136) | (first << 135) | (beam << 132) | (k << 128) | data)
    return words


# Stimulus

def random_frame(rng, kind):
    frame = []
    for t in range(POINTS):
        row = []
        for beam in range(BEAMS):
            if kind == "full":
                row.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
            elif kind == "small":
                row.append((rng.randint(-900, 900), rng.randint(-900, 900)))
            elif kind == "extreme":
                row.append((rng.choice((-32768, 32767)), rng.choice((-32768, 32767))))
            else:
                angle = 2 * math.pi * ((beam * 7 + 3) % 64) * t / 64
                amplitude = 4000 * (beam + 1)
                row.append((sat16(round(amplitude * math.cos(angle))),
                            sat16(round(amplitude * math.sin(angle)))))
        frame.append(row)
    return frame


class Stream:
    def __init__(self):
        self.cycles = []

    def idle(self, count, clear=0):
        for _ in range(count):
            self.cycles.append((clear, 0, 0, 0, 0, 0))

    def words(self, frame, count, rng=None, gaps=0):
        """Send the first count words of a frame, with gaps idle cycles at random places"""
        gap_at = set(rng.sample(range(1, count), gaps)) if gaps else set()
        for n in range(count):
            if n in gap_at:
                self.idle(1)
            t, beam = divmod(n, BEAMS)
            start = 1 if n == 0 else 0
            self.cycles.append((0, 1, start, beam, t, pack(frame[t][beam])))

    def line(self, entry):
        clear, valid, start, beam, t, data = entry
        value = (clear << 44) | (valid << 43) | (start << 42) | (beam << 39) | (t << 33) | data
        return "%012x" % value


def build_cases(seed):
    rng = random.Random(seed)
    stream = Stream()
    expected = []

    def complete(kind, gaps=0, cut=0):
        frame = random_frame(rng, kind)
        stream.words(frame, FRAME_WORDS, rng, gaps)
        expected.extend(lane_words(frame, cut))

    def partial(kind, count):
        stream.words(random_frame(rng, kind), count)

    # First frame after reset, then back to back
    stream.idle(7)
    complete("full")
    complete("small")

    # Strobe spacings of 513, 514 and 515 cycles
    stream.idle(1)
    complete("extreme")
    stream.idle(2)
    complete("tone")
    stream.idle(3)
    complete("full")

    # Early strobes cut a frame after beam 3, after beam 5 and after beam 7
    partial("full", 8 * 37 + 4)
    complete("full")
    partial("extreme", 8 * 20 + 6)
    stream.idle(1)
    complete("extreme")
    partial("full", 8 * 5)
    complete("small")

    # Clear during a partial frame, after the last transform has drained
    stream.idle(100)
    partial("full", 450)
    stream.idle(3, clear=1)
    stream.idle(2)

    # Clear in the middle of the lanes of a frame, which stops them
    complete("full", cut=1)
    partial("small", 400)
    stream.idle(2, clear=1)

    # First frame after clear, then one with idle cycles inside
    complete("full")
    complete("tone", gaps=13)
    stream.idle(700)
    return stream, expected


def hex_text(header, words, digits):
    lines = ["// Generated by tests/unit/fft/fft_golden.py, do not edit", "%0*x" % (digits, header)]
    for word in words:
        lines.append(word if isinstance(word, str) else "%0*x" % (digits, word))
    return "\n".join(lines) + "\n"


def print_rom():
    exponents = sorted({k * step for stage in (1, 2, 3) for _, _, step in stage_butterflies(stage)
                        for k in (1, 2, 3)} - {0})
    fields = (
        ("twiddle_re", 12, lambda c, d: c),
        ("twiddle_sum", 13, lambda c, d: c + d),
        ("twiddle_difference", 13, lambda c, d: d - c),
    )
    for name, width, value_of in fields:
        for exponent in exponents:
            value = value_of(*twiddle(exponent))
            sign = "-" if value < 0 else ""
            print("            6'd%d: %s = %s%d'sd%d;" % (exponent, name, sign, width, abs(value)))


def cross_check(rng):
    """Compare with the reference model where it is present"""
    root = Path(__file__).resolve().parents[3]
    sys.path.insert(0, str(root / "model"))
    try:
        import wetland_model
    except ImportError:
        print("fft golden: reference model not found, cross-check skipped")
        return True
    if not hasattr(wetland_model, "fft64"):
        print("fft golden: reference model has no fft64, cross-check skipped")
        return True
    frames = 0
    for kind in ("full", "small", "extreme", "tone"):
        frame = random_frame(rng, kind)
        for beam in range(BEAMS):
            points = [frame[t][beam] for t in range(POINTS)]
            if [tuple(z) for z in wetland_model.fft64(points)] != fft_bins(points):
                print("fft golden: MISMATCH with the reference model, %s frame beam %d" % (kind, beam))
                return False
        frames += 1
    print("fft golden: %d frames agree with the reference model" % frames)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--name", default="fft_unit")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--rom", action="store_true", help="print the twiddle table body")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    args = parser.parse_args()

    if args.rom:
        print_rom()
        return 0

    if not cross_check(random.Random(args.seed + 1)):
        return 1

    stream, expected = build_cases(args.seed)
    out = Path(args.out)
    files = {
        out / (args.name + ".beam.hex"):
            hex_text(len(stream.cycles), [stream.line(entry) for entry in stream.cycles], 12),
        out / (args.name + ".lane.hex"):
            hex_text(len(expected), expected, 35),
    }
    print("fft golden: %d stream cycles, %d lane words, %d frames"
          % (len(stream.cycles), len(expected), len(expected) // 128))

    # Check or write the case files
    if args.check:
        stale = [str(path) for path, text in files.items()
                 if not path.exists() or path.read_text() != text]
        for path in stale:
            print("fft golden: %s differs from the generator" % path)
        return 1 if stale else 0
    out.mkdir(parents=True, exist_ok=True)
    for path, text in files.items():
        path.write_text(text)
        print("fft golden: wrote %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
