"""QAM sweep programming on ideal symbols: fourth-power metric per dwell, wrong-seed rates, corner errors at a seed."""

import argparse

import numpy as np

import runs as R
from grades import G142, G160
from stimulus import CORNER_LEVEL

ORDERS = (16, 64, 256)
SYMBOL_RATE = R.QAM_SLOW

# the acquisition run's grid and QAM carriers
STEPS = 16
GRID_START_HZ = -200e3
GRID_STEP_HZ = 25e3
CARRIERS_HZ = (-178e3, -22e3, 79e3)

# the design review's case: 64-QAM channel 2 at -22 kHz, dwell 48
REVIEW = (64, -22e3, 48, (2, 4, 8))

# at most 1% of sweeps per channel seed more than half a step from the carrier
TARGET_RATE = 0.01
DWELL = 64
MAX_PASSES = 6
PASSES = 4
LOCK_ERR = 200
LOCK_ERRS = (1000, 400, 300, 200)
LOCK_ON, LOCK_OFF = 24, 8
THRESHOLDS = {16: 2800, 64: 2800, 256: 3000}
# carrier gains of the model's runs by order: 4, 10 in acquisition, 6, 12 in qam256_offset
GAINS = {16: R.CARRIER_GAINS, 64: R.CARRIER_GAINS, 256: (6, 12)}

# seeds in TRACK: right ones (within half a step) and wrong ones, one, two and six steps off
RIGHT_OFFSETS_HZ = (0.0, 6.25e3, 12.5e3)
WRONG_OFFSETS_HZ = (25e3, 50e3, 150e3)
TRACK_SYMBOLS = 2500
TRACK_TRIALS = 200
LOOP_DELAY = 2


def rsh(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def fourth_power(z_i, z_q):
    """z^4 of u_fd4 on integer arrays, bit-exact to datapath.fourth_power."""
    z2_i = sat(rsh(z_i * z_i - z_q * z_q, 8), 16)
    z2_q = sat(rsh(z_i * z_q, 7), 16)
    return sat(rsh(z2_i * z2_i - z2_q * z2_q, 18), 16), sat(rsh(z2_i * z2_q, 17), 16)


def levels(order):
    """Rail levels of a square QAM constellation with the corner points at +/-CORNER_LEVEL."""
    side = int(round(np.sqrt(order)))
    return np.arange(-(side - 1), side, 2) * (CORNER_LEVEL / (side - 1))


def symbols(rng, order, shape):
    """Ideal QAM symbols, uniform over the constellation, as complex floats."""
    rail = levels(order)
    return rail[rng.integers(0, len(rail), shape)] + 1j * rail[rng.integers(0, len(rail), shape)]


def rounded(z):
    """Derotator output: S12 integer rails."""
    return (np.clip(np.floor(z.real + 0.5), -2048, 2047).astype(np.int64),
            np.clip(np.floor(z.imag + 0.5), -2048, 2047).astype(np.int64))


def dwell_metrics(rng, order, offset_hz, dwell, count):
    """Metrics |s_i| + |s_q| of count dwells of dwell symbols at residual carrier offsets, each at a random phase.

    offset_hz is a scalar or an array; the result has the shape offset_hz.shape + (count,).
    """
    base = np.shape(offset_hz)
    offset = np.reshape(offset_hz, base + (1, 1))
    spin = np.exp(2j * np.pi * offset * np.arange(dwell) / SYMBOL_RATE)
    start = np.exp(1j * rng.uniform(0, 2 * np.pi, base + (count, 1)))
    z4_i, z4_q = fourth_power(*rounded(symbols(rng, order, base + (count, dwell)) * (spin * start)))
    # u_fd4's sums saturate at each add; no dwell used here comes near 2^15, which this checks
    if np.abs(np.cumsum(z4_i, axis=-1)).max() >= 1 << 15 or np.abs(np.cumsum(z4_q, axis=-1)).max() >= 1 << 15:
        raise ValueError("a dwell reaches the saturation of the fourth-power sums")
    return np.abs(z4_i.sum(axis=-1)) + np.abs(z4_q.sum(axis=-1))


class Grid:
    """Sweep steps of one grade as the block computes them, fs(k) = f_start + k f_step in carrier words."""

    def __init__(self, grade):
        self.grade = grade
        start = R.frequency_word(GRID_START_HZ, grade)
        step = R.frequency_word(GRID_STEP_HZ, grade)
        self.steps_hz = np.array([R.frequency_hz(start + k * step, grade) for k in range(STEPS)])
        self.step_hz = R.frequency_hz(step, grade)


def seed_offsets(rng, order, grid, carrier_hz, passes, dwell, trials, chunk=500):
    """Distance (Hz) from the carrier of the step that the peak search seeds, after 1 to passes passes.

    Returns an array of passes x trials. The SRAM word of a step sums its passes' metrics; ties keep the lowest
    step, as in PEAK.
    """
    found = []
    for first in range(0, trials, chunk):
        count = min(chunk, trials - first)
        metrics = dwell_metrics(rng, order, carrier_hz - grid.steps_hz, dwell, count * passes)
        words = np.cumsum(metrics.reshape(STEPS, count, passes), axis=-1)
        found.append(np.argmax(words, axis=0).T)
    return np.abs(grid.steps_hz[np.concatenate(found, axis=1)] - carrier_hz)


def rates(offsets, grid):
    """Share of sweeps seeded more than half a step from the carrier, and one step or more from it, per pass count."""
    return (offsets > grid.step_hz / 2).mean(axis=-1), (offsets >= grid.step_hz).mean(axis=-1)


def track(rng, order, grade, offset_hz, trials=TRACK_TRIALS, count=TRACK_SYMBOLS):
    """Carrier loop in TRACK from a seed offset_hz below the carrier, on ideal symbols, sample by sample.

    The NCO steps every sample and a symbol falls on every Fs / Rsym samples. A corner point's update acts from
    LOOP_DELAY samples later; a symbol without a carrier error keeps cint and cfreq. Returns the corner errors
    (trials x symbols, 0 off the corner points), the corner-point mask and the last offset of the loop from the
    carrier in Hz.
    """
    kpc, kic = GAINS[order]
    fs = grade.sample_rate(R.NUM_CH)
    symbol_at = np.floor(np.arange(count) * fs / SYMBOL_RATE).astype(int)
    carrier = offset_hz / fs * 2 ** 20
    cint = np.zeros(trials, dtype=np.int64)
    cfreq = np.zeros(trials, dtype=np.int64)
    pending = []
    phase = rng.uniform(0, 2 * np.pi, trials)
    data = symbols(rng, order, (trials, count))
    errors = np.zeros((trials, count), dtype=np.int64)
    corner = np.zeros((trials, count), dtype=bool)
    n = 0
    for sample in range(symbol_at[-1] + 1):
        if pending and pending[0][0] == sample:
            cfreq = pending.pop(0)[1]
        if symbol_at[n] == sample:
            z_i, z_q = rounded(data[:, n] * np.exp(1j * phase))
            corner[:, n] = rsh(z_i * z_i + z_q * z_q, 8) >= THRESHOLDS[order]
            error = sat(np.where(z_i >= 0, 1, -1) * z_q - np.where(z_q >= 0, 1, -1) * z_i, 12)
            errors[:, n] = np.where(corner[:, n], error, 0)
            cint = np.where(corner[:, n], sat(cint + rsh(errors[:, n] * 256, kic), 20), cint)
            update = np.where(corner[:, n], sat(rsh(cint, 4) + rsh(errors[:, n] * 16, kpc), 16), cfreq)
            pending.append((sample + LOOP_DELAY, update))
            n = min(n + 1, count - 1)
        phase = phase + 2 * np.pi * (carrier - cfreq) / 2 ** 20
    return errors, corner, (carrier - cfreq) / 2 ** 20 * fs


def lock_bits(errors, corner, lock_err):
    """Lock bit after each symbol from the QAM lock detector with LOCK_ON and LOCK_OFF."""
    trials, count = errors.shape
    bit = np.zeros(trials, dtype=bool)
    cnt = np.zeros(trials, dtype=np.int64)
    history = np.zeros((trials, count), dtype=bool)
    for n in range(count):
        step = np.where(np.abs(errors[:, n]) < lock_err, 1, -1)
        cnt = np.where(corner[:, n], np.clip(cnt + step, 0, 31), cnt)
        bit = np.where(cnt >= LOCK_ON, True, np.where(cnt <= LOCK_OFF, False, bit))
        history[:, n] = bit
    return history


def print_metrics(rng, grid):
    print(f"Metric per dwell on ideal symbols at {SYMBOL_RATE / 1e6:.3f} Msym/s, mean +/- standard deviation:")
    for dwell in (REVIEW[2], DWELL):
        for order in ORDERS:
            cells = []
            for steps in (0, 1, 2, 6):
                m = dwell_metrics(rng, order, steps * grid.step_hz, dwell, 20000)
                cells.append(f"{steps} steps off {m.mean():4.0f} +/- {m.std():3.0f}")
            print(f"  D {dwell:3d}, {order:3d}-QAM: " + ", ".join(cells))


def print_review(rng, grid, trials):
    order, carrier, dwell, passes = REVIEW
    offsets = seed_offsets(rng, order, grid, carrier, max(passes), dwell, trials)
    wrong, far = rates(offsets, grid)
    print(f"Design review's case, {order}-QAM at {carrier / 1e3:+.0f} kHz, D {dwell}, {trials} sweeps:")
    for p in passes:
        print(f"  P {p}: seed more than half a step off {wrong[p - 1]:6.2%}, one step or more off {far[p - 1]:6.2%}")


def print_passes(rng, grid, trials):
    """Wrong-seed rates at DWELL for 1 to MAX_PASSES passes, worst of the run's carriers; returns the chosen P."""
    print(f"Seeds more than half a step off (one step or more off) at D {DWELL}, worst of the carriers "
          f"{', '.join(f'{c / 1e3:+.0f}' for c in CARRIERS_HZ)} kHz, {grid.grade.name}, {trials} sweeps each:")
    needed = {}
    for order in ORDERS:
        worst = np.zeros((2, MAX_PASSES))
        for carrier in CARRIERS_HZ:
            worst = np.maximum(worst, rates(seed_offsets(rng, order, grid, carrier, MAX_PASSES, DWELL, trials), grid))
        meets = [p + 1 for p in range(MAX_PASSES) if worst[0, p] <= TARGET_RATE]
        needed[order] = meets[0] if meets else None
        cells = [f"P {p + 1} {worst[0, p]:6.2%} ({worst[1, p]:5.2%})" for p in range(MAX_PASSES)]
        print(f"  {order:3d}-QAM: " + ", ".join(cells) + f"; fewest passes within {TARGET_RATE:.0%}: {needed[order]}")
    return max(p for p in needed.values() if p is not None) if all(needed.values()) else None


def print_grade(rng, grid, trials):
    print(f"P {PASSES}, D {DWELL} at {grid.grade.name}, {trials} sweeps each:")
    for order in ORDERS:
        cells = []
        for carrier in CARRIERS_HZ:
            wrong, far = rates(seed_offsets(rng, order, grid, carrier, PASSES, DWELL, trials), grid)
            cells.append(f"{carrier / 1e3:+.0f} kHz {wrong[-1]:6.2%} ({far[-1]:5.2%})")
        print(f"  {order:3d}-QAM: " + ", ".join(cells))


def print_tracking(rng, grade):
    """Corner errors and lock bits in TRACK from right and wrong seeds; returns the latest lock of 16- and 64-QAM."""
    print(f"TRACK from a seed, {TRACK_TRIALS} trials of {TRACK_SYMBOLS} symbols, KPC, KIC of the runs, {grade.name}; "
          f"per LOCK_ERR: share with the lock bit 1 at the end, latest first lock, share with the lock bit ever 1 "
          f"while the loop ends more than half a step off:")
    latest = 0
    for order in ORDERS:
        for offset in RIGHT_OFFSETS_HZ + WRONG_OFFSETS_HZ:
            errors, corner, last = track(rng, order, grade, offset)
            pulled = np.abs(last) <= GRID_STEP_HZ / 2
            magnitude = np.abs(errors[corner])
            cells = []
            for lock_err in LOCK_ERRS:
                bits = lock_bits(errors, corner, lock_err)
                locked = bits.any(axis=1)
                first = np.argmax(bits, axis=1)[locked].max() if locked.any() else "-"
                false = (locked & ~pulled).mean()
                cells.append(f"{lock_err}: {bits[:, -1].mean():4.0%} by {first}, false {false:3.0%}")
                if lock_err == LOCK_ERR and order != 256 and offset in RIGHT_OFFSETS_HZ:
                    latest = max(latest, first if locked.all() else TRACK_SYMBOLS)
            under = np.mean(magnitude < LOCK_ERR)
            print(f"  {order:3d}-QAM {GAINS[order]}, {offset / 1e3:5.1f} kHz off: pulled in {pulled.mean():4.0%}, "
                  f"|ec| median {np.median(magnitude):3.0f}, share under {LOCK_ERR} {under:4.0%}; " + "; ".join(cells))
    return latest


def print_times(lock_symbols):
    sweep = STEPS * PASSES * DWELL
    print(f"Acquisition at P {PASSES}, D {DWELL}, K {STEPS}: sweep {sweep} symbols; 16- and 64-QAM lock within "
          f"{lock_symbols} symbols of TRACK from a right seed at LOCK_ERR {LOCK_ERR} on ideal symbols")
    for grade in (G142, G160):
        fs = grade.sample_rate(R.NUM_CH)
        samples = sweep * fs / SYMBOL_RATE + 2 * STEPS + 1
        total = samples + lock_symbols * fs / SYMBOL_RATE
        print(f"  {grade.name}: sweep {samples / fs * 1e6:.0f} us ({samples * R.NUM_CH:.0f} clk_dsp cycles), "
              f"with the lock {total / fs * 1e6:.0f} us ({total * R.NUM_CH:.0f} cycles)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=20000, help="sweeps per rate")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    grid = Grid(G142)
    print_metrics(rng, grid)
    print_review(rng, grid, args.trials)
    needed = print_passes(rng, grid, args.trials)
    print(f"Passes that meet {TARGET_RATE:.0%} for every order at D {DWELL}: {needed}; programmed: {PASSES}")
    print_grade(rng, Grid(G160), args.trials)
    lock_symbols = max(print_tracking(rng, grade) for grade in (G142, G160))
    print_times(lock_symbols)


if __name__ == "__main__":
    main()
