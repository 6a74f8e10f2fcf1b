from dataclasses import dataclass
from fractions import Fraction

import numpy as np

N_TERMS = 13
ENTRIES_PER_PAGE = 64
CAPTURE_LENGTH = 1024

EXPONENT_MIN = -127
EXPONENT_MAX = 127
FLOAT_ZERO = 0


# saturation and sign

def clamp(value, low, high):
    return max(low, min(high, value))


def sat12(value):
    return clamp(value, -2048, 2047)


def sat16(value):
    return clamp(value, -32768, 32767)


def sat32(value):
    return clamp(value, -2**31, 2**31 - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# float encoding

def encode(sign, exponent, significand):
    if exponent < EXPONENT_MIN:
        return FLOAT_ZERO
    if exponent > EXPONENT_MAX:
        return (sign << 31) | (255 << 23) | 0x7FFFFF
    assert 2**23 <= significand < 2**24
    return (sign << 31) | ((exponent + 128) << 23) | (significand - 2**23)


def decode(a):
    """Return (sign, exponent, significand), or None for zero."""
    biased = (a >> 23) & 0xFF
    if biased == 0:
        return None
    return (a >> 31) & 1, biased - 128, 2**23 + (a & 0x7FFFFF)


def is_zero(a):
    return decode(a) is None


def is_negative(a):
    return not is_zero(a) and (a >> 31) & 1 == 1


def float_to_fraction(a):
    fields = decode(a)
    if fields is None:
        return Fraction(0)
    sign, exponent, significand = fields
    value = Fraction(significand) * Fraction(2) ** (exponent - 23)
    return -value if sign else value


def float_to_real(a):
    return float(float_to_fraction(a))


def scaled_float(integer, power):
    """Exact float of integer * 2**power, for |integer| < 2**24."""
    assert abs(integer) < 2**24
    fields = decode(to_float(integer))
    if fields is None:
        return FLOAT_ZERO
    sign, exponent, significand = fields
    return encode(sign, exponent + power, significand)


# float operations

def to_float(value):
    value = int(value)
    if value == 0:
        return FLOAT_ZERO
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude >= 2**24:
        shift = magnitude.bit_length() - 24
        return encode(sign, 23 + shift, magnitude >> shift)
    shift = 24 - magnitude.bit_length()
    return encode(sign, 23 - shift, magnitude << shift)


def fneg(a):
    if is_zero(a):
        return FLOAT_ZERO
    return a ^ (1 << 31)


def fmul(a, b):
    fields_a = decode(a)
    fields_b = decode(b)
    if fields_a is None or fields_b is None:
        return FLOAT_ZERO
    sign_a, exponent_a, significand_a = fields_a
    sign_b, exponent_b, significand_b = fields_b
    product = significand_a * significand_b
    if product >= 2**47:
        return encode(sign_a ^ sign_b, exponent_a + exponent_b + 1, product >> 24)
    return encode(sign_a ^ sign_b, exponent_a + exponent_b, product >> 23)


def fadd(a, b):
    fields_a = decode(a)
    fields_b = decode(b)
    if fields_a is None:
        return b
    if fields_b is None:
        return a

    # larger magnitude first, a on a tie
    if (fields_b[1], fields_b[2]) > (fields_a[1], fields_a[2]):
        fields_a, fields_b = fields_b, fields_a
    sign_large, exponent_large, significand_large = fields_a
    sign_small, exponent_small, significand_small = fields_b

    distance = exponent_large - exponent_small
    aligned = significand_small >> distance if distance < 24 else 0

    if sign_large == sign_small:
        total = significand_large + aligned
        if total >= 2**24:
            return encode(sign_large, exponent_large + 1, total >> 1)
        return encode(sign_large, exponent_large, total)

    difference = significand_large - aligned
    if difference == 0:
        return FLOAT_ZERO
    shift = 24 - difference.bit_length()
    return encode(sign_large, exponent_large - shift, difference << shift)


def fsub(a, b):
    return fadd(a, fneg(b))


def frecip(d):
    fields = decode(d)
    if fields is None or fields[0] == 1:
        raise ValueError("frecip needs a positive operand")
    _, exponent, significand = fields
    quotient = 2**47 // significand
    if quotient == 2**24:
        return encode(0, -exponent, 2**23)
    return encode(0, -exponent - 1, quotient)


def float_to_q210(a):
    fields = decode(a)
    if fields is None:
        return 0
    sign, exponent, significand = fields
    if exponent >= 13:
        magnitude = significand << (exponent - 13)
    else:
        magnitude = significand >> (13 - exponent)
    return sat12(-magnitude if sign else magnitude)


# complex float pairs

def cfloat(value):
    return (to_float(value[0]), to_float(value[1]))


def cconj(x):
    return (x[0], fneg(x[1]))


def cms(s, x, y):
    """s - x * y in the fixed operation order of the solve unit."""
    p1 = fmul(x[0], y[0])
    p2 = fmul(x[1], y[1])
    p3 = fmul(x[0], y[1])
    p4 = fmul(x[1], y[0])
    real = fadd(fsub(s[0], p1), p2)
    imag = fsub(fsub(s[1], p3), p4)
    return (real, imag)


def cscale(x, factor):
    return (fmul(x[0], factor), fmul(x[1], factor))


def cfloat_to_complex(x):
    return complex(float_to_real(x[0]), float_to_real(x[1]))


# gain words and tables

def gain_word(real, imag):
    return ((imag & 0xFFF) << 12) | (real & 0xFFF)


def gain_parts(word):
    return signed(word, 12), signed(word >> 12, 12)


def unity_tables():
    """Five two-page table images with a gain of 1.0 in GT0 and zero elsewhere."""
    tables = [[0] * (2 * ENTRIES_PER_PAGE) for _ in range(5)]
    tables[0] = [gain_word(1024, 0)] * (2 * ENTRIES_PER_PAGE)
    return tables


def write_page(tables, page, words):
    """Copy of the table images with one page replaced by 5 x 64 gain words."""
    result = [list(table) for table in tables]
    for table, page_words in zip(result, words):
        table[page * ENTRIES_PER_PAGE:(page + 1) * ENTRIES_PER_PAGE] = page_words
    return result


# actuator

def table_index(sample):
    return min(63, (sample[0] * sample[0] + sample[1] * sample[1]) >> 24)


def apply_gain(word, sample):
    real, imag = gain_parts(word & 0xFFFFFF)
    return (real * sample[0] - imag * sample[1], real * sample[1] + imag * sample[0])


def per_sample(setting, count):
    if isinstance(setting, (list, tuple)):
        assert len(setting) == count
        return list(setting)
    return [setting] * count


def actuator(samples, tables, pages=0, bypass=False, clipped=None):
    """Samples are (i, q) or (i, q, valid); returns (i, q, valid) per sample.

    A list given as clipped gets one flag per sample, set where a valid output was saturated (SATURATED)."""
    count = len(samples)
    pages = per_sample(pages, count)
    bypass = per_sample(bypass, count)
    lag1 = (0, 0)
    lag2 = (0, 0)
    outputs = []
    for n, sample in enumerate(samples):
        valid = bool(sample[2]) if len(sample) > 2 else True
        current = (sample[0], sample[1]) if valid else (0, 0)
        assert all(-32768 <= part <= 32767 for part in current)

        clip = False
        if bypass[n]:
            result = current
        else:
            base = ENTRIES_PER_PAGE * pages[n]
            index = table_index(current)
            branches = [
                apply_gain(tables[0][base + index], current),
                apply_gain(tables[1][base + table_index(lag1)], lag1),
                apply_gain(tables[2][base + table_index(lag2)], lag2),
                apply_gain(tables[3][base + index], lag1),
                apply_gain(tables[4][base + index], lag2),
            ]
            total_real = sum(branch[0] for branch in branches)
            total_imag = sum(branch[1] for branch in branches)
            rounded = ((total_real + 512) >> 10, (total_imag + 512) >> 10)
            result = (sat16(rounded[0]), sat16(rounded[1]))
            clip = valid and result != rounded

        outputs.append((result[0], result[1], valid))
        if clipped is not None:
            clipped.append(clip)
        lag2 = lag1
        lag1 = current
    return outputs


def uplink_accept(uplink):
    """in_accept per edge: low while tx_uplink is high or was high in the previous 4 edges."""
    accept = []
    for edge in range(len(uplink)):
        accept.append(not any(uplink[max(0, edge - 4):edge + 1]))
    return accept


def drop_count(valid, accept, start=0):
    dropped = sum(1 for v, a in zip(valid, accept) if v and not a)
    return min(0xFFFF, start + dropped)


# capture

def capture(tx_stream, obs_stream, start, obs_delay):
    """Capture window from per-cycle streams of (i, q, valid); None on an abort."""
    window_end = start + obs_delay + CAPTURE_LENGTH
    if window_end > min(len(tx_stream), len(obs_stream)):
        raise ValueError("streams end inside the capture window")
    for cycle in range(start, window_end):
        if not tx_stream[cycle][2] or not obs_stream[cycle][2]:
            return None
    tx_capture = [tuple(s[:2]) for s in tx_stream[start:start + CAPTURE_LENGTH]]
    obs_capture = [tuple(s[:2]) for s in obs_stream[start + obs_delay:window_end]]
    return tx_capture, obs_capture


def capture_data(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def capture_words(samples):
    """RAM image of one capture: 256 words of four samples, sample 0 in the low bits."""
    words = []
    for address in range(len(samples) // 4):
        word = 0
        for slot in range(4):
            word |= capture_data(samples[4 * address + slot]) << (32 * slot)
        words.append(word)
    return words


# basis generator

def obs_gain_parts(obs_gain):
    if isinstance(obs_gain, int):
        return signed(obs_gain, 16), signed(obs_gain >> 16, 16)
    return tuple(obs_gain)


def obs_gain_register(value):
    """OBS_GAIN word for a complex gain, rounded to Q2.14."""
    real = clamp(round(value.real * 2**14), -32768, 32767)
    imag = clamp(round(value.imag * 2**14), -32768, 32767)
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def scale_observation(sample, gain):
    real = (sample[0] * gain[0] - sample[1] * gain[1]) >> 14
    imag = (sample[0] * gain[1] + sample[1] * gain[0]) >> 14
    return (sat16(real), sat16(imag))


def energy(sample):
    return min((sample[0] * sample[0] + sample[1] * sample[1]) >> 15, 65535)


def energy_squared(energy2):
    return min((energy2 * energy2) >> 15, 65535)


def term(sample, weight, shift):
    return (sat16((sample[0] * weight) >> (15 - shift)), sat16((sample[1] * weight) >> (15 - shift)))


def basis_vectors(tx_capture, obs_capture, obs_gain, shift3, shift5):
    """Vectors n = 2 .. 1023 as (13 complex terms, target)."""
    gain = obs_gain_parts(obs_gain)
    scaled = [scale_observation(sample, gain) for sample in obs_capture]
    energy2 = [energy(u) for u in scaled]
    energy4 = [energy_squared(e) for e in energy2]

    vectors = []
    for n in range(2, len(obs_capture)):
        terms = []
        for lag in range(3):
            u = scaled[n - lag]
            terms.append(u)
            terms.append(term(u, energy2[n - lag], shift3))
            terms.append(term(u, energy4[n - lag], shift5))
        for lag in (1, 2):
            u = scaled[n - lag]
            terms.append(term(u, energy2[n], shift3))
            terms.append(term(u, energy4[n], shift5))
        vectors.append((terms, tuple(tx_capture[n][:2])))
    return vectors


# accumulation

GRAM_ENTRIES = [(i, j) for i in range(N_TERMS) for j in range(i, N_TERMS)]
ENTRY_NUMBER = {pair: e for e, pair in enumerate(GRAM_ENTRIES)}
N_ENTRIES = len(GRAM_ENTRIES) + N_TERMS


def entry_index(i, j):
    """Entry number of G[i][j] for i <= j."""
    return ENTRY_NUMBER[(i, j)]


def correlation_index(i):
    return len(GRAM_ENTRIES) + i


def conj_product(a, b):
    real = a[0] * b[0] + a[1] * b[1]
    imag = a[0] * b[1] - a[1] * b[0]
    return (real >> 13, imag >> 13)


def entry_products(vector):
    terms, target = vector
    products = [conj_product(terms[i], terms[j]) for i, j in GRAM_ENTRIES]
    products += [conj_product(terms[i], target) for i in range(N_TERMS)]
    return products


def accumulate(vectors, acc=None):
    """One pass over an even number of vectors; returns (104 entries, overflowed).

    The accumulators add in 32 bits and wrap, as the hardware does. From zero, four passes stay below 2^30, so
    overflowed is set only for accumulators preloaded near the limit."""
    assert len(vectors) % 2 == 0
    acc = [(0, 0)] * N_ENTRIES if acc is None else list(acc)
    overflowed = False
    for v in range(0, len(vectors), 2):
        first = entry_products(vectors[v])
        second = entry_products(vectors[v + 1])
        for e in range(N_ENTRIES):
            real = acc[e][0] + first[e][0] + second[e][0]
            imag = acc[e][1] + first[e][1] + second[e][1]
            if sat32(real) != real or sat32(imag) != imag:
                overflowed = True
            acc[e] = (signed(real, 32), signed(imag, 32))
    return acc, overflowed


def gram_banks(acc):
    """Words 0..51 of the two Gram banks, {imag, real}."""
    banks = [[], []]
    for e, (real, imag) in enumerate(acc):
        banks[e % 2].append(((imag & 0xFFFFFFFF) << 32) | (real & 0xFFFFFFFF))
    return banks


def acc_from_banks(banks):
    acc = []
    for e in range(N_ENTRIES):
        word = banks[e % 2][e // 2]
        acc.append((signed(word, 32), signed(word >> 32, 32)))
    return acc


# solve

class SolveFail(Exception):
    def __init__(self, pivot):
        super().__init__("pivot %d is not positive" % pivot)
        self.pivot = pivot


def solve(acc, lambda_, trace=None):
    """Coefficients c[0..12] as pairs of encoded floats; raises SolveFail."""
    size = N_TERMS
    lambda_float = to_float(lambda_ & 0xFFFFFFFF)

    def gram(i, j):
        if i <= j:
            return cfloat(acc[entry_index(i, j)])
        return cconj(cfloat(acc[entry_index(j, i)]))

    lower = [[None] * size for _ in range(size)]
    pivot = [None] * size
    reciprocal = [None] * size

    def weight(j, k):
        return (fmul(lower[j][k][0], pivot[k]), fneg(fmul(lower[j][k][1], pivot[k])))

    # factor
    for j in range(size):
        d = fadd(to_float(acc[entry_index(j, j)][0]), lambda_float)
        for k in range(j):
            w = weight(j, k)
            d = fadd(fsub(d, fmul(lower[j][k][0], w[0])), fmul(lower[j][k][1], w[1]))
        if is_zero(d) or is_negative(d):
            raise SolveFail(j)
        pivot[j] = d
        reciprocal[j] = frecip(d)
        for i in range(j + 1, size):
            s = gram(i, j)
            for k in range(j):
                s = cms(s, lower[i][k], weight(j, k))
            lower[i][j] = cscale(s, reciprocal[j])

    # forward
    forward = []
    for i in range(size):
        s = cfloat(acc[correlation_index(i)])
        for k in range(i):
            s = cms(s, lower[i][k], forward[k])
        forward.append(s)

    # diagonal
    scaled = [cscale(forward[i], reciprocal[i]) for i in range(size)]

    # backward
    c = [None] * size
    for i in reversed(range(size)):
        s = scaled[i]
        for k in range(i + 1, size):
            s = cms(s, cconj(lower[k][i]), c[k])
        c[i] = s

    if trace is not None:
        trace.update(L=lower, D=pivot, R=reciprocal, y=forward, z=scaled, c=c)
    return c


# fill

TABLE_TERMS = [(0, 1, 2), (3, 4, 5), (6, 7, 8), (None, 9, 10), (None, 11, 12)]


def fill(c, shift3, shift5):
    """Five tables of 64 gain words {imag, real} from the coefficients."""
    tables = []
    for constant, linear, square in TABLE_TERMS:
        words = []
        for index in range(ENTRIES_PER_PAGE):
            centre = 2 * index + 1
            a = scaled_float(centre, shift3 - 7)
            b = scaled_float(centre * centre, shift5 - 14)
            parts = []
            for part in (0, 1):
                first = fmul(c[linear][part], a)
                if constant is not None:
                    first = fadd(c[constant][part], first)
                parts.append(float_to_q210(fadd(first, fmul(c[square][part], b))))
            words.append(gain_word(parts[0], parts[1]))
        tables.append(words)
    return tables


# adaptation

ID_VALUE = 0x44504431
STATUS_DONE = 1 << 8
STATUS_CAPTURE_ABORT = 1 << 9
STATUS_SOLVE_FAIL = 1 << 10
STATUS_DROPPED = 1 << 11
STATUS_SATURATED = 1 << 14


def capability(lanes=2):
    return (N_TERMS << 16) | (ENTRIES_PER_PAGE << 8) | lanes


@dataclass
class AdaptConfig:
    obs_gain: int = 0x00004000
    shift3: int = 0
    shift5: int = 0
    lambda_: int = 0

    @classmethod
    def from_registers(cls, obs_gain=0x00004000, shift=0, lambda_=0):
        return cls(obs_gain & 0xFFFFFFFF, shift & 7, (shift >> 4) & 7, lambda_ & 0xFFFFFFFF)


@dataclass
class AdaptResult:
    status: str
    passes: int
    acc: list
    coefficients: list = None
    tables: list = None

    @property
    def status_bits(self):
        return {"done": STATUS_DONE, "solve_fail": STATUS_SOLVE_FAIL}[self.status]


def adapt(tx_captures, obs_captures, config=None):
    """Accumulate 1 to 4 captures, solve and fill; tables is None on a failure."""
    config = config or AdaptConfig()
    assert 1 <= len(tx_captures) == len(obs_captures) <= 4
    acc = None
    for passes, (tx_capture, obs_capture) in enumerate(zip(tx_captures, obs_captures), 1):
        vectors = basis_vectors(tx_capture, obs_capture, config.obs_gain, config.shift3, config.shift5)
        acc, overflowed = accumulate(vectors, acc)
        if overflowed:
            raise OverflowError("an accumulator left 32 bits, which the product rounding rules out")

    try:
        c = solve(acc, config.lambda_)
    except SolveFail:
        return AdaptResult("solve_fail", passes, acc)
    return AdaptResult("done", passes, acc, c, fill(c, config.shift3, config.shift5))


# test signals

def band_limited_signal(length, papr_db, peak, bandwidth=0.5, seed=0, iterations=12):
    """Complex samples (i, q) of the given bandwidth (fraction of the sample rate) and peak-to-average ratio."""
    rng = np.random.default_rng(seed)
    frequencies = np.fft.fftfreq(length)
    outside = np.abs(frequencies) > bandwidth / 2
    signal = rng.standard_normal(length) + 1j * rng.standard_normal(length)

    # clip and filter until the peaks settle
    for _ in range(iterations):
        spectrum = np.fft.fft(signal)
        spectrum[outside] = 0
        signal = np.fft.ifft(spectrum)
        limit = np.sqrt(np.mean(np.abs(signal) ** 2)) * 10 ** (papr_db / 20)
        magnitude = np.abs(signal)
        over = magnitude > limit
        signal[over] *= limit / magnitude[over]

    signal *= peak / np.max(np.abs(signal))
    real = np.clip(np.rint(signal.real), -32768, 32767).astype(int)
    imag = np.clip(np.rint(signal.imag), -32768, 32767).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


def papr_db(samples):
    power = np.array([i * i + q * q for i, q, *_ in samples], dtype=float)
    return 10 * np.log10(power.max() / power.mean())


# memory polynomial: coefficient of x(n-lag) |x(n-lag)|^order-1, per lag and order
DEFAULT_AMPLIFIER = {
    (0, 1): 0.85 + 0.10j,
    (0, 3): -0.20 - 0.09j,
    (0, 5): 0.04 + 0.02j,
    (1, 1): 0.05 - 0.03j,
    (1, 3): -0.03 + 0.01j,
    (2, 1): 0.01 + 0.02j,
}


def power_amplifier(samples, coefficients=None, noise=0.0, seed=0):
    """Memory-polynomial amplifier in integers: Q2.14 coefficients on Q1.15 samples."""
    coefficients = coefficients or DEFAULT_AMPLIFIER
    fixed = {key: (round(value.real * 2**14), round(value.imag * 2**14)) for key, value in coefficients.items()}
    depth = max(lag for lag, _ in fixed) + 1
    inputs = [(0, 0)] * depth + [(s[0], s[1]) for s in samples]
    if noise:
        rng = np.random.default_rng(seed)
        noise_real = np.rint(rng.standard_normal(len(samples)) * noise).astype(int).tolist()
        noise_imag = np.rint(rng.standard_normal(len(samples)) * noise).astype(int).tolist()
    else:
        noise_real = noise_imag = [0] * len(samples)

    outputs = []
    for n in range(len(samples)):
        real = 0
        imag = 0
        for (lag, order), (gain_real, gain_imag) in fixed.items():
            x = inputs[n + depth - lag]
            weight = 2**15
            if order >= 3:
                weight = energy(x)
            if order == 5:
                weight = energy_squared(weight)
            v = ((x[0] * weight) >> 15, (x[1] * weight) >> 15)
            real += gain_real * v[0] - gain_imag * v[1]
            imag += gain_real * v[1] + gain_imag * v[0]
        outputs.append((sat16((real >> 14) + noise_real[n]), sat16((imag >> 14) + noise_imag[n])))
    return outputs
