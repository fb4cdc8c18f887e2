"""Reference model checks"""

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import wetland_model as wm  # noqa: E402

results = {"passed": 0, "failed": 0}


# Hand-built tables below hold four entries a beam.
CHECK_DEPTH = 4

def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def gain_code(value):
    return min(0x7FFF, round(value * 32768))


def adjacency_with(entries):
    """entries: (edge, distance, up_half, owner, gain) -> 256 words"""
    words = [0] * wm.ADJ_WORDS
    for edge, distance, up_half, owner, gain in entries:
        half = (owner << 15) | gain_code(gain)
        address = edge * 32 + distance
        if up_half:
            words[address] = (words[address] & 0xFFFF0000) | half
        else:
            words[address] = (words[address] & 0x0000FFFF) | (half << 16)
    return words


def table_with(peaks, depth=CHECK_DEPTH):
    """peaks: beam -> list of (bin, power), strongest first"""
    table = [0] * (wm.BEAMS * depth)
    for beam, entries in peaks.items():
        for rank, (k, p) in enumerate(entries):
            table[beam * depth + rank] = wm.make_entry(1, 0, k, p)
    return table


def decode(word):
    return {
        "last": word >> 31,
        "moved": (word >> 30) & 1,
        "frame": (word >> 25) & 0x1F,
        "beam": (word >> 22) & 7,
        "bin": (word >> 16) & 0x3F,
        "power": word & 0xFFFF,
    }


def survivors(words):
    return sorted((decode(w)["beam"], decode(w)["bin"], decode(w)["moved"]) for w in words
                  if decode(w)["power"])


def test_rounding():
    print("-- rounding and saturation")
    ties = {(1, 1): 0, (3, 1): 2, (5, 1): 2, (-1, 1): 0, (-3, 1): -2, (-5, 1): -2,
            (6, 2): 2, (10, 2): 2, (-6, 2): -2, (-10, 2): -2, (7, 2): 2, (-7, 2): -2, (5, 2): 1}
    bad = [(x, s) for (x, s), want in ties.items() if wm.rne(x, s) != want]
    check("rne ties", not bad, bad)
    generator = random.Random(1)
    bad = []
    for _ in range(20000):
        s = generator.randint(1, 14)
        x = generator.randint(-(1 << 30), 1 << 30)
        if wm.rne(x, s) != round(Fraction(x, 1 << s)):
            bad.append((x, s))
    check("rne against exact rational rounding", not bad, bad[:4])
    check("sat16 limits", (wm.sat16(40000), wm.sat16(-40000), wm.sat16(-32768), wm.sat16(123))
          == (32767, -32768, -32768, 123))


def test_fir():
    print("-- polyphase branch")
    generator = random.Random(2)
    bad = 0
    for _ in range(2000):
        coefs = [generator.randint(-2048, 2047) for _ in range(32)]
        taps = [(generator.randint(-512, 511), generator.randint(-512, 511)) for _ in range(4)]
        p = generator.randint(0, 7)
        got = wm.fir_branch(coefs, p, taps)
        exact_i = sum(Fraction(coefs[8 * m + p] * taps[m][0], 128) for m in range(4))
        exact_q = sum(Fraction(coefs[8 * m + p] * taps[m][1], 128) for m in range(4))
        want = (wm.sat16(round(exact_i)), wm.sat16(round(exact_q)))
        bad += got != want
    check("fir_branch against exact sum", bad == 0, f"{bad} mismatches")


def test_dft8():
    print("-- DFT8")
    generator = numpy.random.default_rng(3)
    worst = 0.0
    for _ in range(2000):
        v = generator.integers(-8000, 8000, size=(8, 2))
        points = [(int(a), int(b)) for a, b in v]
        got = numpy.array([complex(*z) for z in wm.dft8(points)])
        want = numpy.fft.fft(numpy.array([complex(*z) for z in points])) / 8
        worst = max(worst, numpy.max(numpy.abs(got - want)))
    check("dft8 within 2 LSB of a direct DFT / 8", worst < 2.0, f"worst {worst:.3f}")
    check("dft8 twiddle C1 is W8^1 in Q11", wm.DFT8_TWIDDLES[1] == (round(2048 * math.cos(math.pi / 4)),
                                                                  -round(2048 * math.sin(math.pi / 4))))


def test_fft():
    print("-- FFT64")
    twiddles_ok = all(-2048 <= a <= 2047 and -2048 <= b <= 2047 for a, b in wm.TWIDDLES[1:46])
    check("twiddles used fit 12 bits", twiddles_ok)
    check("twiddle e=16 is -j", wm.TWIDDLES[16] == (0, -2048))
    generator = numpy.random.default_rng(4)
    worst = 0.0
    for _ in range(300):
        data = generator.integers(-3000, 3000, size=(64, 2))
        points = [(int(a), int(b)) for a, b in data]
        got = numpy.array([complex(*z) for z in wm.fft64(points)])
        want = numpy.fft.fft(numpy.array([complex(*z) for z in points])) / 64
        worst = max(worst, numpy.max(numpy.abs(got - want)))
    check("fft64 within 2 LSB of numpy.fft.fft / 64", worst < 2.0, f"worst {worst:.3f}")
    tone = [(int(round(8000 * math.cos(2 * math.pi * 5 * t / 64))),
             int(round(8000 * math.sin(2 * math.pi * 5 * t / 64)))) for t in range(64)]
    bins = wm.fft64(tone)
    check("fft64 puts a bin-5 tone at bin 5", max(range(64), key=lambda f: wm.power(bins[f])) == 5)
    positions = wm.fft64_stages(tone)[2]
    check("stage 3 position 1 holds bin 16", positions[1] == bins[16])
    full = [(32767, 32767)] * 64
    check("fft64 of full scale DC saturates to 32767", wm.fft64(full)[0] == (32767, 32767),
          wm.fft64(full)[0])


def test_power():
    print("-- power")
    check("power of full negative scale", wm.power((-32768, -32768)) == 32768)
    check("power truncates", wm.power((256, 255)) == (256 * 256 + 255 * 255) >> 16)
    check("power of zero", wm.power((0, 0)) == 0)


def test_peaks():
    print("-- peak detection")
    powers = [0] * 64
    powers[63] = 50
    powers[0] = 40
    powers[10] = 30
    powers[11] = 30
    powers[20] = 30
    powers[40] = 5
    entries = wm.detect_peaks(powers, 4, 4)
    fields = [wm.entry_fields(e) for e in entries]
    check("circular maximum at bin 63", fields[0] == (1, 0, 63, 50), fields)
    check("plateau gives its leftmost bin, ties by lower bin",
          [f[2] for f in fields[1:]] == [10, 20, 40], fields)
    entries = wm.detect_peaks(powers, 30, 4)
    check("threshold is strict", [wm.entry_fields(e)[2] for e in entries] == [63, 0, 0, 0]
          and entries[1:] == [0, 0, 0], entries)
    entries = wm.detect_peaks(powers, 0, 3)
    check("depth 3 keeps three", len(entries) == 3 and [wm.entry_fields(e)[2] for e in entries] == [63, 10, 20])
    flat = wm.detect_peaks([7] * 64, 0, 4)
    check("flat spectrum has no peak", flat == [0, 0, 0, 0])


def test_review_r1():
    print("-- R1 adjacency by distance from the edge")
    adjacency = adjacency_with([(2, 31, True, 0, 0.001), (2, 1, False, 0, 0.5),
                                (2, 4, True, 0, 0.2), (2, 28, False, 0, 0.002)])
    table = table_with({2: [(1, 1000), (28, 1000), (33, 400), (60, 50)],
                        3: [(1, 450), (28, 150), (33, 1000), (60, 2000)]})
    words, _ = wm.assign_frame(table, adjacency, 0, CHECK_DEPTH)
    want = sorted([(2, 1, 0), (2, 28, 0), (2, 60, 0), (3, 1, 0), (3, 33, 0), (3, 60, 0)])
    check("real targets kept and leaks dropped", survivors(words) == want, survivors(words))


def test_review_r2():
    print("-- R2 chain of three beams")
    adjacency = adjacency_with([(e, 2, False, 0, 0.5) for e in range(8)]
                               + [(e, 2, True, 0, 0.5) for e in range(8)])
    table = table_with({2: [(34, 2000), (30, 10000)], 3: [(34, 5000), (30, 5000)],
                        4: [(34, 10000), (30, 2000)]})
    words, decided = wm.assign_frame(table, adjacency, 0, CHECK_DEPTH)
    want = sorted([(2, 34, 0), (4, 34, 0), (2, 30, 0), (4, 30, 0)])
    check("both real targets survive in each half", survivors(words) == want, survivors(words))
    order = [(decode(w)["beam"], decode(w)["bin"]) for w in words]
    check("decision order is rising then falling", order == [(2, 30), (4, 30), (4, 34), (2, 34)], order)
    check("dropped entries written back with valid cleared",
          wm.entry_fields(decided[3 * 4 + 0]) == (0, 0, 34, 5000))


def test_review_r4():
    print("-- R4 last word")
    adjacency = adjacency_with([(0, 8, False, 0, 0.5)])
    table = table_with({0: [(40, 300)], 3: [(12, 900)], 1: [(40, 2000)]})
    words, _ = wm.assign_frame(table, adjacency, 5, CHECK_DEPTH)
    lasts = [decode(w)["last"] for w in words]
    check("dropped final candidate still ends the frame", lasts == [0, 1], words)
    check("last word belongs to the last survivor", decode(words[-1])["beam"] == 1
          and decode(words[-1])["bin"] == 40 and decode(words[-1])["frame"] == 5)
    words, _ = wm.assign_frame([0] * 32, adjacency, 37, CHECK_DEPTH)
    check("empty frame sends the end-of-frame word", words == [(1 << 31) | (5 << 25)], words)
    table = table_with({1: [(8, 300)], 0: [(8, 2000)]})
    adjacency = adjacency_with([(0, 24, True, 0, 0.5)])
    words, _ = wm.assign_frame(table, adjacency, 2, CHECK_DEPTH)
    check("frame whose only other candidate is dropped", [decode(w)["beam"] for w in words] == [0]
          and decode(words[0])["last"] == 1)
    table = table_with({1: [(8, 300)], 0: [(8, 2000)]})
    table[0] = wm.make_entry(0, 0, 8, 2000)
    words, _ = wm.assign_frame(table, adjacency, 2, CHECK_DEPTH)
    check("invalid entries are no candidates and no sources", survivors(words) == [(1, 8, 0)])


def test_review_r8():
    print("-- R8 moved entry is no source")
    adjacency = adjacency_with([(1, 2, True, 1, 0.8), (2, 2, True, 0, 0.8)])
    table = table_with({2: [(30, 4000)], 3: [(30, 3000)]})
    words, decided = wm.assign_frame(table, adjacency, 0, CHECK_DEPTH)
    check("beam 2 reassigned to beam 1 and beam 3 kept",
          survivors(words) == [(1, 30, 1), (3, 30, 0)], survivors(words))
    check("moved entry written back", wm.entry_fields(decided[2 * 4]) == (1, 1, 30, 4000))
    adjacency = adjacency_with([(1, 2, True, 0, 0.8), (2, 2, True, 0, 0.8)])
    words, _ = wm.assign_frame(table, adjacency, 0, CHECK_DEPTH)
    check("without owner beam 3 is dropped", survivors(words) == [(2, 30, 0)], survivors(words))


def test_bin_zero_and_equality():
    print("-- bin 0 and equal products")
    adjacency = adjacency_with([(e, j, h, 0, 0.999) for e in range(8) for j in range(32) for h in (True, False)])
    table = table_with({0: [(0, 10)], 1: [(0, 5000), (40, 16384)], 2: [(40, 32767)]})
    words, _ = wm.assign_frame(table, adjacency, 0, CHECK_DEPTH)
    check("bin 0 is never tested", (0, 0, 0) in survivors(words))
    adjacency = adjacency_with([(1, 8, False, 0, 0.5)])
    table = table_with({1: [(40, 16384)], 2: [(40, 32768)]})
    words, _ = wm.assign_frame(table, adjacency, 0, CHECK_DEPTH)
    check("equal product drops", survivors(words) == [(2, 40, 0)], survivors(words))
    table = table_with({1: [(40, 16385)], 2: [(40, 32768)]})
    words, _ = wm.assign_frame(table, adjacency, 0, CHECK_DEPTH)
    check("product one below keeps", survivors(words) == [(1, 40, 0), (2, 40, 0)], survivors(words))


def test_capacity():
    print("-- target path capacity")
    frame = [wm.target_word(0, 0, 0, 1, 3, 9)] * 299 + [wm.target_word(1, 0, 0, 1, 4, 9)]
    accepted, held, dropped = wm.push_words(frame, 0, True)
    check("255 plain words and the last word fit", held == 256 and dropped == 44
          and accepted[-1] >> 31 == 1, (held, dropped))
    accepted, held, dropped = wm.push_words([wm.target_word(1, 0, 1, 0, 0, 0)], 256, True)
    check("a last word is dropped when 256 are held", (held, dropped) == (256, 1))
    accepted, held, dropped = wm.push_words(frame, 0, False)
    check("an unstalled stream drops nothing", dropped == 0 and len(accepted) == 300)


def tone_samples(count, beam, k, amplitude=200, strobes=(0,), offset=0):
    f = beam / 8 + (k if k < 32 else k - 64) / 512
    return [(1 if n in strobes else 0,
             int(round(amplitude * math.cos(2 * math.pi * f * (n + offset)))),
             int(round(amplitude * math.sin(2 * math.pi * f * (n + offset))))) for n in range(count)]


def prototype():
    return gen_cases.coefficient_registers(gen_cases.prototype_taps())


def test_channelizer():
    print("-- channelizer and strobes")
    coefs = prototype()
    hits = []
    for beam, k in ((0, 5), (3, 20), (5, 45), (7, 60), (2, 0), (6, 31), (6, 33)):
        frames = wm.channelize_stream(tone_samples(1024, beam, k, amplitude=100), coefs)
        spectrum = [[wm.power(z) for z in wm.fft64(frames[1][b])] for b in range(8)]
        best = max(((b, f) for b in range(8) for f in range(64)), key=lambda bf: spectrum[bf[0]][bf[1]])
        hits.append(best == (beam, k))
    check("a tone at beam/8 + k/512 lands in beam b bin k", all(hits), hits)

    samples = tone_samples(1100, 3, 20)
    stats = {}
    frames = wm.channelize_stream(samples, coefs, stats)
    check("two frames complete from 1100 samples", len(frames) == 2 and stats["early_strobes"] == 0)
    check("frame end cycles", stats["frame_end_cycles"] == [511, 1023], stats["frame_end_cycles"])

    noise = [(0, 300, -300)] * 37
    shifted = wm.channelize_stream(noise + samples, coefs)
    check("samples before the first strobe are ignored", shifted == frames)

    restarted = samples[:700] + [(1,) + samples[0][1:]] + samples[1:600]
    stats = {}
    frames_restarted = wm.channelize_stream(restarted, coefs, stats)
    check("early strobe discards the partial frame", len(frames_restarted) == 2
          and stats["early_strobes"] == 1 and frames_restarted[1] == frames[0])

    boundary = samples[:512] + [(1,) + samples[512][1:]] + samples[513:1024]
    frames_boundary = wm.channelize_stream(boundary, coefs, stats)
    check("strobe on a frame boundary is not early", stats["early_strobes"] == 0 and len(frames_boundary) == 2)
    check("history reads zero after a strobe", frames_boundary[1] != frames[1]
          and frames_boundary[1] == wm.channelize_stream([(1,) + s[1:] for s in samples[512:513]]
                                                         + samples[513:1024], coefs)[0])


def test_run():
    print("-- whole block")
    coefs = prototype()
    adjacency = [0] * 256
    config = wm.Config(coefs, 20, adjacency)
    samples = tone_samples(512 * 3, 4, 10, amplitude=300)
    result = wm.run(config, samples, CHECK_DEPTH)
    fields = [decode(w) for w in result.words]
    check("three frames, one target each", result.frames == 3 and len(fields) == 3
          and all(f["beam"] == 4 and f["bin"] == 10 and f["last"] for f in fields), fields)
    check("frame numbers count up", [f["frame"] for f in fields] == [0, 1, 2])
    change = wm.Change(frame=2, threshold=0xFFFF)
    result = wm.run(config, samples, CHECK_DEPTH, changes=[change])
    fields = [decode(w) for w in result.words]
    check("threshold change from frame 2 empties it", fields[2]["power"] == 0 and fields[2]["last"] == 1
          and fields[1]["power"] > 0, fields)
    result = wm.run(config, samples, CHECK_DEPTH, stalled=True)
    check("stalled stream of three words drops nothing", result.dropped == 0 and len(result.words) == 3)


def test_derived_gains():
    print("-- derived adjacency map")
    config = wm.Config(prototype(), gen_cases.THRESHOLD, gen_cases.ADJACENCY)
    for source, k in ((3, 24), (3, 28), (3, 31), (5, 33), (5, 36), (5, 40), (0, 30), (7, 34)):
        samples = tone_samples(gen_cases.LEAD_IN + 512, source, k, amplitude=160,
                               strobes=(gen_cases.LEAD_IN,))
        result = wm.run(config, samples, CHECK_DEPTH, keep_detail=True)
        neighbour = (source + 1) % 8 if k < 32 else (source - 1) % 8
        detected = [wm.entry_fields(e) for e in result.tables[0][0][neighbour * 4:neighbour * 4 + 4]]
        leak_seen = any(f[0] and f[2] == k for f in detected)
        kept = survivors(result.words)
        check(f"leak of beam {source} bin {k} seen in beam {neighbour} and dropped",
              leak_seen and kept == [(source, k, 0)], (detected, kept))
    far = [gen_cases.adjacency_half(gen_cases.TAPS, j) for j in (28, 29, 30, 31)]
    check("gains fall to zero far from the edge", all(g < 4 for g in far), far)
    check("gain saturates at the edge", gen_cases.ADJACENCY[0] >> 16 == 0x7FFF)


def test_lost_peaks():
    print("-- lost peaks")
    alternating = [40 if f % 2 == 0 else 3 for f in range(64)]
    check("every even bin is a peak", len(wm.find_peaks(alternating, 4)) == 32)
    check("32 peaks lose 29 at depth 3", wm.lost_peaks(alternating, 4, 3) == 29)
    check("32 peaks lose 26 at depth 6", wm.lost_peaks(alternating, 4, 6) == 26)
    check("odd bins above the threshold are no peaks", wm.lost_peaks(alternating, 2, 3) == 29)

    powers = [0] * 64
    for f in (5, 20, 37):
        powers[f] = 30
    check("three peaks lose nothing", wm.lost_peaks(powers, 2, 3) == 0)
    check("no peak loses nothing", wm.lost_peaks([0] * 64, 0, 3) == 0)
    powers[50] = 30
    check("four equal peaks lose one", wm.lost_peaks(powers, 2, 3) == 1)
    entries = wm.detect_peaks(powers, 2, 3)
    check("equal powers keep the lower bins", [wm.entry_fields(e)[2] for e in entries] == [5, 20, 37])
    check("a threshold equal to the power removes the peak", wm.lost_peaks(powers, 30, 3) == 0)

    powers = [0] * 64
    powers[63] = 20
    powers[0] = 20
    powers[1] = 25
    powers[30] = 9
    powers[31] = 9
    powers[32] = 9
    powers[45] = 12
    found = [f for _, f in wm.find_peaks(powers, 2)]
    check("wrap and plateau each give one peak", sorted(found) == [1, 30, 45, 63], found)
    check("four peaks with a wrap lose one", wm.lost_peaks(powers, 2, 3) == 1)

    check("PEAK_LOST adds", wm.add_lost(100, 29) == 129)
    check("PEAK_LOST saturates", wm.add_lost(0xFFF0, 29) == 0xFFFF and wm.add_lost(0xFFFF, 1) == 0xFFFF)
    check("PEAK_LOST reaches its limit exactly", wm.add_lost(0xFFFE, 1) == 0xFFFF)


def test_lost_run():
    print("-- lost peaks over frames")
    coefs = prototype()
    config = wm.Config(coefs, 2, [0] * 256)
    tones = [(3, k, 60) for k in (4, 10, 16, 44, 50)] + [(6, k, 60) for k in (8, 40)]
    samples = [(0, 0, 0)] * 21
    for n in range(3 * 512):
        i = sum(60 * math.cos(2 * math.pi * (b / 8 + gen_cases.bin_offset(k) / 512) * n) for b, k, _ in tones)
        q = sum(60 * math.sin(2 * math.pi * (b / 8 + gen_cases.bin_offset(k) / 512) * n) for b, k, _ in tones)
        samples.append((1 if n == 0 else 0, int(round(i)), int(round(q))))
    result = wm.run(config, samples)
    check("five tones in beam 3 lose two a frame", all(frame == [0, 0, 0, 2, 0, 0, 0, 0] for frame in result.lost),
          result.lost)
    check("PEAK_LOST sums the frames", result.peak_lost == 6, result.peak_lost)
    change = wm.Change(frame=1, threshold=0xFFFF)
    result = wm.run(config, samples, changes=[change])
    check("a threshold above every peak stops the count", [sum(f) for f in result.lost] == [2, 0, 0], result.lost)
    result = wm.run(config, samples, depth=6)
    check("depth 6 keeps five peaks", result.peak_lost == 0)


def main():
    for test in (test_rounding, test_fir, test_dft8, test_fft, test_power, test_peaks, test_review_r1,
                 test_review_r2, test_review_r4, test_review_r8, test_bin_zero_and_equality, test_capacity,
                 test_channelizer, test_run, test_derived_gains, test_lost_peaks, test_lost_run):
        test()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
