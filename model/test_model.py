import math
import pathlib
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dfb_model as model  # noqa: E402
import gen_cases  # noqa: E402

MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
NEG_ZERO = 0x80000000
NEG_INFINITY = 0xFF800000


# EXACT REFERENCE

def to_fraction(x):
    exp = (x >> 23) & 0xFF
    if exp == 0:
        return Fraction(0)
    value = Fraction((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exp - 150)
    return -value if x >> 31 else value


def from_fraction(value):
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent > 127:
        return sign << 31 | model.INFINITY
    if exponent < -126:
        return sign << 31
    return sign << 31 | (exponent + 127) << 23 | (significand - (1 << 23))


def reference_fma(a, b, c):
    if any(model.is_nan(x) for x in (a, b, c)):
        return model.QUIET_NAN
    inf = [(x >> 23) & 0xFF == 0xFF for x in (a, b, c)]
    zero = [(x >> 23) & 0xFF == 0 for x in (a, b, c)]
    product_sign = (a ^ b) >> 31
    if inf[0] or inf[1]:
        if zero[0] or zero[1]:
            return model.QUIET_NAN
        if inf[2] and c >> 31 != product_sign:
            return model.QUIET_NAN
        return product_sign << 31 | model.INFINITY
    if inf[2]:
        return c
    exact = to_fraction(a) * to_fraction(b) + to_fraction(c)
    if exact == 0:
        both_negative = product_sign and c >> 31 and (zero[0] or zero[1]) and zero[2]
        return NEG_ZERO if both_negative else model.ZERO
    return from_fraction(exact)


def fp32(value):
    return model.float_to_fp32(value)


# FMA

EDGE_CASES = [
    # cancellation
    (fp32(1.5), fp32(2.0), fp32(-3.0)),
    (fp32(1.0 + 2 ** -23), fp32(1.0 - 2 ** -23), fp32(-1.0)),
    (fp32(3.0), fp32(1.0 / 3.0), fp32(-1.0)),
    (fp32(-1.0), fp32(1.0), fp32(1.0)),
    # ties, to even and away from an odd significand
    (fp32(1.0 + 2 ** -23), fp32(1.0 + 2 ** -23), fp32(2 ** -24 - 2 ** -46)),
    (fp32(1.0), fp32(1.0 + 2 ** -23), fp32(2 ** -24)),
    (fp32(1.0), fp32(1.0), fp32(2 ** -24)),
    (fp32(1.0), fp32(-1.0), fp32(-(2 ** -24))),
    # overflow
    (MAX_FINITE, fp32(2.0), model.ZERO),
    (MAX_FINITE, fp32(1.0), fp32(2.0 ** 103)),
    (MAX_FINITE, fp32(1.0), fp32(2.0 ** 102)),
    (MAX_FINITE, fp32(-1.5), model.ZERO),
    # flush of results and operands
    (fp32(2 ** -100), fp32(2 ** -30), model.ZERO),
    (fp32(-(2 ** -100)), fp32(2 ** -30), model.ZERO),
    (fp32(2 ** -63 * (1 - 2 ** -24)), fp32(2 ** -63 * (1 + 2 ** -23)), model.ZERO),
    (fp32(2 ** -63), fp32(2 ** -63), model.ZERO),
    (0x20000001, 0x1FFFFFFE, model.ZERO),
    (fp32(1 - 2 ** -24), MIN_NORMAL, model.ZERO),
    (MIN_NORMAL, fp32(1.5), fp32(-(2 ** -126))),
    (fp32(1.0), fp32(1.0), 0x00000001),
    (0x00400000, fp32(2.0 ** 100), fp32(1.0)),
    (0x80400000, fp32(1.0), model.ZERO),
    # NaN
    (model.QUIET_NAN, fp32(1.0), fp32(1.0)),
    (fp32(1.0), 0x7F800001, fp32(1.0)),
    (fp32(1.0), fp32(1.0), 0xFFC00000),
    (model.INFINITY, model.ZERO, fp32(1.0)),
    (model.INFINITY, 0x00000010, fp32(1.0)),
    (model.INFINITY, fp32(1.0), NEG_INFINITY),
    # infinities
    (model.INFINITY, fp32(-2.0), fp32(1.0)),
    (fp32(1.0), fp32(1.0), NEG_INFINITY),
    (NEG_INFINITY, NEG_INFINITY, model.INFINITY),
    # signed zeros
    (NEG_ZERO, fp32(1.0), NEG_ZERO),
    (NEG_ZERO, fp32(1.0), model.ZERO),
    (model.ZERO, fp32(-1.0), NEG_ZERO),
    (NEG_ZERO, fp32(-1.0), NEG_ZERO),
    (fp32(2.0), fp32(3.0), fp32(-6.0)),
    (fp32(-2.0), fp32(3.0), fp32(6.0)),
    (NEG_ZERO, fp32(5.0), fp32(-7.0)),
]


@pytest.mark.parametrize("a, b, c", EDGE_CASES)
def test_fma_edge_cases(a, b, c):
    assert model.fma(a, b, c) == reference_fma(a, b, c)


def test_fma_signed_zero_rule():
    assert model.fma(NEG_ZERO, fp32(1.0), NEG_ZERO) == NEG_ZERO
    assert model.fma(NEG_ZERO, fp32(1.0), model.ZERO) == model.ZERO
    assert model.fma(fp32(1.0), fp32(1.0), fp32(-1.0)) == model.ZERO
    assert model.fma(fp32(-(2 ** -100)), fp32(2 ** -30), model.ZERO) == NEG_ZERO


def test_fma_flush_after_rounding():
    # 2^-126 * (1 - 2^-46) rounds up to the smallest normal and is kept
    assert model.fma(0x20000001, 0x1FFFFFFE, model.ZERO) == MIN_NORMAL

    # 2^-126 - 2^-150 has 24 bits, stays below 2^-126 and is flushed
    assert model.fma(fp32(1 - 2 ** -24), MIN_NORMAL, model.ZERO) == model.ZERO


def test_fma_random_against_exact():
    rng = np.random.default_rng(7)
    for _ in range(4000):
        a, b, c = (int(x) for x in rng.integers(0, 1 << 32, 3, dtype=np.uint64))
        assert model.fma(a, b, c) == reference_fma(a, b, c)


def test_fma_near_cancellation():
    rng = np.random.default_rng(8)
    for _ in range(3000):
        a, b = (fp32(x) for x in rng.standard_normal(2) * 2.0 ** rng.integers(-60, 60, 2))
        product = model.fma(a, b, model.ZERO)
        c = model.negate(product) + int(rng.integers(-3, 4))
        assert model.fma(a, b, c) == reference_fma(a, b, c)


def test_itof_rounds_to_nearest_even():
    for n in (0, 1, -1, 16777217, 16777219, -16777217, 2 ** 31 - 1, -(2 ** 31), 123456789):
        expected = from_fraction(Fraction(n)) if n else model.ZERO
        assert model.itof(n) == expected


def test_ftox_rounding_and_saturation():
    assert model.ftox(fp32(0.125)) == (512, False)
    assert model.ftox(fp32(2.5 / 4096)) == (2, False)
    assert model.ftox(fp32(3.5 / 4096)) == (4, False)
    assert model.ftox(fp32(-2.5 / 4096)) == (-2, False)
    assert model.ftox(fp32(7.9998)) == (32767, False)
    assert model.ftox(fp32(8.0)) == (32767, True)
    assert model.ftox(fp32(-8.0)) == (-32768, False)
    assert model.ftox(fp32(-8.5)) == (-32768, True)
    assert model.ftox(model.INFINITY) == (32767, True)
    assert model.ftox(model.QUIET_NAN) == (0, True)
    assert model.ftox(NEG_ZERO) == (0, False)


# RSQRT

def test_seed_table_bounds():
    assert model.SEED_TABLE[0] == 254
    assert min(model.SEED_TABLE) >= 128
    assert max(model.SEED_TABLE) <= 255


def test_rsqrt_accuracy():
    # Below 2^-125 the half of d flushes to zero, and above 2^125 the square
    # of the estimate does, so the Newton steps stop converging outside.
    rng = np.random.default_rng(9)
    values = [1.0, 2.0, 3.0, 4.0, 0.5, 2 ** -125, 2 ** 125, 1.999999, 7.5]
    values += list(np.exp(rng.uniform(-86, 86, 3000)))
    worst = 0.0
    for value in values:
        d = fp32(value)
        exact = 1.0 / math.sqrt(model.fp32_to_float(d))
        error = abs(model.fp32_to_float(model.rsqrt(d)) - exact) / exact
        worst = max(worst, error)
    assert worst < 4e-7


# SOLVER

def random_covariance(rng, cells=24, level=1000.0):
    x = rng.standard_normal((cells, 8)) + 1j * rng.standard_normal((cells, 8))
    x[:, :] += 4 * np.exp(2j * np.pi * 0.05 * np.arange(8)) * rng.standard_normal((cells, 1))
    samples = gen_cases.quantize(level * x)
    re, im = model.covariance_products(samples)
    return re.sum(axis=0), im.sum(axis=0)


def test_solver_unit_gain():
    rng = np.random.default_rng(10)
    re, im = random_covariance(rng)
    scaled = model.solve_region_fp32(re, im, fp32(0.01), fp32(1.0))
    assert scaled is not None
    for f in range(8):
        w = np.array([model.fp32_to_float(r) + 1j * model.fp32_to_float(i) for r, i in scaled[f]])
        s = np.exp(2j * np.pi * f * np.arange(8) / 8)
        assert abs(np.vdot(w, s) - 1) < 1e-5


def test_solver_matches_float_solution():
    rng = np.random.default_rng(11)
    re, im = random_covariance(rng)
    weights, saturated = model.solve_region(re, im, fp32(0.01), fp32(1.0))
    assert not saturated
    matrix = np.zeros((8, 8), dtype=complex)
    for i in range(8):
        for j in range(i, 8):
            e = model.entry_index(i, j)
            matrix[i, j] = re[e] + 1j * im[e]
            matrix[j, i] = re[e] - 1j * im[e]
    matrix += (0.01 * np.trace(matrix).real / 8 + 1.0) * np.eye(8)
    for f in range(8):
        s = np.exp(2j * np.pi * f * np.arange(8) / 8)
        z = np.linalg.solve(matrix, s)
        expected = z / np.vdot(s, z) * 4096
        got = weights[f, :, 0] + 1j * weights[f, :, 1]
        assert np.abs(got - expected).max() < 1.0


def test_zero_matrix_gives_dft_weights():
    zeros = np.zeros(36, dtype=np.int64)
    weights, saturated = model.solve_region(zeros, zeros, fp32(0.01), fp32(1.0))
    assert not saturated
    assert (weights == model.DFT_WEIGHTS).all()


def test_zero_matrix_without_loading_fails_to_dft():
    core = model.Core()
    core.registers[model.ADDR_LOAD_FLOOR] = model.ZERO
    core.applied = model.Config(core.registers)
    bank = model.Bank()
    bank.trained[3] = True
    target = np.zeros((12, 8, 8, 2), dtype=np.int64)
    core.solve(bank, target)
    assert core.status == model.SOLVE_FAIL
    assert (target == model.DFT_WEIGHTS).all()


def test_dft_weights():
    for f in range(8):
        for t in range(8):
            angle = 2 * np.pi * f * t / 8
            assert tuple(model.DFT_WEIGHTS[f, t]) == (round(512 * np.cos(angle)),
                                                      round(512 * np.sin(angle)))


# FILTER BANK AND ESTIMATOR

def tone_cells(amplitude):
    t = np.arange(8)
    signal = np.array([amplitude * np.exp(2j * np.pi * f * t / 8) for f in range(8)])
    return gen_cases.quantize(signal)


def test_tone_lands_in_its_own_filter():
    amplitude = 8000
    weights = np.broadcast_to(model.DFT_WEIGHTS, (8, 8, 8, 2))
    out = model.filter_cells(tone_cells(amplitude), weights)
    for f in range(8):
        assert abs(out[f, f, 0] - 4 * amplitude) <= 4
        assert abs(out[f, f, 1]) <= 4
        others = np.delete(np.abs(out[f]), f, axis=0)
        assert others.max() <= 4


def test_filter_rounding_and_saturation():
    weights = np.zeros((1, 8, 8, 2), dtype=np.int64)
    samples = np.zeros((1, 8, 2), dtype=np.int64)
    weights[0, 0, 0] = (1, 0)
    samples[0, 0] = (512, -511)
    assert tuple(model.filter_cells(samples, weights)[0, 0]) == (1, 0)
    weights[0, 1] = (-32768, -32768)
    samples[0] = (-32768, -32768)
    assert tuple(model.filter_cells(samples, weights)[0, 1]) == ((1 << 23) - 1, 0)


def test_covariance_first_write_and_saturation():
    core = model.Core()
    products = np.full(36, 1 << 20, dtype=np.int64)
    for n in range(2048):
        core.accumulate(0, products, -products)
        if n == 0:
            assert core.banks[0].re[0, 0] == 1 << 20
    assert core.banks[0].re[0, 0] == (1 << 31) - 1
    assert core.banks[0].im[0, 0] == -(1 << 31)
    assert core.status == model.ACC_SAT


def test_covariance_rounding():
    samples = np.zeros((1, 8, 2), dtype=np.int64)
    samples[0, 0] = (32, 32)
    samples[0, 1] = (-32768, -32768)
    re, im = model.covariance_products(samples)
    assert re[0, model.entry_index(0, 0)] == 1
    assert re[0, model.entry_index(1, 1)] == 1 << 20
    assert re[0, model.entry_index(0, 1)] == -1024
    assert im[0, model.entry_index(0, 1)] == 0


# CPI SEQUENCING

def beats_of(cells, sof=True):
    words = [int(w) for w in model.pack_samples(cells).reshape(-1)]
    return [(1 if sof and n == 0 else 0, w) for n, w in enumerate(words)]


def commit(when, writes):
    return [(when, addr, data) for addr, data in writes] + [(when, model.ADDR_COMMIT, 1)]


def test_sequencing_drop_overrun_and_discard():
    rng = np.random.default_rng(12)
    cells = gen_cases.quantize(gen_cases.noise(rng, 10, 500.0))
    beats = [(0, 5), (0, 6)]                       # before the first sof
    beats += beats_of(cells[:3]) + [(0, 1), (0, 2)]   # partial cell dropped
    beats += beats_of(cells[3:10])                  # seven cells against 2N = 6
    cfg = commit(0, gen_cases.settings(3))
    outputs, status, _ = model.run_case(beats, cfg)
    assert status == model.SOF_DROP | model.OVERRUN
    assert len(outputs) == 8 * (3 + 6)
    assert [o[:2] for o in outputs[::8]] == [(0, 0), (0, 1), (0, 2), (0, 0), (0, 1), (0, 2),
                                             (1, 0), (1, 1), (1, 2)]


def test_configuration_applied_at_sof_after_commit():
    rng = np.random.default_rng(13)
    cells = gen_cases.quantize(gen_cases.noise(rng, 4, 500.0))
    beats = beats_of(cells) + beats_of(cells) + beats_of(cells)
    cfg = commit(0, gen_cases.settings(2))
    cfg += [(1, model.ADDR_CELLS, 0)]              # no commit: not applied
    cfg += commit(0x82, gen_cases.settings(4))
    outputs, _, _ = model.run_case(beats, cfg)
    beams = [o[0] for o in outputs[::8]]
    assert beams == [0, 0, 1, 1] + [0, 0, 1, 1] + [0, 0, 0, 0]


def test_adaptive_weights_two_cpis_later():
    rng = np.random.default_rng(14)
    strong = gen_cases.quantize(gen_cases.clutter(rng, 8, 3000.0) + gen_cases.noise(rng, 8, 30.0))
    probe = gen_cases.quantize(np.tile(gen_cases.tone(1000.0, 1), (8, 1)))
    probe[::4] = 0                                  # zero training cells solve to DFT
    cfg = commit(0, gen_cases.settings(4))
    beats = beats_of(strong) + beats_of(probe) + beats_of(probe) + beats_of(probe)
    core = model.Core()
    outputs = core.run(beats, cfg)
    per_cpi = [outputs[64 * k:64 * (k + 1)] for k in range(4)]
    assert per_cpi[2] != per_cpi[1]
    assert per_cpi[3] == per_cpi[1]
    assert core.solved == [[], [0, 6], [0, 6], [0, 6]]


# CASE FILES

def test_case_files_are_current(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    gen_cases.main()
    capsys.readouterr()
    for written in sorted(tmp_path.iterdir()):
        committed = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / written.name
        assert committed.read_bytes() == written.read_bytes(), written.name
