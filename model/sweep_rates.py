"""QAM sweep programming: seed rates by the carrier's place between steps, pull-in, lock times, restart allowances."""

import argparse

import numpy as np

import runs as R
from grades import G142, G160
from stimulus import CORNER_LEVEL

ORDERS = (16, 64, 256)
SWEPT_ORDERS = (16, 64)
SYMBOL_RATE = R.QAM_SLOW

# the acquisition run's grid
STEPS = 16
GRID_START_HZ = -200e3
GRID_STEP_HZ = 25e3

# the design review's case: 64-QAM channel 2 at -22 kHz, dwell 48
REVIEW = (64, -22e3, 48, (2, 4, 8))

# the carrier's place between two steps, in steps from the nearest one; the carrier sits above step CENTRE_STEP
POSITIONS = (0.0, 0.1, 0.2, 0.25, 0.3, 0.35, 0.4, 0.45, 0.5)
CENTRE_STEP = 8

# at most 2% of sweeps per 16- or 64-QAM channel seed one step or more from the carrier, at its worst place
TARGET_RATE = 0.02
DWELL = 64
MAX_PASSES = 6
PASSES = 4
LOCK_ERR = 200
LOCK_ERRS = (1000, 400, 300, 200)
LOCK_ON, LOCK_OFF = 24, 8
THRESHOLDS = {16: 2800, 64: 2800, 256: 3000}
# carrier gains of the model's runs by order: 4, 10 in acquisition, 6, 12 in qam256_offset
GAINS = {16: R.CARRIER_GAINS, 64: R.CARRIER_GAINS, 256: (6, 12)}
# lock detector of qam256_offset
LOCK_256 = (100, 31, 16)

# seeds in TRACK: at the carrier, half a step, one step, two and six steps off
TRACK_OFFSETS_HZ = (0.0, 12.5e3, 25e3, 50e3, 150e3)
TRACK_SYMBOLS = {16: 2500, 64: 10000, 256: 10000}
TRACK_TRIALS = 200
# lock times from the worst seed within one step, one step off on either side
ALLOWANCE_TRIALS = 1000
ALLOWANCE_PERCENTILE = 99.9
ALLOWANCE_GRAIN = 500
# the allowances that the documents state and the model tests use; main checks them against the derived ones
ALLOWANCES = {16: 1000, 64: 9000}
# 256-QAM after a sweep: the runs' gains and the largest tried that pull in from half a step
OFFSETS_256_HZ = (0.0, 2.5e3, 5e3, 12.5e3, 25e3)
GAINS_256 = ((6, 12), (4, 10))
TRIALS_256 = 100
# one noise level per order, Es/N0 in dB at the derotator's output
SNR_DB = {16: 18.0, 64: 24.0, 256: 30.0}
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


def symbols(rng, order, shape, snr_db=None):
    """QAM symbols, uniform over the constellation, as complex floats; with snr_db, plus white noise at that Es/N0."""
    rail = levels(order)
    z = rail[rng.integers(0, len(rail), shape)] + 1j * rail[rng.integers(0, len(rail), shape)]
    if snr_db is None:
        return z
    sigma = np.sqrt(np.mean(rail ** 2) / 10 ** (snr_db / 10))
    return z + sigma * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def rounded(z):
    """Derotator output: S12 integer rails."""
    return (np.clip(np.floor(z.real + 0.5), -2048, 2047).astype(np.int64),
            np.clip(np.floor(z.imag + 0.5), -2048, 2047).astype(np.int64))


def dwell_metrics(rng, order, offset_hz, dwell, count, snr_db=None):
    """Metrics |s_i| + |s_q| of count dwells of dwell symbols at residual carrier offsets, each at a random phase.

    offset_hz is a scalar or an array; the result has the shape offset_hz.shape + (count,).
    """
    base = np.shape(offset_hz)
    offset = np.reshape(offset_hz, base + (1, 1))
    spin = np.exp(2j * np.pi * offset * np.arange(dwell) / SYMBOL_RATE)
    start = np.exp(1j * rng.uniform(0, 2 * np.pi, base + (count, 1)))
    z4_i, z4_q = fourth_power(*rounded(symbols(rng, order, base + (count, dwell), snr_db) * (spin * start)))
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

    def carrier(self, position):
        """The carrier that lies position steps above step CENTRE_STEP."""
        return self.steps_hz[CENTRE_STEP] + position * self.step_hz


def seed_offsets(rng, order, grid, carrier_hz, passes, dwell, trials, chunk=500, snr_db=None):
    """Distance (Hz) from the carrier of the step that the peak search seeds, after 1 to passes passes.

    Returns an array of passes x trials. The SRAM word of a step sums its passes' metrics; ties keep the lowest
    step, as in PEAK.
    """
    found = []
    for first in range(0, trials, chunk):
        count = min(chunk, trials - first)
        metrics = dwell_metrics(rng, order, carrier_hz - grid.steps_hz, dwell, count * passes, snr_db)
        words = np.cumsum(metrics.reshape(STEPS, count, passes), axis=-1)
        found.append(np.argmax(words, axis=0).T)
    return np.abs(grid.steps_hz[np.concatenate(found, axis=1)] - carrier_hz)


def rates(offsets, grid):
    """Share of sweeps seeded more than half a step from the carrier, and one step or more from it, per pass count."""
    return (offsets > grid.step_hz / 2).mean(axis=-1), (offsets >= grid.step_hz).mean(axis=-1)


def track(rng, order, grade, offset_hz, trials=TRACK_TRIALS, count=2500, gains=None, snr_db=None):
    """Carrier loop in TRACK from a seed offset_hz below the carrier, sample by sample.

    The NCO steps every sample and a symbol falls on every Fs / Rsym samples. A corner point's update acts from
    LOOP_DELAY samples later; a symbol without a carrier error keeps cint and cfreq. Returns the corner errors
    (trials x symbols, 0 off the corner points), the corner-point mask and the last offset of the loop from the
    carrier in Hz.
    """
    kpc, kic = gains or GAINS[order]
    fs = grade.sample_rate(R.NUM_CH)
    symbol_at = np.floor(np.arange(count) * fs / SYMBOL_RATE).astype(int)
    carrier = offset_hz / fs * 2 ** 20
    cint = np.zeros(trials, dtype=np.int64)
    cfreq = np.zeros(trials, dtype=np.int64)
    pending = []
    phase = rng.uniform(0, 2 * np.pi, trials)
    data = symbols(rng, order, (trials, count), snr_db)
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


def lock_bits(errors, corner, lock_err, lock_on=LOCK_ON, lock_off=LOCK_OFF):
    """Lock bit after each symbol from the QAM lock detector."""
    trials, count = errors.shape
    bit = np.zeros(trials, dtype=bool)
    cnt = np.zeros(trials, dtype=np.int64)
    history = np.zeros((trials, count), dtype=bool)
    for n in range(count):
        step = np.where(np.abs(errors[:, n]) < lock_err, 1, -1)
        cnt = np.where(corner[:, n], np.clip(cnt + step, 0, 31), cnt)
        bit = np.where(cnt >= lock_on, True, np.where(cnt <= lock_off, False, bit))
        history[:, n] = bit
    return history


def first_locks(bits):
    """Symbol of the first lock of each trial; the trial's length where the bit never rose."""
    return np.where(bits.any(axis=1), np.argmax(bits, axis=1), bits.shape[1])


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


def print_positions(rng, grid, passes, trials, noisy=False):
    """Seed rates at D DWELL over the carrier's place between steps; returns, per order, the rates of seeds one step
    or more off at the worst place for 1 to passes passes."""
    noise = "ideal symbols" if not noisy else "Es/N0 " + ", ".join(f"{SNR_DB[o]:.0f} dB ({o})" for o in ORDERS)
    print(f"Seeds more than half a step off / one step or more off at P {PASSES}, D {DWELL}, {grid.grade.name}, "
          f"{noise}, {trials} sweeps each, by the carrier's distance from the nearest step (in steps):")
    worst = {}
    for order in ORDERS:
        found = np.array([rates(seed_offsets(rng, order, grid, grid.carrier(x), passes, DWELL, trials,
                                             snr_db=SNR_DB[order] if noisy else None), grid) for x in POSITIONS])
        half, far = found[:, 0, PASSES - 1], found[:, 1, PASSES - 1]
        worst[order] = found[np.argmax(far), 1]
        cells = [f"{x:.2f} {h:6.2%} / {f:5.2%}" for x, h, f in zip(POSITIONS, half, far)]
        print(f"  {order:3d}-QAM: " + ", ".join(cells))
        print(f"           worst: more than half a step off {half.max():6.2%} at {POSITIONS[np.argmax(half)]:.2f}, "
              f"one step or more off {far.max():5.2%} at {POSITIONS[np.argmax(far)]:.2f}")
    return worst


def print_passes(worst):
    """Seeds one step or more off at the worst place by passes; returns the fewest passes that meet TARGET_RATE."""
    print(f"Seeds one step or more off at the worst place, D {DWELL}, by passes:")
    needed = {}
    for order in ORDERS:
        meets = [p + 1 for p in range(MAX_PASSES) if worst[order][p] <= TARGET_RATE]
        needed[order] = meets[0] if meets else None
        cells = [f"P {p + 1} {worst[order][p]:5.2%}" for p in range(MAX_PASSES)]
        print(f"  {order:3d}-QAM: " + ", ".join(cells) + f"; fewest within {TARGET_RATE:.0%}: {needed[order]}")
    return needed


def print_tracking(rng, grade):
    """Pull-in, lock and false lock in TRACK from seeds at set distances, 16- and 64-QAM with the runs' gains."""
    print(f"TRACK from a seed, {TRACK_TRIALS} trials, KPC, KIC of the runs, {grade.name}; per LOCK_ERR: share with the "
          f"lock bit 1 at the end, latest first lock, share with the lock bit ever 1 while the loop ends more than "
          f"half a step off:")
    for order in SWEPT_ORDERS:
        for offset in TRACK_OFFSETS_HZ:
            errors, corner, last = track(rng, order, grade, offset, count=TRACK_SYMBOLS[order])
            pulled = np.abs(last) <= GRID_STEP_HZ / 2
            magnitude = np.abs(errors[corner])
            cells = []
            for lock_err in LOCK_ERRS:
                bits = lock_bits(errors, corner, lock_err)
                locked = bits.any(axis=1)
                first = first_locks(bits)[locked].max() if locked.any() else "-"
                false = (locked & ~pulled).mean()
                cells.append(f"{lock_err}: {bits[:, -1].mean():4.0%} by {first}, false {false:3.0%}")
            print(f"  {order:3d}-QAM {GAINS[order]}, {offset / 1e3:5.1f} kHz off, {TRACK_SYMBOLS[order]} symbols: "
                  f"pulled in {pulled.mean():4.0%}, |ec| median {np.median(magnitude):3.0f}, share under {LOCK_ERR} "
                  f"{np.mean(magnitude < LOCK_ERR):4.0%}; " + "; ".join(cells))


def lock_times(rng, order, grade, offset_hz, trials, snr_db=None):
    """First locks at LOCK_ERR from seeds offset_hz off on either side, and the share that pulled in."""
    firsts, pulled = [], []
    for sign in (1, -1):
        errors, corner, last = track(rng, order, grade, sign * offset_hz, trials, TRACK_SYMBOLS[order], snr_db=snr_db)
        firsts.append(first_locks(lock_bits(errors, corner, LOCK_ERR)))
        pulled.append(np.abs(last) <= GRID_STEP_HZ / 2)
    return np.concatenate(firsts), np.concatenate(pulled)


def print_allowances(rng):
    """Lock times from a seed one step off, the worst within one step; returns the allowance per order in symbols."""
    print(f"Lock times at LOCK_ERR {LOCK_ERR} from a seed one step ({GRID_STEP_HZ / 1e3:.0f} kHz) off, "
          f"{ALLOWANCE_TRIALS} trials on each side, ideal symbols:")
    allowances = {}
    for order in SWEPT_ORDERS:
        bound = 0
        for grade in (G142, G160):
            first, pulled = lock_times(rng, order, grade, GRID_STEP_HZ, ALLOWANCE_TRIALS)
            locked = first < TRACK_SYMBOLS[order]
            tail = np.percentile(first, ALLOWANCE_PERCENTILE)
            bound = max(bound, tail)
            print(f"  {order:3d}-QAM {grade.name}: pulled in {pulled.mean():6.2%}, locked within "
                  f"{TRACK_SYMBOLS[order]} {locked.mean():6.2%}; first lock median {np.median(first):.0f}, "
                  f"99% {np.percentile(first, 99):.0f}, {ALLOWANCE_PERCENTILE}% {tail:.0f}, "
                  f"latest {first.max()} symbols")
        allowances[order] = int(np.ceil(bound / ALLOWANCE_GRAIN) * ALLOWANCE_GRAIN)
        print(f"  {order:3d}-QAM allowance: {allowances[order]} symbols (the {ALLOWANCE_PERCENTILE}th percentile of "
              f"both grades, rounded up to {ALLOWANCE_GRAIN})")
    return allowances


def print_256(rng):
    """256-QAM in TRACK from seeds up to one step off, with the lock detector of qam256_offset."""
    lock_err, lock_on, lock_off = LOCK_256
    print(f"256-QAM in TRACK, {TRIALS_256} trials of {TRACK_SYMBOLS[256]} symbols, LOCK {LOCK_256} and "
          f"(200, 24, 8); share pulled in, share locked and latest first lock:")
    for grade in (G142, G160):
        for gains in GAINS_256:
            cells = []
            for offset in OFFSETS_256_HZ:
                errors, corner, last = track(rng, 256, grade, offset, TRIALS_256, TRACK_SYMBOLS[256], gains)
                pulled = np.abs(last) <= GRID_STEP_HZ / 2
                tail = np.abs(errors[:, -2000:][corner[:, -2000:]])
                found = []
                for setting in (LOCK_256, (LOCK_ERR, LOCK_ON, LOCK_OFF)):
                    bits = lock_bits(errors, corner, *setting)
                    locked = bits.any(axis=1)
                    found.append(f"{locked.mean():4.0%} by {first_locks(bits)[locked].max() if locked.any() else '-'}")
                cells.append(f"{offset / 1e3:4.1f} kHz: {pulled.mean():4.0%}, {' / '.join(found)}, "
                             f"|ec| 99% {np.percentile(tail, 99):3.0f}")
            print(f"  {grade.name} {gains}: " + "; ".join(cells))


def print_noise(rng, allowances):
    """Lock within the allowance and false locks at SNR_DB, 16- and 64-QAM, 142 MHz."""
    print(f"TRACK with noise at 142 MHz, {TRACK_TRIALS} trials on each side, LOCK_ERR {LOCK_ERR}:")
    for order in SWEPT_ORDERS:
        snr = SNR_DB[order]
        first, pulled = lock_times(rng, order, G142, GRID_STEP_HZ, TRACK_TRIALS, snr)
        errors, corner, last = track(rng, order, G142, 2 * GRID_STEP_HZ, TRACK_TRIALS, TRACK_SYMBOLS[order],
                                     snr_db=snr)
        false = (lock_bits(errors, corner, LOCK_ERR).any(axis=1) & (np.abs(last) > GRID_STEP_HZ / 2)).mean()
        print(f"  {order:3d}-QAM at {snr:.0f} dB: from one step off pulled in {pulled.mean():6.2%}, locked within "
              f"{allowances[order]} {np.mean(first <= allowances[order]):6.2%} (latest {first.max()}); from two steps "
              f"off false lock {false:5.2%}")


def print_times(allowances):
    sweep = STEPS * PASSES * DWELL
    print(f"Restart allowance after the sweep of {sweep} symbols (P {PASSES}, D {DWELL}, K {STEPS}):")
    for order in SWEPT_ORDERS:
        total = sweep + allowances[order]
        print(f"  {order:3d}-QAM: {total} symbol periods after the APPLY ({total / SYMBOL_RATE * 1e6:.0f} us at "
              f"{SYMBOL_RATE / 1e6:.3f} Msym/s)")
    for grade in (G142, G160):
        fs = grade.sample_rate(R.NUM_CH)
        samples = sweep * fs / SYMBOL_RATE + 2 * STEPS + 1
        print(f"  sweep at {grade.name}: {samples / fs * 1e6:.0f} us ({samples * R.NUM_CH:.0f} clk_dsp cycles)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=10000, help="sweeps per rate")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    grid = Grid(G142)
    print_metrics(rng, grid)
    print_review(rng, grid, args.trials)
    needed = print_passes(print_positions(rng, grid, MAX_PASSES, args.trials))
    print(f"Passes within {TARGET_RATE:.0%} at D {DWELL}: {needed}; programmed: {PASSES}")
    print_positions(rng, Grid(G160), PASSES, args.trials)
    print_positions(rng, grid, PASSES, args.trials, noisy=True)
    for grade in (G142, G160):
        print_tracking(rng, grade)
    allowances = print_allowances(rng)
    print(f"Allowances stated: {ALLOWANCES}; {'as derived' if allowances == ALLOWANCES else 'NOT as derived'}")
    print_noise(rng, allowances)
    print_256(rng)
    print_times(allowances)


if __name__ == "__main__":
    main()
