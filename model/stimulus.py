"""Channelizer output of one channel: shaped QAM and VSB with carrier and timing offsets, as S12."""

import numpy as np

CLOCK_HZ = 142e6
ANNEX_A_ROLLOFF = 0.15
VSB_ROLLOFF = 0.115
VSB_PILOT = 1.25
SPAN = 24
CORNER_LEVEL = 640
VSB_RMS = 420.0


def sample_rate(num_ch, clock_hz=CLOCK_HZ):
    return clock_hz / num_ch


def nominal_step(symbol_rate, num_ch, clock_hz=CLOCK_HZ):
    """TSTEP value: round(65536 Fs / (2 Rsym)), U4.16."""
    return int(np.floor(65536 * sample_rate(num_ch, clock_hz) / (2 * symbol_rate) + 0.5))


def raised_cosine(t, rolloff):
    """Raised-cosine pulse at t symbol periods: the root-raised-cosine transmit pulse and its matched filter."""
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t) * np.cos(np.pi * rolloff * t)
    denominator = 1 - (2 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    return np.where(singular, np.pi / 4 * np.sinc(1 / (2 * rolloff)), pulse / safe)


def qam_symbols(rng, order, count):
    """Square QAM symbols on odd integer levels."""
    side = int(round(np.sqrt(order)))
    levels = np.arange(-(side - 1), side, 2)
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def vsb_symbols(rng, count, pilot=VSB_PILOT):
    """8-VSB symbols with the pilot offset added."""
    return rng.choice(np.arange(-7, 8, 2), count).astype(float) + pilot


def shape(symbols, pulse, symbol_rate, ppm, num_ch, count, delay=0.0, clock_hz=CLOCK_HZ):
    """Sum of symbols times pulse at the channel's sample instants; ppm offsets the symbol rate."""
    fs = sample_rate(num_ch, clock_hz)
    period = 1.0 / (symbol_rate * (1 + ppm * 1e-6))
    times = np.arange(count) / fs
    position = times / period - delay
    out = np.zeros(count, dtype=complex)
    centre = np.floor(position).astype(int)
    for offset in range(-SPAN, SPAN + 1):
        index = centre + offset
        valid = (index >= 0) & (index < len(symbols))
        weight = pulse(position - index)
        out += np.where(valid, symbols[np.clip(index, 0, len(symbols) - 1)] * weight, 0)
    return out


def qam(rng, order, symbol_rate, count, num_ch, ppm=0.0, offset_hz=0.0, phase=0.0, corner=CORNER_LEVEL, delay=0.0,
        clock_hz=CLOCK_HZ):
    """Raised-cosine shaped QAM with a carrier offset; the corner points sit at +/-corner per rail."""
    period_count = int(count * symbol_rate / sample_rate(num_ch, clock_hz)) + 2 * SPAN + 4
    symbols = qam_symbols(rng, order, period_count)
    signal = shape(symbols, lambda t: raised_cosine(t, ANNEX_A_ROLLOFF), symbol_rate, ppm, num_ch, count, delay,
                   clock_hz)
    scale = corner / (np.sqrt(order) - 1)
    return rotate(signal * scale, offset_hz, phase, num_ch, clock_hz), symbols, scale


def vsb(rng, symbol_rate, count, num_ch, ppm=0.0, offset_hz=0.0, phase=0.0, rms=VSB_RMS, delay=0.0, pilot=VSB_PILOT,
        clock_hz=CLOCK_HZ):
    """8-VSB with its pilot at 0 Hz: real symbols on a raised-cosine pulse of twice the period, shifted up by Rsym/4."""
    period_count = int(count * symbol_rate / sample_rate(num_ch, clock_hz)) + 2 * SPAN + 4
    symbols = vsb_symbols(rng, period_count, pilot)

    def pulse(t):
        return raised_cosine(t / 2, VSB_ROLLOFF) * np.exp(0.5j * np.pi * t)

    signal = shape(symbols, pulse, symbol_rate, ppm, num_ch, count, delay, clock_hz)
    scale = rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    return rotate(signal * scale, offset_hz, phase, num_ch, clock_hz), symbols, scale


def rotate(signal, offset_hz, phase, num_ch, clock_hz=CLOCK_HZ):
    n = np.arange(len(signal))
    return signal * np.exp(1j * (2 * np.pi * offset_hz * n / sample_rate(num_ch, clock_hz) + phase))


def quantize(signal):
    """Round to S12 with saturation; returns (i, q) integer lists."""
    i = np.clip(np.floor(signal.real + 0.5), -2048, 2047).astype(int)
    q = np.clip(np.floor(signal.imag + 0.5), -2048, 2047).astype(int)
    return i.tolist(), q.tolist()


def tone(count, num_ch, offset_hz, amplitude, phase=0.0, step_at=None, step=0.0, clock_hz=CLOCK_HZ):
    """Constant-envelope carrier (a VSB pilot alone) with a phase step from sample step_at on."""
    n = np.arange(count)
    angle = 2 * np.pi * offset_hz * n / sample_rate(num_ch, clock_hz) + phase
    if step_at is not None:
        angle = angle + np.where(n >= step_at, step, 0.0)
    return amplitude * np.exp(1j * angle)


def ramp(count, slope, low=-2000, high=2000, quadrature=0):
    """Sawtooth on the in-phase rail rising by slope per sample; constant quadrature rail."""
    span = high - low
    values = low + (np.arange(count) * slope) % span
    return values + 1j * quadrature
