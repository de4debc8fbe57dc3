"""Measures of a model run against the stimulus that made it: timing phase, symbol slips, decisions."""

import numpy as np

import stimulus as st


class Channel:
    """What the stimulus of one channel was: its symbols and how they were placed in time."""

    def __init__(self, channel, start, symbol_rate, symbols, scale, ppm=0.0, delay=0.0, num_ch=6, order=0,
                 clock_hz=st.CLOCK_HZ):
        self.channel = channel
        self.start = start
        self.symbol_rate = symbol_rate
        self.symbols = symbols
        self.scale = scale
        self.ppm = ppm
        self.delay = delay
        self.num_ch = num_ch
        self.order = order
        self.clock_hz = clock_hz


def on_time(trace, channel, after=0):
    """Symbols (on-time interpolants) of one channel in the trace, with edge 0 >= after."""
    return [s for s in trace if s.tag == channel.channel and s.strobe and s.ontime and s.edge >= after]


def symbol_position(sample, channel):
    """Interpolant instant in symbol periods of the stimulus (integer at a symbol centre)."""
    n = (sample.edge - channel.start - channel.channel) // channel.num_ch
    seconds = (n - 2 + sample.mu / 65536) / st.sample_rate(channel.num_ch, channel.clock_hz)
    return seconds * channel.symbol_rate * (1 + channel.ppm * 1e-6) - channel.delay


def timing_phase(samples, channel):
    """Symbol index and timing error (symbol periods, positive late) of each on-time interpolant."""
    position = np.array([symbol_position(s, channel) for s in samples])
    index = np.floor(position + 0.5).astype(int)
    return index, position - index


def slips(samples, channel):
    """Number of places where consecutive symbols do not advance the symbol index by exactly one."""
    index, _ = timing_phase(samples, channel)
    return int(np.count_nonzero(np.diff(index) != 1))


def settle_index(error, limit):
    """Index of the first symbol after which every timing error stays within limit."""
    outside = np.nonzero(np.abs(error) > limit)[0]
    return int(outside[-1]) + 1 if len(outside) else 0


def decisions(samples, channel):
    """Sliced QAM decisions of the symbols, with the 90-degree rotation that fits best removed.

    Returns (decided, sent), both complex arrays on the odd-integer grid.
    """
    side = int(round(np.sqrt(channel.order)))
    index, _ = timing_phase(samples, channel)
    z = np.array([complex(s.z_i, s.z_q) for s in samples]) / channel.scale
    sent = channel.symbols[np.clip(index, 0, len(channel.symbols) - 1)]

    def slice_grid(values):
        def rail(v):
            return np.clip(2 * np.floor(v / 2) + 1, -(side - 1), side - 1)
        return rail(values.real) + 1j * rail(values.imag)

    best = None
    for quarter in range(4):
        decided = slice_grid(z * 1j ** quarter)
        hits = np.count_nonzero(decided == sent)
        if best is None or hits > best[0]:
            best = (hits, decided)
    return best[1], sent


def corner_errors(samples, channel):
    """Decision errors on symbols sent as corner points, and the number of such symbols."""
    decided, sent = decisions(samples, channel)
    side = int(round(np.sqrt(channel.order)))
    corner = (np.abs(sent.real) == side - 1) & (np.abs(sent.imag) == side - 1)
    return int(np.count_nonzero(decided[corner] != sent[corner])), int(np.count_nonzero(corner))
