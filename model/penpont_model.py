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
    coeffs = []
    for w in range(n // 2):
        word = table[(number * n // 2 + w) % 256]
        coeffs.append(word & 0xFFFF)
        coeffs.append((word >> 16) & 0xFFFF)
    return coeffs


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
    if multiplier == 0:
        return lambda e: quarter_wave(table0, n, e)
    if multiplier == 1:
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
            rotate(re, im, m, twiddle_source(multiplier - 1, m, n, table0, table1))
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
