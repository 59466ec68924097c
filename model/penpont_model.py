import math

WINDOW_WIDTH = 31
MULTIPLIER_INPUT_WIDTH = 18
MULTIPLIER_OUTPUT_WIDTH = 22
FFT_OUTPUT_WIDTH = 24
TWIDDLE_ONE = 8192


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def log2_points(n):
    bits = n.bit_length() - 1
    if n not in (128, 256, 512):
        raise ValueError("FFT length must be 128, 256 or 512, not %r" % n)
    return bits


def bitrev(t, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (t & 1)
        t >>= 1
    return result


# twiddle factors

def twiddle(m, e):
    theta = 2.0 * math.pi * e / m
    cosine = math.floor(TWIDDLE_ONE * math.cos(theta) + 0.5)
    sine = math.floor(TWIDDLE_ONE * math.sin(theta) + 0.5)
    cosine = min(max(cosine, -TWIDDLE_ONE), TWIDDLE_ONE - 1)
    sine = min(max(sine, -TWIDDLE_ONE), TWIDDLE_ONE - 1)
    return cosine, sine


def twiddle_word(cosine, sine):
    return ((cosine & 0x3FFF) << 14) | (sine & 0x3FFF)


def twiddle_unpack(word):
    return signed(word >> 14, 14), signed(word, 14)


def twiddle_tables(n):
    log2_points(n)
    table0 = [twiddle_word(*twiddle(n, r)) for r in range(n // 4)]
    table1 = [twiddle_word(*twiddle(n // 4, e)) for e in range(n // 4)]
    return table0, table1


def quarter_wave(table0, n, e):
    quarter, r = divmod(e, n // 4)
    cosine, sine = twiddle_unpack(table0[r])
    if quarter == 0:
        return cosine, sine
    if quarter == 1:
        return -sine, cosine
    if quarter == 2:
        return -cosine, -sine
    raise ValueError("exponent %d outside three quarters of W_%d" % (e, n))


# window

def window_coefficients(table, number, n):
    coefficients = []
    for w in range(n // 2):
        word = table[(number * n // 2 + w) % 256]
        coefficients.append(word & 0xFFFF)
        coefficients.append((word >> 16) & 0xFFFF)
    return coefficients


def window(samples, coeffs):
    return [((i * c + 1) >> 1, (q * c + 1) >> 1) for (i, q), c in zip(samples, coeffs)]


# fft

class Extremes:

    def __init__(self):
        self.steps = {}

    def note(self, step, width, values):
        low = min(values)
        high = max(values)
        if step in self.steps:
            _, old_low, old_high = self.steps[step]
            low = min(low, old_low)
            high = max(high, old_high)
        self.steps[step] = (width, low, high)

    def overflows(self):
        return [(step, width, low, high)
                for step, (width, low, high) in self.steps.items()
                if low < -(1 << (width - 1)) or high >= 1 << (width - 1)]


def limit(re, im, width, step, extremes):
    # wrap as a register of this width would, after noting the true range
    if extremes is not None:
        extremes.note(step, width, re + im)
    re[:] = [signed(v, width) for v in re]
    im[:] = [signed(v, width) for v in im]


def butterfly_first(re, im, m):
    for base in range(0, len(re), m):
        for j in range(base, base + m // 2):
            k = j + m // 2
            re[j], re[k] = re[j] + re[k], re[j] - re[k]
            im[j], im[k] = im[j] + im[k], im[j] - im[k]


def butterfly_second(re, im, m, halve):
    rounding = 1 if halve else 0
    shift = 1 if halve else 0
    for base in range(0, len(re), m):
        for h in (0, m // 2):
            for j in range(base + h, base + h + m // 4):
                k = j + m // 4
                b_re, b_im = re[k], im[k]
                if h:
                    b_re, b_im = b_im, -b_re
                re[j], re[k] = (re[j] + b_re + rounding) >> shift, (re[j] - b_re + rounding) >> shift
                im[j], im[k] = (im[j] + b_im + rounding) >> shift, (im[j] - b_im + rounding) >> shift


def multiplier_input(re, im, shift):
    half = 1 << (shift - 1)
    re[:] = [(v + half) >> shift for v in re]
    im[:] = [(v + half) >> shift for v in im]


def twiddle_exponent(t, m):
    quarter, n = divmod(t % m, m // 4)
    return n * (0, 2, 1, 3)[quarter]


def rotate(re, im, m, factor):
    for t in range(len(re)):
        cosine, sine = factor(twiddle_exponent(t, m))
        a, b = re[t], im[t]
        re[t] = (a * cosine + b * sine + 512) >> 10
        im[t] = (b * cosine - a * sine + 512) >> 10


def twiddle_source(multiplier, m, n, table0, table1):
    if multiplier == 1:
        return lambda e: quarter_wave(table0, n, e)
    if multiplier == 2:
        return lambda e: twiddle_unpack(table1[e])
    return lambda e: twiddle(m, e)


def fft_frame_with_tables(re, im, n, table0, table1, extremes=None):
    bits = log2_points(n)
    re = list(re)
    im = list(im)
    limit(re, im, WINDOW_WIDTH, "window output", extremes)
    width = WINDOW_WIDTH
    stage = 0
    multiplier = 0
    m = n
    while m >= 4:
        stage += 1
        butterfly_first(re, im, m)
        width += 1
        limit(re, im, width, "stage %d" % stage, extremes)
        stage += 1
        butterfly_second(re, im, m, halve=stage == 2)
        if stage != 2:
            width += 1
        limit(re, im, width, "stage %d" % stage, extremes)
        if m >= 8:
            multiplier += 1
            multiplier_input(re, im, width - MULTIPLIER_INPUT_WIDTH)
            limit(re, im, MULTIPLIER_INPUT_WIDTH, "multiplier %d input" % multiplier, extremes)
            rotate(re, im, m, twiddle_source(multiplier, m, n, table0, table1))
            width = MULTIPLIER_OUTPUT_WIDTH
            limit(re, im, width, "multiplier %d output" % multiplier, extremes)
        m //= 4
    if bits % 2:
        stage += 1
        butterfly_first(re, im, 2)
        width += 1
        limit(re, im, width, "stage %d" % stage, extremes)
    limit(re, im, FFT_OUTPUT_WIDTH, "output", extremes)
    return re, im


def fft_frame(re, im, n, extremes=None):
    table0, table1 = twiddle_tables(n)
    return fft_frame_with_tables(re, im, n, table0, table1, extremes)


# power and level

LEVEL_TABLE = [
    0, 6, 11, 17, 22, 28, 33, 38, 44, 49, 54, 59, 63, 68, 73, 78,
    82, 87, 92, 96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146,
    150, 154, 157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203,
    207, 210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253,
]


def power(i, q):
    return i * i + q * q


def level(p):
    if p == 0:
        return 0
    e = p.bit_length() - 1
    if e >= 6:
        mantissa = (p >> (e - 6)) & 63
    else:
        mantissa = (p << (6 - e)) & 63
    log = 256 * e + LEVEL_TABLE[mantissa]
    return (log * 3083 + 2048) >> 12


# phase

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def cordic_phase(i, q):
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x = signed(x, 27)
        y = signed(y, 27)
        z &= 0xFFFF
    return ((z + 8) & 0xFFFF) >> 4


# trace

def signed_bin(k, n):
    return k if k < n // 2 else k - n


def trace_point(bins_re, bins_im, n, k, frequency):
    t = bitrev(k, log2_points(n))
    i, q = bins_re[t], bins_im[t]
    return frequency, level(power(i, q)), cordic_phase(i, q)


def find_peak(bins_re, bins_im, n):
    bits = log2_points(n)
    peak = 0
    best = level(power(bins_re[0], bins_im[0]))
    for t in range(1, n):
        candidate = level(power(bins_re[t], bins_im[t]))
        if candidate > best:
            peak = bitrev(t, bits)
            best = candidate
    return peak


def trace_frame(bins_re, bins_im, n, cfg):
    # bins in output order, position t holding bin bitrev(t)
    peak = find_peak(bins_re, bins_im, n)
    triples = [trace_point(bins_re, bins_im, n, peak, signed_bin(peak, n))]
    for frequency in cfg["markers"]:
        triples.append(trace_point(bins_re, bins_im, n, frequency % n, frequency))
    flags = 0
    for point, (_, point_level, _) in enumerate(triples):
        if (cfg["trig_en"] >> point) & 1 and point_level >= cfg["thresholds"][point]:
            flags |= 1 << point
    return {"triples": triples, "flags": flags, "peak": peak}


RESET_CONFIG = {"window": 0, "trig_en": 0, "markers": [0, 0, 0, 0], "thresholds": [0, 0, 0, 0, 0]}


# record

RECORD_FIELDS = [
    ("timestamp", 0, 48),
    ("acq_valid", 48, 1),
    ("acq_offset", 49, 9),
    ("acq_count", 58, 2),
    ("dig_valid", 60, 1),
    ("dig_offset", 61, 9),
    ("dig_count", 70, 2),
    ("flags", 72, 5),
    ("acq_late", 77, 1),
    ("dig_late", 78, 1),
    ("cfg_new", 79, 1),
    ("rec_lost", 80, 1),
]

TRIPLE_BASE = 81
TRIPLE_WIDTH = 35


def pack_record(fields):
    record = 0
    for name, position, width in RECORD_FIELDS:
        record |= (fields[name] & ((1 << width) - 1)) << position
    for point, (frequency, point_level, phase) in enumerate(fields["triples"]):
        triple = (frequency & 0x1FF) | ((point_level & 0x3FFF) << 9) | ((phase & 0xFFF) << 23)
        record |= triple << (TRIPLE_BASE + TRIPLE_WIDTH * point)
    return record


def unpack_record(record):
    fields = {}
    for name, position, width in RECORD_FIELDS:
        fields[name] = (record >> position) & ((1 << width) - 1)
    triples = []
    for point in range(5):
        triple = record >> (TRIPLE_BASE + TRIPLE_WIDTH * point)
        triples.append((signed(triple, 9), (triple >> 9) & 0x3FFF, (triple >> 23) & 0xFFF))
    fields["triples"] = triples
    return fields


# configuration per frame

def frame_configs(snapshots, frames):
    configs = []
    current = dict(RESET_CONFIG, new=False)
    pending = sorted(snapshots, key=lambda snapshot: snapshot[0])
    for k in range(frames):
        current = dict(current, new=False)
        while pending and pending[0][0] <= k:
            current = dict(pending.pop(0)[1], new=True)
        configs.append(current)
    return configs


# event alignment

COUNTER_MASK = 0xFFFF
AHEAD_LIMIT = 1 << 20


def place(fields, frame, offset, late):
    entry = fields.setdefault(frame, {"valid": 0, "offset": 0, "count": 0, "late": 0})
    if not entry["valid"]:
        entry["offset"] = offset
    entry["valid"] = 1
    entry["count"] = min(entry["count"] + 1, 3)
    entry["late"] |= late


def align_link(events, start, n, taken):
    # an event with arrival c is handled once c samples have been taken, and the channel is off after the last one
    hop = n // 2
    fields = {}
    counters = {"ahead": 0, "missed": 0, "late": 0}
    free = 0
    for timestamp, arrival in events:
        now = max(arrival, free)
        distance = signed(timestamp - start, 48)
        later = distance // hop
        opens = later * hop + 1
        if distance < 0:
            outcome = "missed"
        elif signed(timestamp - start - now, 48) > AHEAD_LIMIT:
            outcome = "ahead"
        elif now > taken:
            outcome = "missed"
        elif opens > taken:
            now = taken + 1
            outcome = "missed"
        else:
            now = max(now, opens)
            earlier_open = later >= 1 and now <= (later + 3) * hop
            later_open = now <= (later + 4) * hop
            if earlier_open:
                place(fields, later - 1, distance - (later - 1) * hop, 0)
                place(fields, later, distance - later * hop, 0)
                outcome = "placed"
            elif later_open:
                late = 1 if later >= 1 else 0
                place(fields, later, distance - later * hop, late)
                outcome = "late" if late else "placed"
            else:
                outcome = "missed"
        if outcome != "placed":
            counters[outcome] = (counters[outcome] + 1) & COUNTER_MASK
        free = now
    return fields, counters


# stream

def run_stream(samples, start, n, window_table, table0, table1, configs, acq_events, dig_events):
    hop = n // 2
    taken = len(samples)
    frames = max(0, (taken - n) // hop + 1)
    acq_fields, acq_counters = align_link(acq_events, start, n, taken)
    dig_fields, dig_counters = align_link(dig_events, start, n, taken)
    empty = {"valid": 0, "offset": 0, "count": 0, "late": 0}
    results = []
    for k in range(frames):
        cfg = configs[k]
        coefficients = window_coefficients(window_table, cfg["window"], n)
        windowed = window(samples[k * hop:k * hop + n], coefficients)
        bins_re, bins_im = fft_frame_with_tables([v[0] for v in windowed], [v[1] for v in windowed],
                                                 n, table0, table1)
        trace = trace_frame(bins_re, bins_im, n, cfg)
        acq = acq_fields.get(k, empty)
        dig = dig_fields.get(k, empty)
        fields = {
            "timestamp": (start + k * hop) & ((1 << 48) - 1),
            "acq_valid": acq["valid"],
            "acq_offset": acq["offset"],
            "acq_count": acq["count"],
            "dig_valid": dig["valid"],
            "dig_offset": dig["offset"],
            "dig_count": dig["count"],
            "flags": trace["flags"],
            "acq_late": acq["late"],
            "dig_late": dig["late"],
            "cfg_new": 1 if cfg.get("new") else 0,
            # the model has no clk_mem timing, so it never loses a record
            "rec_lost": 0,
            "triples": trace["triples"],
        }
        results.append({"record": pack_record(fields), "flags": trace["flags"], "peak": trace["peak"],
                        "fields": fields})
    return {"frames": results, "counters": {"acq": acq_counters, "dig": dig_counters}}
