#!/usr/bin/env python3
import math
import pathlib
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dfb_model as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 32767
SPREAD = 0.01                    # clutter spread, fraction of the PRF
CELL_CYCLES = 32
REGION_SOLVE_CYCLES = 4000       # budget of one trained region
DFT_REGION_CYCLES = 64


# SETTINGS

def settings(cells=None, bounds0=None, bounds1=None, load_factor=None, load_floor=None):
    writes = []
    if cells is not None:
        writes.append((model.ADDR_CELLS, cells - 1))
    for base, bounds in ((model.ADDR_BOUND0, bounds0), (model.ADDR_BOUND1, bounds1)):
        if bounds is not None:
            writes += [(base + k, bounds[k]) for k in range(5)]
    if load_factor is not None:
        writes.append((model.ADDR_LOAD_FACTOR, model.float_to_fp32(load_factor)))
    if load_floor is not None:
        writes.append((model.ADDR_LOAD_FLOOR, model.float_to_fp32(load_floor)))
    return writes


DEFAULT_SETTINGS = [(addr, data) for addr, data in sorted(model.DEFAULT_REGISTERS.items())]


# SIGNALS

def noise(rng, cells, rms):
    scale = rms / np.sqrt(2)
    return scale * (rng.standard_normal((cells, 8)) + 1j * rng.standard_normal((cells, 8)))


def clutter(rng, cells, rms, doppler=0.0, spread=SPREAD):
    # AR(1) in slow time, pole radius from a Gaussian spectrum of this spread
    rho = np.exp(-2 * np.pi ** 2 * spread ** 2)
    drive = noise(rng, cells, rms)
    process = np.empty_like(drive)
    process[:, 0] = drive[:, 0]
    for t in range(1, 8):
        process[:, t] = rho * process[:, t - 1] + np.sqrt(1 - rho ** 2) * drive[:, t]
    return process * np.exp(2j * np.pi * doppler * np.arange(8))


def tone(amplitude, doppler_bin, phase=0.0):
    return amplitude * np.exp(1j * (2 * np.pi * doppler_bin * np.arange(8) / 8 + phase))


def quantize(signal):
    parts = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1)
    return np.clip(parts, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


def full_scale_clutter(rng, cells):
    """Clipped full-scale clutter whose tap 0 is exactly -32768 - 32768j."""
    rho = np.exp(-2 * np.pi ** 2 * SPREAD ** 2)
    process = np.empty((cells, 8), dtype=complex)
    process[:, 0] = -(FULL_SCALE + 1) * (1 + 1j)
    drive = noise(rng, cells, 2 * (FULL_SCALE + 1))
    for t in range(1, 8):
        process[:, t] = rho * process[:, t - 1] + np.sqrt(1 - rho ** 2) * drive[:, t]
    return quantize(process)


def aligned_cell(weights):
    """Full-scale sample whose parts follow the signs of one filter's weights."""
    return np.where(weights >= 0, FULL_SCALE, -FULL_SCALE - 1)


def cell_regions(cells, bounds, count=None):
    count = 2 * cells if count is None else count
    return np.array([(n // cells) * 6 + model.region_of(bounds[n // cells], n % cells)
                     if n < 2 * cells else -1 for n in range(count)])


def scene(rng, cells, bounds, noise_rms, clutter_by_region=None, targets=(), count=None):
    """Noise, per-region clutter {region: (rms, doppler)} and (cell, bin, amplitude) targets."""
    count = 2 * cells if count is None else count
    signal = noise(rng, count, noise_rms)
    regions = cell_regions(cells, bounds, count)
    for region, (rms, doppler) in (clutter_by_region or {}).items():
        mask = regions == region
        if mask.any():
            signal[mask] += clutter(rng, int(mask.sum()), rms, doppler)
    for cell, doppler_bin, amplitude in targets:
        signal[cell] += tone(amplitude, doppler_bin, rng.uniform(0, 2 * np.pi))
    return quantize(signal)


def random_targets(rng, count, number, low, high):
    return [(int(rng.integers(count)), int(rng.integers(8)), float(rng.uniform(low, high)))
            for _ in range(number)]


# CASE BUILDING

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.beats = []
        self.cfg = []
        self.cpis = 0

    def configure(self, writes, held=False):
        when = self.cpis | (0x80 if held else 0)
        self.cfg += [(when, addr, data) for addr, data in writes]
        self.cfg.append((when, model.ADDR_COMMIT, 1))

    def junk(self, count):
        words = self.rng.integers(0, 1 << 32, count)
        self.beats += [(0, int(word)) for word in words]

    def cpi(self, samples, partial=0):
        words = [int(word) for word in model.pack_samples(samples).reshape(-1)]
        words += [int(word) for word in self.rng.integers(0, 1 << 32, partial)]
        self.beats.append((1, words[0]))
        self.beats += [(0, word) for word in words[1:]]
        self.cpis += 1

    def simulate(self):
        return model.run_case(self.beats, self.cfg)


def write_case(case):
    outputs, status, core = case.simulate()
    if not case.cfg or not outputs:
        raise ValueError(f"{case.name}: every file must hold at least one line")

    meta = [len(case.beats), len(outputs), len(case.cfg), status, case.cpis, 0, 0, 0]
    lines = {
        "meta": [f"{word:08x}" for word in meta],
        "beats": [f"{sof << 32 | data:09x}" for sof, data in case.beats],
        "cfg": [f"{when << 40 | addr << 32 | data:012x}" for when, addr, data in case.cfg],
        "outs": [f"{beam << 64 | x << 51 | f << 48 | (i & 0xFFFFFF) << 24 | (q & 0xFFFFFF):017x}"
                 for beam, x, f, i, q in outputs],
    }
    for kind, text in lines.items():
        (CASES / f"{case.name}.{kind}.hex").write_text("\n".join(text) + "\n")

    cycles = len(case.beats) // 8 * CELL_CYCLES
    cycles += sum(trained * REGION_SOLVE_CYCLES + (12 - trained) * DFT_REGION_CYCLES
                  for trained in core.trained)
    flags = [name for bit, name in enumerate(("sof_drop", "overrun", "acc_sat", "weight_sat",
                                              "solve_fail")) if status >> bit & 1]
    print(f"{case.name:13s} beats {len(case.beats):7d}  outputs {len(outputs):7d}  "
          f"cfg {len(case.cfg):3d}  cpis {case.cpis:2d}  status 0x{status:02x} "
          f"({','.join(flags) or 'none'})  adaptive {sum(map(len, core.solved)):3d}  "
          f"cycles ~{cycles}")
    return core


# CASES

def workload():
    case = Case("workload", 101)
    cells = 64
    bounds = ((10, 22, 30, 41, 52), (6, 18, 33, 45, 57))
    clutter_map = {0: (5700.0, 0.0), 1: (1000.0, 0.0), 3: (1600.0, 0.25),
                   6: (3200.0, 0.0), 10: (560.0, 0.0)}
    case.configure(settings(cells, *bounds, load_factor=0.005, load_floor=4.0))
    for k in range(6):
        if k == 3:
            case.configure(settings(load_factor=0.02))
        targets = random_targets(case.rng, 2 * cells, 12, 100.0, 3000.0)
        case.cpi(scene(case.rng, cells, bounds, 32.0, clutter_map, targets))
    return case


def sof_mid():
    case = Case("sof_mid", 102)
    cells = 16
    bounds = ((4, 9, 13, 100, 200), (4, 9, 13, 100, 200))
    clutter_map = {0: (900.0, 0.0), 2: (300.0, 0.1), 7: (600.0, 0.0)}
    case.configure(settings(cells, *bounds, load_floor=16.0))

    # the dropped cell is a training cell at odd positions
    for position in range(1, 8):
        complete = 20 if position % 2 else 21
        samples = scene(case.rng, cells, bounds, 64.0, clutter_map,
                        random_targets(case.rng, complete, 4, 100.0, 1000.0), count=complete)
        case.cpi(samples, partial=position)

    for count in (2 * cells + 3, 2 * cells):
        case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                       random_targets(case.rng, count, 4, 100.0, 1000.0), count=count))
    return case


def short():
    case = Case("short", 103)
    case.junk(3)
    defaults = (model.DEFAULT_BOUNDS, model.DEFAULT_BOUNDS)

    for cells in (1, 2):
        case.configure(settings(cells, load_floor=16.0))
        case.cpi(scene(case.rng, cells, defaults, 64.0, {0: (2000.0, 0.0), 6: (1000.0, 0.1)},
                       [(0, 3, 500.0)]))

    # out of order: beam 0 regions 0..4 by range, beam 1 all in region 2
    bounds = ((3, 1, 9, 2, 4), (0, 0, 6, 5, 5))
    case.configure(settings(5, *bounds))
    clutter_map = {0: (1500.0, 0.0), 4: (700.0, 0.2), 8: (1200.0, 0.0)}
    for _ in range(4):
        case.cpi(scene(case.rng, 5, bounds, 64.0, clutter_map,
                       random_targets(case.rng, 10, 2, 200.0, 800.0)))
    return case


def big_n():
    case = Case("big_n", 104)
    cells = 8189
    bounds = (model.DEFAULT_BOUNDS, model.DEFAULT_BOUNDS)
    clutter_map = {0: (3000.0, 0.0), 1: (1000.0, 0.0), 2: (300.0, 0.125), 3: (100.0, 0.0),
                   5: (500.0, 0.375), 6: (2000.0, 0.0), 8: (400.0, 0.25), 11: (50.0, 0.0)}
    case.configure(settings(cells, load_floor=16.0))
    case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                   random_targets(case.rng, 2 * cells, 200, 50.0, 3000.0)))

    # short CPIs with every region present, so the big CPI's weights show
    cells = 16
    bounds = ((3, 6, 9, 12, 14), (3, 6, 9, 12, 14))
    case.configure(settings(cells, *bounds, load_factor=0.003))
    for _ in range(3):
        case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                       random_targets(case.rng, 2 * cells, 8, 50.0, 3000.0)))
    return case


def zero_noise():
    case = Case("zero_noise", 105)
    cells = 16
    bounds = ((1, 5, 9, 13, 16), (1, 5, 9, 13, 16))     # one training cell per region
    case.configure(settings(cells, *bounds))
    case.cpi(np.zeros((2 * cells, 8, 2), dtype=np.int64))
    case.cpi(quantize(noise(case.rng, 2 * cells, 4.0)))

    clutter_map = {region: (1000.0, 0.05 * region) for region in range(12)}
    case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map))
    case.configure(settings(load_factor=0.0, load_floor=16.0))
    case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map))
    case.configure(settings(load_floor=0.0))
    for _ in range(2):
        case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                       random_targets(case.rng, 2 * cells, 6, 200.0, 1000.0)))
    return case


def clutter_tones():
    case = Case("clutter", 106)
    noise_rms = 8.0
    clutter_rms = noise_rms * 10 ** (50 / 20)
    single = ((100, 200, 300, 400, 500), (100, 200, 300, 400, 500))

    # one tone a cell, bin = range mod 8, reset weights
    cells = 16
    case.configure(settings(cells, *single))
    case.cpi(quantize(np.array([tone(4000.0, n % 8) for n in range(2 * cells)])))

    # 50 dB zero-Doppler clutter, a target at every bin in both beams
    cells = 64
    strong = {0: (clutter_rms, 0.0), 6: (clutter_rms, 0.0)}
    targets = [(beam * cells + 8 * f + 3, f, 1000.0) for beam in (0, 1) for f in range(8)]
    case.configure(settings(cells, load_factor=0.001))
    case.cpi(scene(case.rng, cells, single, noise_rms, strong, targets))

    # 2,048 full-scale training cells reach the accumulator limit in region 0
    case.configure(settings(8192, (8191,) * 5, (8191,) * 5))
    case.cpi(full_scale_clutter(case.rng, 8192))

    # unit gain on clutter in beam 0, full-scale clutter trains beam 1
    case.configure(settings(cells, *single, load_factor=0.0))
    samples = scene(case.rng, cells, single, noise_rms, {0: (clutter_rms, 0.0)}, targets[:8])
    samples[cells:] = quantize(clutter(case.rng, cells, 16000.0, spread=0.003)
                               + noise(case.rng, cells, 2.0))
    case.cpi(samples)
    case.cpi(scene(case.rng, cells, single, noise_rms, strong, targets))

    # full-scale cells matched to the largest weights of beam 1
    _, status, core = case.simulate()
    weights = core.weight_sets[core.active ^ 1][6]
    strongest = int(np.abs(weights).sum(axis=(1, 2)).argmax())
    if not status & model.WEIGHT_SAT or np.abs(weights[strongest]).sum() * FULL_SCALE < 1 << 33:
        raise ValueError("clutter: the beam 1 solve does not saturate")
    samples = scene(case.rng, cells, single, noise_rms, strong, targets)
    samples[cells + 1::4] = aligned_cell(weights[strongest])
    samples[cells + 3::4] = -1 - aligned_cell(weights[strongest])
    case.cpi(samples)
    return case


def trained_once():
    case = Case("trained_once", 107)
    bounds = ((8, 16, 24, 26, 29), (8, 16, 24, 26, 29))
    clutter_map = {0: (800.0, 0.0), 5: (2000.0, 0.25), 6: (500.0, 0.0), 11: (1500.0, -0.25)}

    # region 5 (x >= 29) is trained by x = 32 only while N = 33
    case.configure(settings(33, *bounds, load_floor=16.0))
    case.cpi(scene(case.rng, 33, bounds, 64.0, clutter_map))
    case.configure(settings(32))
    for _ in range(4):
        targets = [(30, 2, 800.0), (32 + 31, 6, 800.0)]
        case.cpi(scene(case.rng, 32, bounds, 64.0, clutter_map, targets))
    return case


def commit_sof():
    case = Case("commit_sof", 108)
    cells = 64
    first = ((8, 20, 30, 40, 50), (8, 20, 30, 40, 50))
    second = ((16, 24, 36, 48, 60), (4, 12, 28, 44, 52))
    clutter_map = {region: (300.0 + 150.0 * region, 0.08 * (region % 6)) for region in range(12)}
    case.configure(settings(cells, *first, load_floor=16.0))
    for k in range(5):
        if k == 2:
            case.configure(settings(bounds0=second[0], bounds1=second[1], load_factor=0.05),
                           held=True)
        bounds = first if k < 2 else second
        case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                       random_targets(case.rng, 2 * cells, 6, 100.0, 1500.0)))
    return case


def reset_core():
    case = Case("reset_core", 109)
    cells = 20
    bounds = ((5, 9, 13, 17, 100), (2, 6, 10, 14, 18))
    clutter_map = {0: (1000.0, 0.0), 2: (400.0, 0.2), 7: (700.0, 0.0), 9: (300.0, -0.1)}
    case.configure(settings(cells, *bounds, load_factor=0.02, load_floor=24.0))
    for _ in range(4):
        case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                       random_targets(case.rng, 2 * cells, 4, 100.0, 1500.0)))
    return case


def reset_ring():
    case = Case("reset_ring", 110)
    cells = 24
    bounds = ((4, 8, 12, 16, 20), (3, 7, 11, 15, 19))
    clutter_map = {region: (800.0 + 100.0 * region, 0.05 * (region % 4)) for region in range(12)}
    case.configure(settings(cells, *bounds, load_factor=0.03, load_floor=32.0))
    for _ in range(2):
        case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                       random_targets(case.rng, 2 * cells, 4, 100.0, 1500.0)))

    # The ring reset commits the defaults, so these lines are listed for the
    # model only and the bench skips them.
    case.configure(DEFAULT_SETTINGS)
    defaults = (model.DEFAULT_BOUNDS, model.DEFAULT_BOUNDS)
    for _ in range(2):
        case.cpi(scene(case.rng, 8192, defaults, 64.0, clutter_map,
                       random_targets(case.rng, 40, 4, 100.0, 1500.0), count=40))
    return case


def reset_both():
    case = Case("reset_both", 111)
    cells = 16
    bounds = ((2, 5, 8, 11, 14), (2, 5, 8, 11, 14))
    clutter_map = {0: (1500.0, 0.0), 1: (600.0, 0.1), 7: (900.0, 0.0)}
    case.configure(settings(cells, *bounds, load_factor=0.02, load_floor=12.0))
    for _ in range(3):
        case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                       random_targets(case.rng, 2 * cells, 4, 100.0, 1500.0)))
    return case


def last_cell():
    case = Case("last_cell", 113)
    cells = 16
    bounds = ((0, 0, 0, 0, 0), (0, 0, 0, 0, 0))
    clutter_map = {5: (4000.0, 0.1), 11: (3000.0, -0.2)}
    case.configure(settings(cells, *bounds, load_factor=0.01, load_floor=16.0))
    for _ in range(5):
        case.cpi(scene(case.rng, cells, bounds, 64.0, clutter_map,
                       random_targets(case.rng, 2 * cells, 4, 200.0, 1500.0)))
    return case


def ring_sweep():
    case = Case("ring_sweep", 114)
    defaults = (model.DEFAULT_BOUNDS, model.DEFAULT_BOUNDS)
    case.configure(DEFAULT_SETTINGS)
    for _ in range(16):
        case.cpi(scene(case.rng, 8192, defaults, 64.0, {0: (3000.0, 0.15)},
                       random_targets(case.rng, 12, 2, 200.0, 1500.0), count=12))
    return case


def power_sample(power):
    """(I, Q) whose rounded covariance product (I^2 + Q^2 + 1024) >> 11 is power."""
    low, high = power * 2048 - 1024, power * 2048 + 1023
    i = math.isqrt(high)
    while True:
        rest = max(low - i * i, 0)
        q = math.isqrt(rest)
        q += q * q < rest
        if i * i + q * q <= high:
            if max(i, q) > FULL_SCALE:
                raise ValueError(f"no sample for power {power}")
            return i, q
        i -= 1


def tie_factor(smallest, total, above):
    """Loading factor whose product with the mean total / 8 is exactly -(smallest - ulp/2 + above * ulp)."""
    ulp = Fraction(2) ** (smallest.bit_length() - 24)
    factor = -(smallest - ulp / 2 + above * ulp) / Fraction(total, 8)
    if Fraction(model.fp32_to_float(model.float_to_fp32(float(factor)))) != factor:
        raise ValueError(f"loading factor {factor} is not an FP32 number")
    return float(factor)


def diagonal_cells(rng, cells, smallest, total, tap):
    """Cells whose training cells give a diagonal covariance, smallest entry at tap."""
    rest = total - smallest
    powers = [rest // 7 + (k < rest % 7) for k in range(7)]
    powers.insert(tap, smallest)
    if min(powers[:tap] + powers[tap + 1:]) <= smallest:
        raise ValueError("the other diagonal entries must be larger")
    samples = quantize(noise(rng, cells, 500.0))
    samples[::4] = 0
    for t, power in enumerate(powers):
        samples[4 * t, t] = power_sample(power)
    return samples


def ties():
    case = Case("ties", 112)
    cells = 32
    bounds = ((cells,) * 5, (cells,) * 5)

    # Loading product exactly on the tie below the smallest diagonal entry, with a tiny
    # floor of the other sign, so the load rounds down and the region is solved. Rounding
    # up would leave a zero pivot.
    exact = tie_factor(1000, 22528, 0)
    case.configure(settings(cells, *bounds, load_factor=exact, load_floor=2.0 ** -100))
    case.cpi(diagonal_cells(case.rng, cells, 1000, 22528, 5))

    # Product 2^-14 ulp above the tie, so the load rounds up to a zero pivot and the solve
    # fails. Rounding down would solve the region.
    above = tie_factor(104039, 2097162, Fraction(1, 1 << 14))
    case.cpi(diagonal_cells(case.rng, cells, 104039, 2097162, 2))
    case.configure(settings(load_factor=above))

    # Two CPIs that show the weights of each solve, with zero training cells
    for _ in range(2):
        samples = quantize(noise(case.rng, cells, 2000.0))
        samples[::4] = 0
        case.cpi(samples)

    _, _, core = case.simulate()
    if core.solved[1:3] != [[0], []]:
        raise ValueError(f"ties: adaptive regions {core.solved}, expected region 0 and then none")
    return case


BUILDERS = (workload, sof_mid, short, big_n, zero_noise, clutter_tones, trained_once,
            commit_sof, reset_core, reset_ring, reset_both, ties, last_cell, ring_sweep)

README = """\
Test cases
==========

These files are generated by ``model/gen_cases.py`` from the reference model
in ``model/dfb_model.py``. They are generated, so do not edit them. Run
``python3 model/gen_cases.py`` from the repository root to rebuild them, and
the same bytes come out on every run.

Files
-----

Every case NAME has four plain hex files with one word a line, read with
``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - contents
   * - NAME.meta.hex
     - 32 bits
     - beats, expected outputs, cfg lines, expected STATUS bits 4:0, CPIs
       (sof beats), then three zero words
   * - NAME.beats.hex
     - 36 bits
     - stream_sof in bit 32, stream_data in 31:0, in stream order
   * - NAME.cfg.hex
     - 48 bits
     - when in 47:40, register address in 39:32, data in 31:0
   * - NAME.outs.hex
     - 68 bits
     - beam in bit 64, range in 63:51, filter in 50:48, I in 47:24, Q in
       23:0, in output order

A cfg line with when = k is written before the sof beat of CPI k is
offered, and a COMMIT among them is polled until bit 0 reads 0. Lines with
when = 0x80 | k are written while the sof beat of CPI k is held, without
waiting. The expected STATUS holds once the solver is idle (STATUS bit 7
low) after the last output, because the last solve runs on after the last
beat.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - contents
   * - workload
     - six CPIs of N = 64 with clutter, targets and noise, used by the
       workload and backpressure runs
   * - sof_mid
     - a sof at beat positions 1 to 7 of a cell (a training cell at the odd
       positions), then 2N + 3 cells in one CPI
   * - short
     - three beats before the first sof, CPIs of N = 1, 2 and 5, boundaries
       out of order and regions without a training cell
   * - big_n
     - one CPI of N = 8,189, then three CPIs of N = 16 that use its weights
   * - zero_noise
     - an all-zero CPI, a CPI of 4 LSB noise, then one training cell a
       region solved with loading factor 0, first with a floor of 16 and
       then with no floor (solve_fail)
   * - clutter
     - a tone at every bin with the reset weights, 50 dB clutter with a
       target at every bin, 2,048 full-scale training cells (acc_sat),
       full-scale clutter that saturates weights, and cells matched to
       those weights that saturate outputs
   * - trained_once
     - region 5 of each beam is trained in CPI 0 only, so CPI 2 uses its
       adaptive weights and CPIs 1, 3 and 4 the DFT weights
   * - commit_sof
     - new boundaries and loading written while the sof of CPI 2 is held
   * - reset_core
     - a non-default set committed before the core reset, four CPIs after
   * - reset_ring
     - a non-default set in CPIs 0 and 1, the reset values from CPI 2
   * - reset_both
     - a non-default set written after the resets, three short CPIs
   * - ties
     - diagonal covariances with a negative loading factor, whose loading
       product falls exactly on an FP32 rounding tie in one CPI and
       2^-14 ulp above one in the next, so that the rounding decides
       between a solved region and a zero pivot. The zero_noise run
       streams it after zero_noise.
   * - last_cell
     - every boundary 0, so region 0 is never trained and its DFT weights
       are the solver's first writes; regions 5 and 11 carry clutter. The
       commit_sof run streams it after commit_sof, with the last cell of
       each CPI sent once the solver is idle and the next sof right behind
       it, and filt_ready held low over the last cell of CPI 3
   * - ring_sweep
     - sixteen CPIs of 12 cells with the reset values. The reset_ring run
       streams it after reset_ring and, before each sof from CPI 1 on,
       commits a different set and cuts its transfer with a ring reset,
       at a new clk phase each time, so each CPI must use the defaults

In reset_ring the cfg lines with when = 2 write the reset values and a
COMMIT. The ring reset is pulsed during CPI 1 and must commit the same set,
so the bench skips those lines in that run.
"""


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for builder in BUILDERS:
        write_case(builder())
    (CASES / "README.rst").write_text(README)


if __name__ == "__main__":
    main()
