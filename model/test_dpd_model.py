import random
import sys
from fractions import Fraction

import numpy as np

import dpd_model as dpd


def truncated(value):
    """Exact value truncated toward zero to a 24-bit significand."""
    if value == 0:
        return Fraction(0)
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2**24:
        magnitude /= 2
        exponent += 1
    while magnitude < 2**23:
        magnitude *= 2
        exponent -= 1
    result = Fraction(int(magnitude)) * Fraction(2) ** exponent
    return -result if value < 0 else result


def random_float(rng, low=-40, high=40):
    return dpd.scaled_float(rng.randrange(-2**24 + 1, 2**24), rng.randrange(low, high))


def value(a):
    return dpd.float_to_fraction(a)


def vector_matrix(acc):
    gram = np.zeros((13, 13), dtype=complex)
    for e, (i, j) in enumerate(dpd.GRAM_ENTRIES):
        gram[i, j] = complex(*acc[e])
        gram[j, i] = np.conj(gram[i, j])
    correlation = np.array([complex(*acc[dpd.correlation_index(i)]) for i in range(13)])
    return gram, correlation


# float operations

def test_int_to_float():
    cases = [1, -1, 3, 2**23, 2**24 - 1, 2**24, 2**24 + 1, -(2**24 + 3), 2**32 - 1, -2**32, 12345678901]
    for integer in cases:
        assert value(dpd.to_float(integer)) == truncated(Fraction(integer))
    assert dpd.to_float(0) == 0
    assert dpd.to_float(1) == 0x40000000
    assert dpd.to_float(-1) == 0xC0000000


def test_multiply_and_reciprocal_truncate():
    rng = random.Random(7)
    for _ in range(2000):
        a = random_float(rng)
        b = random_float(rng)
        assert value(dpd.fmul(a, b)) == truncated(value(a) * value(b))
        if value(b) > 0:
            assert value(dpd.frecip(b)) == truncated(1 / value(b))
    assert dpd.fmul(dpd.to_float(5), 0) == 0
    assert value(dpd.frecip(dpd.to_float(4))) == Fraction(1, 4)


def test_add_against_exact_sum():
    rng = random.Random(11)
    for _ in range(2000):
        a = random_float(rng, -4, 4)
        b = random_float(rng, -4, 4)
        exact = value(a) + value(b)
        result = value(dpd.fadd(a, b))
        if (value(a) < 0) == (value(b) < 0):
            assert result == truncated(exact)
        else:
            # the smaller operand is truncated before the subtraction
            unit = Fraction(2) ** (max(dpd.decode(a)[1], dpd.decode(b)[1]) - 23)
            assert abs(result) >= abs(truncated(exact))
            assert abs(result - exact) < unit
    assert value(dpd.fadd(dpd.to_float(3), dpd.to_float(-5))) == -2
    assert value(dpd.fsub(dpd.to_float(3), dpd.to_float(-5))) == 8
    assert dpd.fadd(dpd.to_float(7), dpd.to_float(-7)) == 0
    assert dpd.fadd(dpd.to_float(1), dpd.scaled_float(-1, -30)) == dpd.to_float(1)
    assert value(dpd.fadd(dpd.to_float(1), dpd.scaled_float(-1, -23))) == 1 - Fraction(1, 2**23)
    assert dpd.fneg(0) == 0


def test_exponent_limits():
    large = dpd.encode(0, 100, 2**23)
    small = dpd.encode(1, -100, 2**23)
    assert dpd.fmul(large, large) == (255 << 23) | 0x7FFFFF
    assert dpd.fmul(dpd.fneg(large), large) == (1 << 31) | (255 << 23) | 0x7FFFFF
    assert dpd.fmul(small, small) == 0
    assert dpd.decode(dpd.frecip(dpd.encode(0, 127, 2**23)))[1] == -127
    assert dpd.frecip(dpd.encode(0, 127, 2**23 + 1)) == 0


def test_float_to_q210():
    cases = [Fraction(3, 8), Fraction(-1), Fraction(-1, 2048), Fraction(1999, 1024), Fraction(5, 3), Fraction(-7, 3),
             Fraction(100), Fraction(-2048, 1024), Fraction(-2049, 1024)]
    for case in cases:
        a = dpd.to_float(case.numerator)
        a = dpd.fmul(a, dpd.frecip(dpd.to_float(case.denominator))) if case.denominator > 1 else a
        expected = max(-2048, min(2047, int(value(a) * 1024)))
        assert dpd.float_to_q210(a) == expected
    assert dpd.float_to_q210(dpd.scaled_float(3, -3)) == 384
    assert dpd.float_to_q210(dpd.to_float(-1)) == -1024
    assert dpd.float_to_q210(0) == 0


# actuator

def test_actuator_unity_and_bypass():
    samples = dpd.band_limited_signal(256, 8.0, 30000, seed=2)
    outputs = dpd.actuator(samples, dpd.unity_tables())
    assert [output[:2] for output in outputs] == samples
    zero_tables = [[0] * 128 for _ in range(5)]
    assert [output[:2] for output in dpd.actuator(samples, zero_tables, bypass=True)] == samples


def test_actuator_branches():
    tables = [[0] * 128 for _ in range(5)]
    tables[0][64 + 0] = dpd.gain_word(512, 256)
    tables[1][64 + 0] = dpd.gain_word(-1024, 0)
    tables[3][64 + 0] = dpd.gain_word(0, 1024)
    tables[4][64 + 0] = dpd.gain_word(100, 0)
    samples = [(1000, -300), (7, 9), (0, 0, False), (5, 5)]
    outputs = dpd.actuator(samples, tables, pages=1)

    # lag 0 (0.5 + 0.25j), static lag 1 (-1), cross lag 1 (j), cross lag 2 (0.1)
    assert outputs[0] == ((512 * 1000 + 256 * 300 + 512) >> 10, (512 * -300 + 256 * 1000 + 512) >> 10, True)
    real = 512 * 7 - 256 * 9 - 1024 * 1000 + 1024 * 300
    imag = 512 * 9 + 256 * 7 + 1024 * 300 + 1024 * 1000
    assert outputs[1] == ((real + 512) >> 10, (imag + 512) >> 10, True)
    real = -1024 * 7 - 1024 * 9 + 100 * 1000
    imag = -1024 * 9 + 1024 * 7 + 100 * -300
    assert outputs[2] == ((real + 512) >> 10, (imag + 512) >> 10, False)

    # the invalid sample is a zero lag 1
    real = 512 * 5 - 256 * 5 + 100 * 7
    imag = 512 * 5 + 256 * 5 + 100 * 9
    assert outputs[3] == ((real + 512) >> 10, (imag + 512) >> 10, True)


def test_actuator_rounding_and_saturation():
    tables = [[dpd.gain_word(2047, 0)] * 128] + [[0] * 128 for _ in range(4)]
    outputs = dpd.actuator([(32767, -32768), (1, -1)], tables)
    assert outputs[0][:2] == (32767, -32768)
    assert outputs[1][:2] == (2, -2)
    assert dpd.table_index((-32768, -32768)) == 63
    assert dpd.table_index((4096, 0)) == 1


def test_actuator_saturated_flag():
    tables = [[dpd.gain_word(1025, 0)] * 64 + [dpd.gain_word(1024, 0)] * 64] + [[0] * 128 for _ in range(4)]
    samples = [(32767, 0), (0, -32768), (32735, -32736), (32767, -32768, False)]
    clipped = []
    outputs = dpd.actuator(samples, tables, clipped=clipped)
    assert [output[:2] for output in outputs] == [(32767, 0), (0, -32768), (32767, -32768), (0, 0)]
    assert clipped == [True, True, False, False]

    # unity gain and bypass reproduce full scale without a clip
    clipped = []
    outputs = dpd.actuator(samples, tables, pages=1, clipped=clipped)
    assert [output[:2] for output in outputs[:2]] == [(32767, 0), (0, -32768)]
    assert clipped == [False, False, False, False]
    clipped = []
    dpd.actuator(samples, tables, bypass=True, clipped=clipped)
    assert clipped == [False] * 4


def test_uplink_drops():
    uplink = [0, 1, 0, 0, 0, 0, 0, 0]
    accept = dpd.uplink_accept(uplink)
    assert accept == [True, False, False, False, False, False, True, True]
    assert dpd.drop_count([1] * 8, accept) == 5
    assert dpd.drop_count([1] * 8, accept, start=0xFFFE) == 0xFFFF


# basis and accumulation

def test_basis_terms():
    rng = np.random.default_rng(5)
    tx = [tuple(pair) for pair in rng.integers(-20000, 20000, size=(1024, 2)).tolist()]
    obs = [tuple(pair) for pair in rng.integers(-20000, 20000, size=(1024, 2)).tolist()]
    vectors = dpd.basis_vectors(tx, obs, 0x00004000, 1, 2)
    assert len(vectors) == 1022
    terms, target = vectors[10]
    assert target == tx[12]
    assert terms[0] == obs[12] and terms[3] == obs[11] and terms[6] == obs[10]

    # orders against the unrounded values
    u = complex(*obs[12])
    lag = complex(*obs[11])
    power = abs(u) ** 2 / 2**30
    assert abs(complex(*terms[1]) - u * power * 2) < 4
    assert abs(complex(*terms[2]) - u * power**2 * 4) < 4
    assert abs(complex(*terms[9]) - lag * power * 2) < 4
    assert abs(complex(*terms[10]) - lag * power**2 * 4) < 4


def test_obs_gain_scaling():
    gain = dpd.obs_gain_register(0.5 - 0.25j)
    assert gain == ((-4096 & 0xFFFF) << 16) | 8192
    assert dpd.scale_observation((1000, 2000), dpd.obs_gain_parts(gain)) == ((8192 * 1000 + 4096 * 2000) >> 14,
                                                                              (-4096 * 1000 + 8192 * 2000) >> 14)
    assert dpd.scale_observation((-32768, -32768), (32767, 32767))[1] == -32768


def test_accumulate_sums():
    rng = np.random.default_rng(9)
    tx = [tuple(pair) for pair in rng.integers(-32768, 32768, size=(1024, 2)).tolist()]
    obs = [tuple(pair) for pair in rng.integers(-32768, 32768, size=(1024, 2)).tolist()]
    vectors = dpd.basis_vectors(tx, obs, 0x00004000, 0, 0)
    acc, saturated = dpd.accumulate(vectors)
    assert not saturated

    expected = [(0, 0)] * dpd.N_ENTRIES
    for vector in vectors:
        products = dpd.entry_products(vector)
        expected = [(a[0] + p[0], a[1] + p[1]) for a, p in zip(expected, products)]
    assert acc == expected
    assert all(acc[dpd.entry_index(i, i)][1] == 0 for i in range(13))

    again, _ = dpd.accumulate(vectors, acc)
    assert again == [(2 * a[0], 2 * a[1]) for a in acc]
    assert dpd.acc_from_banks(dpd.gram_banks(acc)) == acc
    assert len(dpd.gram_banks(acc)[0]) == 52


def test_accumulate_bound():
    corner = (-32768, -32768)
    vector = ([corner] * 13, corner)
    result, overflowed = dpd.accumulate([vector] * 2044)
    assert not overflowed
    assert result[0] == (2044 * (2**31 >> 13), 0)
    assert result[0][0] < 2**30

    acc = [(2**31 - 2**18, -2**31 + 5)] * dpd.N_ENTRIES
    result, overflowed = dpd.accumulate([vector, vector], acc)
    assert overflowed
    assert result[0] == (-2**31 + 2**18, -2**31 + 5)


# solve and fill

def test_solve_against_numpy():
    rng = np.random.default_rng(3)
    size = 13
    base = rng.integers(-3000, 3000, size=(size, size)) + 1j * rng.integers(-3000, 3000, size=(size, size))
    gram = base @ base.conj().T + 10**8 * np.eye(size)
    correlation = rng.integers(-10**6, 10**6, size=size) + 1j * rng.integers(-10**6, 10**6, size=size)
    acc = [(int(gram[i, j].real), int(gram[i, j].imag)) for i, j in dpd.GRAM_ENTRIES]
    acc += [(int(value.real), int(value.imag)) for value in correlation]
    lambda_ = 123456

    gram, correlation = vector_matrix(acc)
    expected = np.linalg.solve(gram + lambda_ * np.eye(size), correlation)
    trace = {}
    c = np.array([dpd.cfloat_to_complex(x) for x in dpd.solve(acc, lambda_, trace)])
    assert np.linalg.norm(c - expected) < 1e-5 * np.linalg.norm(expected)
    assert all(dpd.float_to_real(d) > 0 for d in trace["D"])


def test_solve_fail_on_pivot():
    acc = [(0, 0)] * dpd.N_ENTRIES
    try:
        dpd.solve(acc, 0)
        assert False, "zero pivot accepted"
    except dpd.SolveFail as failure:
        assert failure.pivot == 0

    # G[1][1] - |G[0][1]|^2 / G[0][0] is negative
    for i in range(13):
        acc[dpd.entry_index(i, i)] = (100, 0)
    acc[dpd.entry_index(0, 1)] = (150, 0)
    try:
        dpd.solve(acc, 0)
        assert False, "negative pivot accepted"
    except dpd.SolveFail as failure:
        assert failure.pivot == 1
    assert len(dpd.solve(acc, 200)) == 13


def test_fill_entries():
    c = [(dpd.FLOAT_ZERO, dpd.FLOAT_ZERO)] * 13
    c[0] = (dpd.to_float(1), dpd.FLOAT_ZERO)
    c[1] = (dpd.scaled_float(-3, -4), dpd.scaled_float(1, -3))
    c[2] = (dpd.scaled_float(5, -1), dpd.FLOAT_ZERO)
    c[9] = (dpd.FLOAT_ZERO, dpd.scaled_float(-1, 2))
    tables = dpd.fill(c, 1, 2)
    assert [len(table) for table in tables] == [64] * 5
    assert tables[1] == [0] * 64 and tables[2] == [0] * 64 and tables[4] == [0] * 64

    for index in (0, 17, 63):
        a = Fraction(2 * index + 1, 128) * 2
        b = Fraction(2 * index + 1, 128) ** 2 * 4
        real = int((1 - Fraction(3, 16) * a + Fraction(5, 2) * b) * 1024)
        imag = int(Fraction(1, 8) * a * 1024)
        assert dpd.gain_parts(tables[0][index]) == (max(-2048, min(2047, real)), imag)
        assert dpd.gain_parts(tables[3][index]) == (0, max(-2048, int(-4 * a * 1024)))


# chain

def test_signal_generator():
    first = dpd.band_limited_signal(2048, 8.0, 24000, seed=4)
    assert first == dpd.band_limited_signal(2048, 8.0, 24000, seed=4)
    assert abs(dpd.papr_db(first) - 8.0) < 0.3
    assert max(abs(complex(*sample)) for sample in first) <= 24001
    spectrum = np.abs(np.fft.fft([complex(*sample) for sample in first])) ** 2
    frequencies = np.abs(np.fft.fftfreq(2048))
    assert spectrum[frequencies > 0.3].sum() < 1e-3 * spectrum.sum()


def test_adaptation_linearizes():
    gain = dpd.DEFAULT_AMPLIFIER[(0, 1)]
    samples = dpd.band_limited_signal(2048, 8.0, 24000, seed=1)
    reference = np.array([complex(*sample) for sample in samples])

    def error_db(observed):
        observed = np.array([complex(*sample) for sample in observed]) / gain
        return 10 * np.log10(np.sum(np.abs(observed - reference) ** 2) / np.sum(np.abs(reference) ** 2))

    tables = dpd.unity_tables()
    outputs = dpd.actuator(samples, tables)
    observed = dpd.power_amplifier(outputs)
    before = error_db(observed)

    config = dpd.AdaptConfig.from_registers(obs_gain=dpd.obs_gain_register(1 / gain), shift=0x10)
    result = dpd.adapt([[output[:2] for output in outputs[:1024]]], [observed[:1024]], config)
    assert result.status == "done" and result.status_bits == dpd.STATUS_DONE
    tables = dpd.write_page(tables, 1, result.tables)
    after = error_db(dpd.power_amplifier(dpd.actuator(samples, tables, pages=1)))
    assert after < before - 15


def test_capture_window():
    stream = [(k, -k, True) for k in range(3000)]
    observed = [(2 * k, 0, True) for k in range(3000)]
    tx_capture, obs_capture = dpd.capture(stream, observed, 100, 37)
    assert tx_capture[0] == (100, -100) and obs_capture[0] == (274, 0) and len(obs_capture) == 1024
    observed[100 + 20] = (0, 0, False)
    assert dpd.capture(stream, observed, 100, 37) is None
    words = dpd.capture_words(tx_capture)
    assert len(words) == 256
    assert (words[1] >> 32) & 0xFFFFFFFF == ((-105 & 0xFFFF) << 16) | 105


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except Exception as error:
                failed += 1
                print("FAILED %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
