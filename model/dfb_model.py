import numpy as np

# FP32 CONSTANTS
SIGN = 0x80000000
INFINITY = 0x7F800000
QUIET_NAN = 0x7FC00000
ZERO = 0x00000000
ONE = 0x3F800000
HALF = 0x3F000000
EIGHTH = 0x3E000000
THREE_HALVES = 0x3FC00000
ROOT_HALF = 0x3F3504F3

# REGISTERS
ADDR_COMMIT = 0x01
ADDR_CELLS = 0x02
ADDR_BOUND0 = 0x03
ADDR_BOUND1 = 0x08
ADDR_LOAD_FACTOR = 0x0D
ADDR_LOAD_FLOOR = 0x0E
DEFAULT_BOUNDS = (1365, 2731, 4096, 5461, 6827)
DEFAULT_REGISTERS = {
    ADDR_CELLS: 8191,
    **{ADDR_BOUND0 + k: DEFAULT_BOUNDS[k] for k in range(5)},
    **{ADDR_BOUND1 + k: DEFAULT_BOUNDS[k] for k in range(5)},
    ADDR_LOAD_FACTOR: 0x3C23D70A,
    ADDR_LOAD_FLOOR: 0x3F800000,
}
REGISTER_MASKS = {addr: 0x1FFF for addr in range(ADDR_CELLS, ADDR_LOAD_FACTOR)}
REGISTER_MASKS[ADDR_LOAD_FACTOR] = 0xFFFFFFFF
REGISTER_MASKS[ADDR_LOAD_FLOOR] = 0xFFFFFFFF

# STATUS BITS
SOF_DROP = 1 << 0
OVERRUN = 1 << 1
ACC_SAT = 1 << 2
WEIGHT_SAT = 1 << 3
SOLVE_FAIL = 1 << 4
STICKY = 0x1F

REGIONS = 12
TAPS = 8
FILTERS = 8
ENTRIES = 36


# FP32 ARITHMETIC

def negate(x):
    return x ^ SIGN


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def round_to_fp32(sign, magnitude, exponent):
    """Round (-1)^sign * magnitude * 2^exponent (magnitude > 0) once, to nearest even."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude - (significand << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand >> 24:
                significand >>= 1
                shift += 1
        exponent += shift
    else:
        significand = magnitude << (24 - length)
        exponent -= 24 - length

    # The exponent range is applied after rounding, so a result that rounds up
    # to 2^-126 is kept and everything below it is flushed.
    biased = exponent + 150
    if biased >= 255:
        return sign << 31 | INFINITY
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | (significand & 0x7FFFFF)


def fma(a, b, c):
    a_exp = (a >> 23) & 0xFF
    b_exp = (b >> 23) & 0xFF
    c_exp = (c >> 23) & 0xFF
    if (a_exp == 255 and a & 0x7FFFFF) or (b_exp == 255 and b & 0x7FFFFF) \
            or (c_exp == 255 and c & 0x7FFFFF):
        return QUIET_NAN
    product_sign = (a ^ b) >> 31
    c_sign = c >> 31

    # infinities
    if a_exp == 255 or b_exp == 255:
        if a_exp == 0 or b_exp == 0:
            return QUIET_NAN
        if c_exp == 255 and c_sign != product_sign:
            return QUIET_NAN
        return product_sign << 31 | INFINITY
    if c_exp == 255:
        return c

    # zero product, subnormals taken as zero
    if a_exp == 0 or b_exp == 0:
        if c_exp == 0:
            return SIGN if product_sign and c_sign else ZERO
        return c

    product = ((a & 0x7FFFFF) | 0x800000) * ((b & 0x7FFFFF) | 0x800000)
    product_exp = a_exp + b_exp - 300
    if c_exp == 0:
        return round_to_fp32(product_sign, product, product_exp)

    addend = (c & 0x7FFFFF) | 0x800000
    addend_exp = c_exp - 150
    if product_sign:
        product = -product
    if c_sign:
        addend = -addend
    if product_exp >= addend_exp:
        total = (product << (product_exp - addend_exp)) + addend
        exponent = addend_exp
    else:
        total = product + (addend << (addend_exp - product_exp))
        exponent = product_exp
    if total == 0:
        return ZERO
    if total < 0:
        return round_to_fp32(1, -total, exponent)
    return round_to_fp32(0, total, exponent)


def itof(n):
    n = ((n + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)
    if n == 0:
        return ZERO
    if n < 0:
        return round_to_fp32(1, -n, 0)
    return round_to_fp32(0, n, 0)


def ftox(v):
    """Return (value, saturated) for round_to_nearest_even(v * 4096) in 16 bits."""
    exp = (v >> 23) & 0xFF
    negative = v >> 31
    if exp == 255:
        if v & 0x7FFFFF:
            return 0, True
        return (-32768, True) if negative else (32767, True)
    if exp == 0:
        return 0, False
    significand = (v & 0x7FFFFF) | 0x800000
    shift = exp - 138
    if shift >= 0:
        if shift > 16:
            return (-32768, True) if negative else (32767, True)
        value = significand << shift
    else:
        value = significand >> -shift
        remainder = significand - (value << -shift)
        half = 1 << (-shift - 1)
        if remainder > half or (remainder == half and value & 1):
            value += 1
    if negative:
        value = -value
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def seed_entry(index):
    """T[32p + u], from floor(2048 / sqrt((65 + 2u) * 2^p) + 0.5) in integers."""
    p, u = divmod(index, 32)
    radicand = (65 + 2 * u) << p
    n = 0
    while (2 * (n + 1) - 1) ** 2 * radicand <= 4 * 2048 * 2048:
        n += 1
    return min(255, n)


SEED_TABLE = tuple(seed_entry(index) for index in range(64))


def rsqrt(d):
    exponent = ((d >> 23) & 0xFF) - 127
    k = exponent >> 1
    p = exponent - 2 * k
    seed = SEED_TABLE[32 * p + ((d >> 18) & 31)]
    y = (126 - k) << 23 | (seed & 0x7F) << 16

    h = fma(d, HALF, ZERO)
    for _ in range(2):
        t = fma(y, y, ZERO)
        u = fma(negate(h), t, THREE_HALVES)
        y = fma(y, u, ZERO)
    return y


def positive_finite(x):
    return x >> 31 == 0 and 0 < x < INFINITY


def fp32_to_float(x):
    return float(np.array([x], dtype=np.uint32).view(np.float32)[0])


def float_to_fp32(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


# SOLVER

def entry_index(i, j):
    return 8 * i - i * (i - 1) // 2 + (j - i)


def steering_part(f, t):
    c = ROOT_HALF
    phase = (f * t) % 8
    return ((ONE, ZERO), (c, c), (ZERO, ONE), (negate(c), c),
            (negate(ONE), ZERO), (negate(c), negate(c)), (ZERO, negate(ONE)),
            (c, negate(c)))[phase]


STEERING = tuple(tuple(steering_part(f, t) for t in range(TAPS)) for f in range(FILTERS))


def dft_weight(f, t):
    phase = (f * t) % 8
    return ((512, 0), (362, 362), (0, 512), (-362, 362),
            (-512, 0), (-362, -362), (0, -512), (362, -362))[phase]


DFT_WEIGHTS = np.array([[dft_weight(f, t) for t in range(TAPS)] for f in range(FILTERS)],
                       dtype=np.int64)


def solve_region_fp32(entries_re, entries_im, load_factor, load_floor):
    """Scaled weights z * inv as FP32 words [f][t] = (re, im), or None when a check fails."""
    matrix = [[None] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(i, 8):
            e = entry_index(i, j)
            re = itof(int(entries_re[e]))
            im = itof(int(entries_im[e]))
            matrix[i][j] = [re, im]
            matrix[j][i] = [re, negate(im)]

    # diagonal loading
    total = ZERO
    for i in range(8):
        total = fma(matrix[i][i][0], ONE, total)
    mean = fma(total, EIGHTH, ZERO)
    load = fma(load_factor, mean, load_floor)
    for i in range(8):
        matrix[i][i][0] = fma(matrix[i][i][0], ONE, load)

    # Cholesky factorization
    lower = [[None] * 8 for _ in range(8)]
    reciprocal = [None] * 8
    for j in range(8):
        d = matrix[j][j][0]
        for k in range(j):
            d = fma(negate(lower[j][k][0]), lower[j][k][0], d)
            d = fma(negate(lower[j][k][1]), lower[j][k][1], d)
        if not positive_finite(d):
            return None
        reciprocal[j] = rsqrt(d)
        for i in range(j + 1, 8):
            cr, ci = matrix[i][j]
            for k in range(j):
                ar, ai = lower[i][k]
                br, bi = lower[j][k]
                cr = fma(negate(ar), br, cr)
                cr = fma(negate(ai), bi, cr)
                ci = fma(negate(ai), br, ci)
                ci = fma(ar, bi, ci)
            lower[i][j] = (fma(cr, reciprocal[j], ZERO), fma(ci, reciprocal[j], ZERO))

    # forward and back substitution, gain
    solutions = []
    for f in range(FILTERS):
        steering = STEERING[f]
        y = [None] * 8
        for i in range(8):
            cr, ci = steering[i]
            for k in range(i):
                ar, ai = lower[i][k]
                br, bi = y[k]
                cr = fma(negate(ar), br, cr)
                cr = fma(ai, bi, cr)
                ci = fma(negate(ar), bi, ci)
                ci = fma(negate(ai), br, ci)
            y[i] = (fma(cr, reciprocal[i], ZERO), fma(ci, reciprocal[i], ZERO))
        z = [None] * 8
        for i in range(7, -1, -1):
            cr, ci = y[i]
            for k in range(i + 1, 8):
                ar, ai = lower[k][i]
                br, bi = z[k]
                cr = fma(negate(ar), br, cr)
                cr = fma(negate(ai), bi, cr)
                ci = fma(negate(ar), bi, ci)
                ci = fma(ai, br, ci)
            z[i] = (fma(cr, reciprocal[i], ZERO), fma(ci, reciprocal[i], ZERO))
        gain = ZERO
        for i in range(8):
            gain = fma(steering[i][0], z[i][0], gain)
            gain = fma(steering[i][1], z[i][1], gain)
        if not positive_finite(gain):
            return None
        solutions.append((z, gain))

    scaled = []
    for z, gain in solutions:
        q = rsqrt(gain)
        inverse = fma(q, q, ZERO)
        scaled.append([(fma(z[t][0], inverse, ZERO), fma(z[t][1], inverse, ZERO))
                       for t in range(TAPS)])
    return scaled


def solve_region(entries_re, entries_im, load_factor, load_floor):
    """Return (weights, weight_sat); weights is None when a check fails."""
    scaled = solve_region_fp32(entries_re, entries_im, load_factor, load_floor)

    # Every gain is checked before any weight is converted, so a failing
    # region never reports weight_sat.
    if scaled is None:
        return None, False
    weights = np.zeros((FILTERS, TAPS, 2), dtype=np.int64)
    saturated = False
    for f in range(FILTERS):
        for t in range(TAPS):
            wi, sat_i = ftox(scaled[f][t][0])
            wq, sat_q = ftox(scaled[f][t][1])
            weights[f, t] = (wi, wq)
            saturated |= sat_i or sat_q
    return weights, saturated


# FILTER BANK AND ESTIMATOR

def filter_cells(samples, weights):
    """samples (n, 8, 2) and per-cell weights (n, 8, 8, 2) to outputs (n, 8, 2)."""
    xi = samples[:, None, :, 0]
    xq = samples[:, None, :, 1]
    wi = weights[..., 0]
    wq = weights[..., 1]
    acc_i = (wi * xi + wq * xq).sum(axis=2)
    acc_q = (wi * xq - wq * xi).sum(axis=2)
    out = np.stack([acc_i, acc_q], axis=-1)
    out = (out + 512) >> 10
    return np.clip(out, -(1 << 23), (1 << 23) - 1)


UPPER_I = np.array([i for i in range(8) for j in range(i, 8)])
UPPER_J = np.array([j for i in range(8) for j in range(i, 8)])


def covariance_products(samples):
    """Rounded 22-bit products of the upper triangle, (n, 36) real and imaginary."""
    xi = samples[:, :, 0]
    xq = samples[:, :, 1]
    pr = xi[:, UPPER_I] * xi[:, UPPER_J] + xq[:, UPPER_I] * xq[:, UPPER_J]
    pj = xq[:, UPPER_I] * xi[:, UPPER_J] - xi[:, UPPER_I] * xq[:, UPPER_J]
    return (pr + 1024) >> 11, (pj + 1024) >> 11


def region_of(bounds, x):
    return sum(1 for b in bounds if x >= b)


# CPI SEQUENCING

class Config:
    def __init__(self, registers):
        self.cells = (registers[ADDR_CELLS] & 0x1FFF) + 1
        self.bounds = (
            tuple(registers[ADDR_BOUND0 + k] & 0x1FFF for k in range(5)),
            tuple(registers[ADDR_BOUND1 + k] & 0x1FFF for k in range(5)),
        )
        self.load_factor = registers[ADDR_LOAD_FACTOR]
        self.load_floor = registers[ADDR_LOAD_FLOOR]


class Bank:
    def __init__(self):
        self.re = np.zeros((REGIONS, ENTRIES), dtype=np.int64)
        self.im = np.zeros((REGIONS, ENTRIES), dtype=np.int64)
        self.trained = [False] * REGIONS


class Core:
    """Transaction-level model of the block from a core reset on."""

    def __init__(self):
        self.registers = dict(DEFAULT_REGISTERS)
        self.pending = None
        self.applied = Config(self.registers)
        dft = np.broadcast_to(DFT_WEIGHTS, (REGIONS, FILTERS, TAPS, 2)).copy()
        self.weight_sets = [dft, dft.copy()]
        self.active = 0
        self.banks = [Bank(), Bank()]
        self.accumulating = 0
        self.status = 0
        self.cpi_count = 0
        self.solved = []    # adaptive regions, per CPI start
        self.trained = []   # trained regions, per CPI start

    def ring_write(self, addr, data):
        if addr == ADDR_COMMIT:
            if data & 2:
                self.status &= ~STICKY
            if data & 1:
                self.pending = Config(self.registers)
        elif addr in REGISTER_MASKS:
            self.registers[addr] = data & REGISTER_MASKS[addr]

    def start_cpi(self):
        if self.pending is not None:
            self.applied = self.pending
            self.pending = None
        self.active ^= 1
        closed = self.banks[self.accumulating]
        self.accumulating ^= 1
        self.banks[self.accumulating].trained = [False] * REGIONS
        self.solve(closed, self.weight_sets[self.active ^ 1])
        self.cpi_count += 1

    def solve(self, bank, target):
        adaptive = []
        self.trained.append(sum(bank.trained))
        for region in range(REGIONS):
            target[region] = DFT_WEIGHTS
            if not bank.trained[region]:
                continue
            weights, saturated = solve_region(bank.re[region], bank.im[region],
                                              self.applied.load_factor,
                                              self.applied.load_floor)
            if weights is None:
                self.status |= SOLVE_FAIL
                continue
            if saturated:
                self.status |= WEIGHT_SAT
            target[region] = weights
            adaptive.append(region)
        self.solved.append(adaptive)

    def accumulate(self, region, products_re, products_im):
        bank = self.banks[self.accumulating]
        if not bank.trained[region]:
            bank.re[region] = products_re
            bank.im[region] = products_im
            bank.trained[region] = True
            return
        for part, products in ((bank.re, products_re), (bank.im, products_im)):
            total = part[region] + products
            clipped = np.clip(total, -(1 << 31), (1 << 31) - 1)
            if (clipped != total).any():
                self.status |= ACC_SAT
            part[region] = clipped

    def run_cells(self, samples):
        """Filter and train the complete cells of the current CPI; return outputs."""
        cells = self.applied.cells
        count = len(samples)
        if count > 2 * cells:
            self.status |= OVERRUN
            count = 2 * cells
            samples = samples[:count]
        if count == 0:
            return []
        index = np.arange(count)
        beams = index // cells
        ranges = index % cells
        regions = np.array([beam * 6 + region_of(self.applied.bounds[beam], x)
                            for beam, x in zip(beams, ranges)], dtype=np.int64)

        weights = self.weight_sets[self.active][regions]
        results = filter_cells(samples, weights)

        training = np.nonzero(ranges % 4 == 0)[0]
        if len(training):
            products_re, products_im = covariance_products(samples[training])
            for n, cell in enumerate(training):
                self.accumulate(int(regions[cell]), products_re[n], products_im[n])

        outputs = []
        for cell in range(count):
            for f in range(FILTERS):
                outputs.append((int(beams[cell]), int(ranges[cell]), f,
                                int(results[cell, f, 0]), int(results[cell, f, 1])))
        return outputs

    def run(self, beats, cfg_lines):
        """beats: (sof, data) pairs; cfg_lines: (when, addr, data). Returns the outputs."""
        starts = [n for n, (sof, _) in enumerate(beats) if sof]
        cfg_lines = list(cfg_lines)
        if [when & 0x7F for when, _, _ in cfg_lines] != sorted(when & 0x7F for when, _, _ in cfg_lines):
            raise ValueError("cfg lines are not in CPI order")
        outputs = []
        for k, start in enumerate(starts):
            while cfg_lines and cfg_lines[0][0] & 0x7F <= k:
                _, addr, data = cfg_lines.pop(0)
                self.ring_write(addr, data)
            self.start_cpi()

            end = starts[k + 1] if k + 1 < len(starts) else len(beats)
            data = np.array([d for _, d in beats[start:end]], dtype=np.int64)
            complete = len(data) // TAPS
            partial = len(data) % TAPS
            if partial and k + 1 < len(starts):
                if complete >= 2 * self.applied.cells:
                    raise ValueError("partial cell past 2N at a sof is not defined")
                self.status |= SOF_DROP
            outputs += self.run_cells(unpack_samples(data[:complete * TAPS]).reshape(-1, TAPS, 2))
        return outputs


# PACKING

def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    i = (words >> 16) & 0xFFFF
    q = words & 0xFFFF
    i = np.where(i >= 0x8000, i - 0x10000, i)
    q = np.where(q >= 0x8000, q - 0x10000, q)
    return np.stack([i, q], axis=-1)


def pack_samples(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return ((samples[..., 0] & 0xFFFF) << 16) | (samples[..., 1] & 0xFFFF)


def run_case(beats, cfg_lines):
    core = Core()
    outputs = core.run(beats, cfg_lines)
    return outputs, core.status & STICKY, core
