#!/usr/bin/env python3
"""Channelizer unit golden"""

import argparse
import cmath
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import wetland_model  # noqa: E402

FRAME = 512
TWIDDLES = [(2048, 0), (1448, -1448), (0, -2048), (-1448, -1448)]
STAGES = ("fir", "stage1", "stage2", "stage3")


def rne(value, shift):
    kept = value >> shift
    rest = value - (kept << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def sat16(value):
    return max(-32768, min(32767, value))


def pack(value, width):
    return value & ((1 << width) - 1)


class Counts:
    def __init__(self):
        self.saturated = dict.fromkeys(STAGES, 0)
        self.ties = dict.fromkeys(STAGES, 0)

    def round(self, stage, value, shift):
        rounded = rne(value, shift)
        if value & ((1 << shift) - 1) == 1 << (shift - 1):
            self.ties[stage] += 1
        if sat16(rounded) != rounded:
            self.saturated[stage] += 1
        return sat16(rounded)

    def require(self, name, saturating):
        for stage in saturating:
            if self.saturated[stage] == 0 or self.ties[stage] == 0:
                sys.exit(f"{name} covers no saturation or tie in {stage}: {self.saturated} {self.ties}")
        print(f"gen_golden: {name} saturations {self.saturated}")
        print(f"gen_golden: {name} ties {self.ties}")


def fir(taps, coefs, branch, counts):
    # taps[m] is x[g - 8m], zero before the latest strobe
    result = tuple(counts.round("fir", sum(coefs[8 * m + branch] * taps[m][part] for m in range(4)), 7)
                   for part in (0, 1))
    if result != wetland_model.fir_branch(coefs, branch, taps):
        raise AssertionError(f"filter differs from the reference model on branch {branch}, taps {taps}")
    return result


def butterfly(a, b, twiddle, stage, counts):
    top = tuple(counts.round(stage, (a[k] + b[k]) * 2048, 12) for k in (0, 1))
    d_i = a[0] - b[0]
    d_q = a[1] - b[1]
    c_i, c_q = twiddle
    bottom = (counts.round(stage, d_i * c_i - d_q * c_q, 12),
              counts.round(stage, d_i * c_q + d_q * c_i, 12))
    return top, bottom


def dft8(v, counts):
    s1 = [None] * 8
    for n in range(4):
        s1[n], s1[n + 4] = butterfly(v[n], v[n + 4], TWIDDLES[n], "stage1", counts)
    s2 = [None] * 8
    for g in (0, 4):
        for n in range(2):
            s2[g + n], s2[g + n + 2] = butterfly(s1[g + n], s1[g + n + 2], TWIDDLES[2 * n], "stage2", counts)
    s3 = [None] * 8
    for g in (0, 2, 4, 6):
        s3[g], s3[g + 1] = butterfly(s2[g], s2[g + 1], TWIDDLES[0], "stage3", counts)
    beams = [s3[int(f"{b:03b}"[::-1], 2)] for b in range(8)]
    if beams != wetland_model.dft8(v):
        raise AssertionError(f"DFT differs from the reference model on {v}")
    return beams


def check_against_float(v, beams):
    # Unsaturated groups must lie within a few LSB of the exact DFT over 8
    for b in range(8):
        exact = sum(complex(*v[n]) * cmath.exp(-2j * cmath.pi * n * b / 8) for n in range(8)) / 8
        if abs(exact - complex(*beams[b])) > 4.0:
            raise AssertionError(f"beam {b} is {beams[b]}, exact {exact:.1f}")


class Grouper:
    """Collects branch outputs into groups and turns complete groups into beam words."""

    def __init__(self, counts):
        self.counts = counts
        self.group = []
        self.words = []

    def restart(self):
        self.group = []

    def add(self, number, branch, time, value):
        if branch == 0:
            self.group = []
        self.group.append(value)
        if branch != 7:
            return
        before = dict(self.counts.saturated)
        beams = dft8(self.group, self.counts)
        if before == self.counts.saturated:
            check_against_float(self.group, beams)
        for b, (beam_i, beam_q) in enumerate(beams):
            start = 1 if (time == 0 and b == 0) else 0
            meta = (start << 9) | (b << 6) | time
            data = (pack(beam_i, 16) << 16) | pack(beam_q, 16)
            self.words.append((number, meta, data))


class Channelizer:
    """Frame logic and polyphase filter, one ADC line at a time."""

    def __init__(self, counts):
        self.counts = counts
        self.armed = False
        self.index = 0
        self.history = []
        self.early = []
        self.grouper = Grouper(counts)

    def line(self, number, enable, chirp, sample, coefs):
        if not enable:
            self.armed = False
            return
        if chirp:
            if self.armed and self.index % FRAME != 0:
                self.early.append(number)
            self.armed = True
            self.index = 0
            self.history = []
            self.grouper.restart()
        if not self.armed:
            return

        branch = self.index % 8
        time = (self.index // 8) % 64
        self.history.insert(0, sample)
        del self.history[25:]
        taps = [self.history[8 * m] if 8 * m < len(self.history) else (0, 0) for m in range(4)]
        self.grouper.add(number, branch, time, fir(taps, coefs, branch, self.counts))
        self.index += 1


def random_coefs(rng):
    coefs = [rng.randint(-2048, 2047) for _ in range(32)]
    coefs[0] = -2048
    coefs[1] = 2047
    # Branch 3 at full negative scale saturates the filter on -512 samples
    for m in range(4):
        coefs[8 * m + 3] = -2048
    return coefs


def loud_coefs(signs, rng):
    return [-2048 if signs[k % 8] < 0 else rng.choice((2047, 2046)) for k in range(32)]


# Branch sign patterns (I, Q) that drive a stage 2 output into saturation
# through the W8^1 and W8^3 butterflies.
AIMED = [
    {1: (-1, 1), 5: (1, -1), 3: (1, 1), 7: (-1, -1)},
    {1: (-1, -1), 5: (1, 1), 3: (-1, 1), 7: (1, -1)},
]


def adc_stimulus(rng):
    """Returns the ADC lines (marker, enable, chirp, i, q) and the coefficient sets."""
    lines = []
    branch_signs = [rng.choice((-1, 1)) for _ in range(8)]

    def idle(count, marker=False):
        for k in range(count):
            lines.append((marker and k == 0, 0, rng.random() < 0.05, rng.randint(-512, 511), rng.randint(-512, 511)))

    def samples(count, strobe, style="random"):
        pattern = []
        for k in range(count):
            if k % 128 == 0:
                pattern = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(8)]
                if (k // 128) % 3 < 2:
                    for branch, signs in AIMED[(k // 128) % 3].items():
                        pattern[branch] = signs
            if style == "full":
                i, q = -512, 511
            elif style == "loud":
                # Give each branch output the sign that the pattern asks for
                sign_i, sign_q = pattern[k % 8]
                sign = branch_signs[k % 8]
                i = 511 if sign_i * sign > 0 else -512
                q = 511 if sign_q * sign > 0 else -512
            else:
                i, q = rng.randint(-512, 511), rng.randint(-512, 511)
            lines.append((False, 1, strobe and k == 0, i, q))

    # First segment, ordinary coefficients
    idle(8, marker=True)
    samples(37, strobe=False)
    samples(FRAME + 100, strobe=True)
    samples(60, strobe=False, style="full")
    samples(3 * FRAME - 160, strobe=False)
    for spacing in (513, 514, 515, 516, 517, 518, 519, 512, 700, 300, 37, 8, 3, 1, 1030):
        samples(spacing, strobe=True)
    samples(FRAME + 203, strobe=True)

    # Second segment, loud coefficients and full-scale samples
    idle(12, marker=True)
    samples(51, strobe=False)
    samples(2 * FRAME + 4, strobe=True, style="loud")
    samples(FRAME, strobe=True, style="loud")
    samples(2 * FRAME, strobe=True)
    idle(6)

    return lines, [random_coefs(rng), loud_coefs(branch_signs, rng)]


def branch_stimulus(rng):
    """Returns lines (valid, branch, time, i, q) for the DFT alone, in runs that restart at branch 0."""
    lines = []

    def extreme():
        return rng.choice((-32768, 32767, -32768, 32767, -32767, rng.randint(-32768, 32767)))

    for run in range(60):
        length = rng.choice((8, 16, 24, 40, rng.randint(1, 40)))
        for index in range(length):
            if rng.random() < 0.05:
                lines.append((0, 0, 0, 0, 0))
            lines.append((1, index % 8, (index // 8) % 64, extreme(), extreme()))
    lines.extend([(0, 0, 0, 0, 0)] * 16)
    return lines


def write_words(path, words):
    with open(path, "w") as out:
        out.write(f"{len(words):017x}\n")
        out.writelines(f"{number:06x}{meta:03x}{data:08x}\n" for number, meta, data in words)


def main():
    parser = argparse.ArgumentParser(description="channelizer unit golden")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Run the ADC stream through the whole channelizer
    lines, coef_sets = adc_stimulus(rng)
    counts = Counts()
    model = Channelizer(counts)
    segment = -1
    for number, (marker, enable, chirp, i, q) in enumerate(lines):
        if marker:
            assert not enable
            segment += 1
        model.line(number, enable, chirp, (i, q), coef_sets[segment])
    # Stage 3 can't saturate here, because the filter output never reaches -32768
    counts.require("adc stream", ("fir", "stage1", "stage2"))

    with open(os.path.join(args.out, "stim.hex"), "w") as out:
        out.write(f"{len(lines):06x}\n")
        for marker, enable, chirp, i, q in lines:
            word = (int(marker) << 22) | (enable << 21) | (int(chirp) << 20) | (pack(i, 10) << 10) | pack(q, 10)
            out.write(f"{word:06x}\n")
    with open(os.path.join(args.out, "coef.hex"), "w") as out:
        for coefs in coef_sets:
            out.writelines(f"{pack(h, 12):03x}\n" for h in coefs)
    write_words(os.path.join(args.out, "beams.hex"), model.grouper.words)
    with open(os.path.join(args.out, "early.hex"), "w") as out:
        out.write(f"{len(model.early):06x}\n")
        out.writelines(f"{number:06x}\n" for number in model.early)
    print(f"gen_golden: {len(lines)} ADC lines, {len(model.grouper.words)} beam words, "
          f"{len(model.early)} early strobes")

    # Run full-scale branch outputs through the DFT alone
    branch_lines = branch_stimulus(rng)
    counts = Counts()
    grouper = Grouper(counts)
    for number, (valid, branch, time, i, q) in enumerate(branch_lines):
        if valid:
            grouper.add(number, branch, time, (i, q))
    counts.require("branch stream", ("stage1", "stage2", "stage3"))

    with open(os.path.join(args.out, "branch.hex"), "w") as out:
        out.write(f"{len(branch_lines):011x}\n")
        for valid, branch, time, i, q in branch_lines:
            word = (valid << 41) | (branch << 38) | (time << 32) | (pack(i, 16) << 16) | pack(q, 16)
            out.write(f"{word:011x}\n")
    write_words(os.path.join(args.out, "branch_beams.hex"), grouper.words)
    print(f"gen_golden: {len(branch_lines)} branch lines, {len(grouper.words)} beam words")


if __name__ == "__main__":
    main()
