"""Open-loop Gardner error of VSB (in-phase rail) and QAM (both rails) through the model's Farrow resampler.

Prints each detector's slope at zero timing error, as a fraction of the mean interpolant power per symbol
period, and the spread of the error's mean over blocks of 256, 1,024 and 4,096 symbols, as the timing error
that it stands for (spread over slope, in symbol periods). A loop that averages over such a block wanders by
about that much. For VSB it also prints the timing error at which the error's mean is zero when the carrier
phase is off by 0.2 rad. These are the measurements behind review finding LR-2.
"""

import argparse

import numpy as np

import datapath as dp
import stimulus as st

NUM_CH = 6
BLOCKS = (256, 1024, 4096)


def interpolants(rail_i, rail_q, instants):
    """Integer Farrow interpolants (S12) at the instants, in input-sample periods."""
    base = np.floor(instants).astype(int)
    mus = np.floor((instants - base) * 65536).astype(int)
    y = []
    for n, mu in zip(base, mus):
        window = [(rail[n + 2], rail[n + 1], rail[n], rail[n - 1]) for rail in (rail_i, rail_q)]
        y.append(complex(dp.farrow(*window[0], mu), dp.farrow(*window[1], mu)))
    return np.array(y)


def gardner(y, vsb):
    """Gardner error per symbol from on-time and midpoint interpolants in turn, as the specification forms it."""
    on, mid = y[0::2], y[1::2]
    count = min(len(on) - 1, len(mid))
    d = on[1:count + 1] - on[:count]
    m = mid[:count]
    if vsb:
        return 2 * d.real * m.real
    return d.real * m.real + d.imag * m.imag


def measure(name, signal, symbol_rate, vsb, samples):
    rail_i, rail_q = st.quantize(signal)
    ratio = st.sample_rate(NUM_CH) / symbol_rate
    symbols = np.arange(100, int(samples / ratio) - 100)

    def error_at(offset):
        y = interpolants(rail_i, rail_q, (symbols / 2.0 + offset) * ratio)
        return gardner(y, vsb) / np.mean(np.abs(y) ** 2)

    centre = error_at(0.0)
    slope = (error_at(0.05).mean() - error_at(-0.05).mean()) / 0.1
    wander = []
    for block in BLOCKS:
        means = centre[:len(centre) // block * block].reshape(-1, block).mean(axis=1)
        wander.append(f"{block}: {means.std() / slope:.3f}")
    print(f"{name}: slope {slope:.3f} per symbol, zero at {-centre.mean() / slope:+.3f} symbol periods; "
          f"wander by block, symbol periods: {', '.join(wander)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=600000, help="channel samples of each stimulus")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    signal, _, _ = st.vsb(rng, 10.76e6, args.samples, NUM_CH)
    measure("8-VSB 10.76 Msym/s, in-phase rail", signal, 10.76e6, True, args.samples)
    measure("8-VSB 10.76 Msym/s, in-phase rail, carrier phase 0.2 rad", signal * np.exp(0.2j), 10.76e6, True,
            args.samples)
    signal, _, _ = st.qam(rng, 16, 6.952e6, args.samples, NUM_CH)
    measure("16-QAM 6.952 Msym/s, both rails", signal, 6.952e6, False, args.samples)
    signal, _, _ = st.qam(rng, 16, 11.8e6, args.samples, NUM_CH)
    measure("16-QAM 11.8 Msym/s, both rails", signal, 11.8e6, False, args.samples)


if __name__ == "__main__":
    main()
