#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import penpont_model as model


class Tally:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ": " + detail if detail else ""))


def multiplier_count(n):
    return sum(1 for p in range(8) if n >> (2 * p) >= 8)


def fft_scale(n):
    # stage 2 halves, each multiplier shifts its input right and gains 8
    return 0.5 * 2.0 ** -14 * 8 * (2.0 ** -6 * 8) ** (multiplier_count(n) - 1)


def last_stages_gain(n):
    return 2 if (n.bit_length() - 1) % 2 else 4


def rounding_bound(n):
    # worst-case rounding at every multiplier input and output, grown by the stages after it
    error = 0.0
    for _ in range(multiplier_count(n)):
        error = (0.5 + error * 4 / 64) * 8192 * math.sqrt(2) / 1024 + 0.5
    return error * last_stages_gain(n) * math.sqrt(2)


def rounding_rms(n):
    # uniform rounding noise of the last multiplier, with a sixteenth added for each earlier one
    return math.sqrt(2 * (64 + 1) / 12 * last_stages_gain(n) * 16 / 15)


def reference_dft(x, n):
    roots = [cmath.exp(-2j * math.pi * i / n) for i in range(n)]
    scale = fft_scale(n)
    return [scale * sum(x[j] * roots[j * k % n] for j in range(n)) for k in range(n)]


def tone(n, frequency, amplitude, count, phase=0.0):
    samples = []
    for j in range(count):
        angle = 2 * math.pi * frequency * j / n + phase
        samples.append((int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle)))))
    return samples


def run_fft(windowed, n, table0, table1, extremes=None):
    re = [v[0] for v in windowed]
    im = [v[1] for v in windowed]
    return model.fft_frame_with_tables(re, im, n, table0, table1, extremes)


# twiddle words

def check_twiddle_tables(tally, n, table0, table1):
    wrong = []
    for name, table, m in (("table 0", table0, n), ("table 1", table1, n // 4)):
        for e, word in enumerate(table):
            cosine = int(math.floor(8192 * math.cos(2 * math.pi * e / m) + 0.5))
            sine = int(math.floor(8192 * math.sin(2 * math.pi * e / m) + 0.5))
            expected = ((min(cosine, 8191) & 0x3FFF) << 14) | (min(sine, 8191) & 0x3FFF)
            if word != expected:
                wrong.append("%s word %d" % (name, e))
    tally.check("N=%d twiddle tables" % n, not wrong, ", ".join(wrong[:4]) or "%d words each" % (n // 4))


# fft against a floating-point dft

def check_fft_accuracy(tally, n, table0, table1):
    rng = random.Random(n)
    hann = [int(round(65535 * (0.5 - 0.5 * math.cos(2 * math.pi * j / n)))) for j in range(n)]
    frames = {
        "random full scale": [(rng.randint(-2 ** 30, 2 ** 30 - 1), rng.randint(-2 ** 30, 2 ** 30 - 1))
                              for _ in range(n)],
        "random samples, hann": model.window(
            [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(n)], hann),
        "tone 37.3, hann": model.window(tone(n, 37.3, 32767, n), hann),
        "small values": [(rng.randint(-2 ** 18, 2 ** 18), rng.randint(-2 ** 18, 2 ** 18)) for _ in range(n)],
    }
    bits = n.bit_length() - 1
    for name, windowed in frames.items():
        re, im = run_fft(windowed, n, table0, table1)
        reference = reference_dft([complex(*v) for v in windowed], n)
        errors = [abs(complex(re[t], im[t]) - reference[model.bitrev(t, bits)]) for t in range(n)]
        peak = max(abs(v) for v in reference)
        worst = max(errors)
        rms = math.sqrt(sum(e * e for e in errors) / n)
        reference_rms = math.sqrt(sum(abs(v) ** 2 for v in reference) / n)
        # every multiplier can lose up to 2^-12 of a bin through its 14-bit factors, the gain 8191/8192 included
        worst_bound = rounding_bound(n) + multiplier_count(n) * 2.0 ** -12 * peak
        rms_bound = 1.5 * rounding_rms(n) + multiplier_count(n) * 2.0 ** -13 * reference_rms
        tally.check("N=%d fft against dft, %s" % (n, name), worst <= worst_bound and rms <= rms_bound,
                    "worst error %.1f LSB (bound %.1f), rms error %.2f LSB (bound %.2f), largest bin %.0f"
                    % (worst, worst_bound, rms, rms_bound, peak))


# stage widths under full-scale inputs

def check_fft_widths(tally, n, table0, table1):
    rectangular = [65535] * n
    bits = n.bit_length() - 1
    extremes = model.Extremes()
    re, im = run_fft(model.window(tone(n, 2, 32767, n), rectangular), n, table0, table1, extremes)
    levels = [model.level(model.power(re[t], im[t])) for t in range(n)]
    peak = model.bitrev(levels.index(max(levels)), bits)
    overflows = extremes.overflows()
    stage1 = max(-extremes.steps["stage 1"][1], extremes.steps["stage 1"][2])
    stage2 = max(-extremes.steps["stage 2"][1], extremes.steps["stage 2"][2])
    tally.check("N=%d full-scale tone at bin 2 fits every stage width" % n, not overflows and peak == 2,
                "peak bin %d, |stage 1| <= %d, |stage 2| <= %d, overflows %s"
                % (peak, stage1, stage2, overflows or "none"))
    corner = model.Extremes()
    run_fft(model.window([(-32768, -32768)] * n, rectangular), n, table0, table1, corner)
    overflows = corner.overflows()
    tally.check("N=%d full-scale negative dc fits every stage width" % n, not overflows,
                "overflows %s" % (overflows or "none"))


# level

def check_level(tally, n):
    rng = random.Random(n + 1)
    powers = [1, 2, 3, 63, 64, 65, 127, 128, (1 << 47) - 1]
    for e in range(47):
        for mantissa in range(64):
            edge = ((64 + mantissa) << e) >> 6
            powers += [edge, edge + 1, max(edge - 1, 1)]
    powers += [rng.randint(1, (1 << 47) - 1) for _ in range(20000)]
    errors = [model.level(p) - 640 * math.log10(p) for p in powers if p < 1 << 47]
    # the 6-bit mantissa is truncated, so the level reads up to 256 log2(65/64) steps low before scaling
    gain = 3083 / 4096
    low = -(256 * math.log2(65 / 64) + 0.5) * gain - 0.5
    high = 0.5 * gain + (gain - 640 * math.log10(2) / 256) * (256 * 46 + 253) + 0.5
    tally.check("N=%d level against 640 log10(P)" % n,
                model.level(0) == 0 and low <= min(errors) and max(errors) <= high,
                "measured %.2f to %.2f units, bound %.2f to %.2f" % (min(errors), max(errors), low, high))


# phase

def check_cordic(tally, n):
    rng = random.Random(n + 2)
    points = [(8388607, 0), (-8388608, 0), (0, 8388607), (0, -8388608), (-8388608, -8388608),
              (8388607, 8388607), (-8388608, 8388607), (2048, -1)]
    while len(points) < 20000:
        radius = 2.0 ** rng.uniform(11, 23)
        angle = rng.uniform(-math.pi, math.pi)
        i = int(round(radius * math.cos(angle)))
        q = int(round(radius * math.sin(angle)))
        if math.hypot(i, q) >= 2048:
            points.append((max(min(i, 8388607), -8388608), max(min(q, 8388607), -8388608)))
    worst = 0.0
    for i, q in points:
        phase = model.cordic_phase(i, q)
        expected = math.atan2(q, i) * 4096 / (2 * math.pi)
        worst = max(worst, abs((phase - expected + 2048) % 4096 - 2048))
    tally.check("N=%d cordic against atan2, magnitude 2^11 and above" % n, worst <= 2,
                "worst error %.2f units of 2 pi / 4096" % worst)


# record layout

def random_fields(rng):
    return {
        "timestamp": rng.getrandbits(48), "acq_valid": rng.getrandbits(1), "acq_offset": rng.getrandbits(9),
        "acq_count": rng.getrandbits(2), "dig_valid": rng.getrandbits(1), "dig_offset": rng.getrandbits(9),
        "dig_count": rng.getrandbits(2), "flags": rng.getrandbits(5), "acq_late": rng.getrandbits(1),
        "dig_late": rng.getrandbits(1), "cfg_new": rng.getrandbits(1), "rec_lost": rng.getrandbits(1),
        "triples": [(rng.randint(-256, 255), rng.getrandbits(14), rng.getrandbits(12)) for _ in range(5)],
    }


def check_record(tally, n):
    rng = random.Random(n + 3)
    mismatches = 0
    for _ in range(500):
        fields = random_fields(rng)
        record = model.pack_record(fields)
        if model.unpack_record(record) != fields or record >> 256:
            mismatches += 1
    placed = model.pack_record(dict(random_fields(rng), timestamp=0, acq_valid=0, acq_offset=0, acq_count=0,
                                    dig_valid=0, dig_offset=0, dig_count=0, flags=0, acq_late=0, dig_late=1,
                                    cfg_new=0, rec_lost=0, triples=[(0, 0, 0)] * 4 + [(-1, 0, 4095)]))
    layout = placed == (1 << 78) | (0x1FF << 221) | (0xFFF << 244)
    tally.check("N=%d record pack and unpack" % n, mismatches == 0 and layout,
                "%d of 500 round trips wrong, bit positions %s" % (mismatches, "right" if layout else "wrong"))


# stream with events

def stream_case(n):
    hop = n // 2
    start = (1 << 48) - 3 * hop - 7
    rng = random.Random(n + 4)
    samples = [(i + rng.randint(-64, 64), q + rng.randint(-64, 64)) for i, q in tone(n, 5, 16384, 9 * hop)]
    windows = 512 // n
    words = n // 2
    table = [0xFFFFFFFF] * 256
    if windows > 1:
        table[words:2 * words] = [0x80008000] * words
    first = {"window": 0, "trig_en": 0b00111, "markers": [5, -3, 0, hop - 1], "thresholds": [0, 6000, 6000, 0, 0]}
    second = dict(first, window=1)
    configs = model.frame_configs([(3, first), (6, second)], 8)

    def at(offset):
        return (start + offset) % (1 << 48)

    acq_events = [
        (at(hop + 3), 0), (at(hop + 10), 0), (at(5), 3 * hop + 10), (at(hop + 20), 4 * hop + 5),
        (at(hop + 30), 5 * hop + 1), (at(-1), 5 * hop + 2), (at(5 * hop + 3 + (1 << 20) + 1), 5 * hop + 3),
        (at(6 * hop + 7), 5 * hop + 4), (at(8 * hop + 2), 6 * hop + 2), (at(9 * hop + 1), 8 * hop + 5),
        (at(7 * hop), 9 * hop + 50),
    ]
    dig_events = [
        (at(4 * hop + 9), 0), (at(1), 1), (at(2 * hop), 4 * hop + 1), (at(2 * hop + 4), 4 * hop + 2),
        (at(2 * hop + 5), 4 * hop + 3), (at(2 * hop + 6), 4 * hop + 4), (at(4 * hop + 5 + (1 << 20)), 4 * hop + 5),
        (at(9 * hop + 61 + (1 << 20)), 9 * hop + 60),
    ]
    acq_expected = {0: (hop + 3, 3, 0), 1: (3, 3, 1), 5: (hop + 7, 1, 0), 6: (7, 1, 0), 7: (hop + 2, 1, 0)}
    dig_expected = {1: (hop, 3, 0), 2: (0, 3, 0), 3: (hop + 9, 1, 0), 4: (9, 1, 0)}
    counters = {"acq": {"ahead": 1, "missed": 4, "late": 1}, "dig": {"ahead": 1, "missed": 2, "late": 0}}
    return start, samples, table, configs, acq_events, dig_events, acq_expected, dig_expected, counters


def check_stream(tally, n, table0, table1):
    hop = n // 2
    start, samples, table, configs, acq_events, dig_events, acq_expected, dig_expected, counters = stream_case(n)
    result = model.run_stream(samples, start, n, table, table0, table1, configs, acq_events, dig_events)
    problems = []
    if len(result["frames"]) != 8:
        problems.append("%d frames instead of 8" % len(result["frames"]))
    if result["counters"] != counters:
        problems.append("counters %s" % result["counters"])
    # half-scale coefficients of window 1 lower the tone by 6 dB, except at N = 512 where window 1 is window 0
    drop = 640 * math.log10(4) if 512 // n > 1 else 0.0
    tone_level = 640 * math.log10((2 ** 29 * n * fft_scale(n)) ** 2)
    for k, frame in enumerate(result["frames"]):
        fields = model.unpack_record(frame["record"])
        if fields != frame["fields"]:
            problems.append("frame %d record differs from its fields" % k)
        for link, expected in (("acq", acq_expected), ("dig", dig_expected)):
            offset, count, late = expected.get(k, (0, 0, 0))
            got = (fields[link + "_valid"], fields[link + "_offset"], fields[link + "_count"], fields[link + "_late"])
            if got != (1 if count else 0, offset, count, late):
                problems.append("frame %d %s fields %s" % (k, link, got))
        peak, marker0, marker1, marker2, marker3 = fields["triples"]
        expected_level = tone_level - (drop if k >= 6 else 0.0)
        if peak[0] != 5 or abs(peak[1] - expected_level) > 64:
            problems.append("frame %d peak %s" % (k, peak))
        if k >= 3 and marker0[1:] != peak[1:]:
            problems.append("frame %d marker 0 %s" % (k, marker0))
        if [marker0[0], marker1[0], marker2[0], marker3[0]] != ([5, -3, 0, hop - 1] if k >= 3 else [0, 0, 0, 0]):
            problems.append("frame %d marker frequencies" % k)
        if fields["flags"] != (0b011 if k >= 3 else 0) or fields["flags"] != frame["flags"]:
            problems.append("frame %d flags %d" % (k, fields["flags"]))
        if fields["cfg_new"] != (1 if k in (3, 6) else 0):
            problems.append("frame %d configuration bit" % k)
        if fields["timestamp"] != (start + k * hop) % (1 << 48):
            problems.append("frame %d timestamp" % k)
    tally.check("N=%d stream with events" % n, not problems,
                "; ".join(problems[:6]) or "8 records, counters %s" % result["counters"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", type=int, nargs="+", default=[128, 256, 512])
    parser.add_argument("--self-test-bad", action="store_true",
                        help="negate the sine of twiddle table 0 word 1 to show that the check fails")
    arguments = parser.parse_args()
    tally = Tally()
    for n in arguments.points:
        table0, table1 = model.twiddle_tables(n)
        if arguments.self_test_bad:
            cosine, sine = model.twiddle_unpack(table0[1])
            table0[1] = model.twiddle_word(cosine, -sine)
            print("bad input: twiddle table 0 word 1 has its sine negated")
        check_twiddle_tables(tally, n, table0, table1)
        check_fft_accuracy(tally, n, table0, table1)
        check_fft_widths(tally, n, table0, table1)
        check_level(tally, n)
        check_cordic(tally, n)
        check_record(tally, n)
        check_stream(tally, n, table0, table1)
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
