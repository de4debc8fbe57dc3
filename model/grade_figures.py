"""Per-channel figures of the signal runs at one speed grade, as the model tests judge them."""

import argparse

import numpy as np

import analysis as an
import bench_runs as B
import ctr_model as cm
import runs as R
from grades import G142, G160

GRADES = {"142": G142, "160": G160}
SETTLE_LIMIT = 0.05
TAIL = 500


def timing_figures(run, channel, after):
    """Settle symbol, symbols, slips after settling, tail mean and deviation (symbol periods)."""
    symbols = an.on_time(run.trace, channel, after=after)
    index, error = an.timing_phase(symbols, channel)
    settle = an.settle_index(error, SETTLE_LIMIT)
    slips = int(np.count_nonzero(np.diff(index[settle:]) != 1))
    tail = error[-TAIL:]
    return f"settle {settle:5d} of {len(error):5d}, slips {slips}, tail mean {tail.mean():+.4f} std {tail.std():.4f}"


def qam_figures(run, channel, after, offset_hz):
    """Symbols from edge after to TRACK and to the lock bit, frequency error, corner errors after lock."""
    symbols = an.on_time(run.trace, channel, after=after)
    tracking = [n for n, s in enumerate(symbols) if s.rd["acq_state"] == cm.TRACK]
    if not tracking:
        return "never in TRACK"
    locked = [n for n in tracking if symbols[n].rd["lock_bit"]]
    text = f"TRACK at symbol {tracking[0]}"
    if not locked:
        return text + ", no lock"
    late = [symbols[n] for n in tracking[-300:]]
    error_hz = R.frequency_hz(np.mean([s.cfreq for s in late]), run.grade) - offset_hz
    after_lock = [symbols[n] for n in tracking if n > locked[0]]
    errors, corners = an.corner_errors(after_lock, channel)
    return (f"{text}, lock at symbol {locked[0]}, frequency error {error_hz:+.0f} Hz, "
            f"corner errors {errors} of {corners}")


def sweep_figures(run, c, offset_hz):
    """Step that the peak search seeded and the step nearest the carrier, each with its frequency and SRAM word."""
    cfg = run.model.active
    words = run.model.memory[c][:cfg.km1 + 1]
    steps = [R.frequency_hz(cfg.f_start + k * cfg.f_step, run.grade) for k in range(len(words))]
    nearest = int(np.argmin([abs(f - offset_hz) for f in steps]))
    peak = run.model.peak[c]
    return (f"seed step {peak} ({steps[peak] / 1e3:+.1f} kHz, word {words[peak]}), "
            f"nearest step {nearest} ({steps[nearest] / 1e3:+.1f} kHz, word {words[nearest]})")


def vsb_figures(run, c, after, pilot_hz):
    """Symbols from edge after to the lock bit held to the end, and the integrator's mean offset from the pilot."""
    symbols = [s for s in run.trace if s.tag == c and s.ontime and s.edge > after]
    history = np.array([s.write_c["lock_bit"] for s in symbols])
    if not history[-1]:
        held = None
    else:
        held = 0 if history.all() else len(history) - int(np.argmin(history[::-1]))
    half = symbols[len(symbols) // 2:]
    error_hz = R.frequency_hz(np.mean([s.rd["cint"] for s in half]) / 16, run.grade) - pilot_hz
    return f"lock held from symbol {held} of {len(symbols)}, pilot loop {error_hz:+.0f} Hz off"


def report(name, grade):
    run = B.build(name, grade)
    run.simulate()
    after = run.model.apply_edges[-1]
    print(f"{run.name} ({grade.name}, {run.cycles} cycles)")
    for c, channel in sorted(run.channels.items()):
        print(f"  channel {c} timing: {timing_figures(run, channel, after)}")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", choices=sorted(GRADES), default="160")
    parser.add_argument("runs", nargs="*", default=list(B.GRADED))
    args = parser.parse_args()
    grade = GRADES[args.grade]
    for name in args.runs:
        run = report(name, grade)
        first = run.model.apply_edges[0]
        last = run.model.apply_edges[-1]
        for c, channel in sorted(run.channels.items()):
            offset_hz = run.plans[c].offset_hz
            if channel.order:
                print(f"  channel {c} sweep: {sweep_figures(run, c, offset_hz)}")
                print(f"  channel {c} carrier: {qam_figures(run, channel, first, offset_hz)}")
            else:
                print(f"  channel {c} pilot: {vsb_figures(run, c, last, offset_hz)}")


if __name__ == "__main__":
    main()
