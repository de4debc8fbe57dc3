"""The bench runs: stimulus, configuration and what each run is to show, built deterministically."""

import numpy as np

import analysis
import ctr_model as cm
from grades import G142
import registers as rg
import stimulus as st
import traffic as tr

NUM_CH = 6
TRAFFIC_START = 16
QAM_FAST = 11.8e6
QAM_SLOW = 6.952e6
VSB_RATE = 10.76e6

SLOW_TIMING_GAINS = (0, 7)
FAST_TIMING_GAINS = (1, 6)
VSB_TIMING_GAINS = (1, 8)
CARRIER_GAINS = (4, 10)
CORNER_THRESHOLD = 2800
LOCK_SETTING = (200, 24, 8)
# VSB pilot lock at 0.62 of the stimulus's pilot, 1.25 symbol units of 91 LSB
PILOT_LOCK_LEVEL = 71
TIMING_ERRORS = (0.06, -0.08, 0.04, -0.05, 0.07, -0.03)


def frequency_word(hz, grade=G142):
    """Carrier NCO word in 2^-20 cycles per channel sample."""
    return int(np.floor(hz / grade.sample_rate(NUM_CH) * 2 ** 20 + 0.5))


def frequency_hz(word, grade=G142):
    return word / 2 ** 20 * grade.sample_rate(NUM_CH)


def gains(kp, ki):
    return kp | (ki << 8)


def sweep_size(steps, passes, dwell):
    return (steps - 1) | ((passes - 1) << 8) | ((dwell - 1) << 16)


def lock_word(error, on, off):
    return error | (on << 16) | (off << 24)


class Run:
    """One bench run: stimulus words, APB transfers, and the channels' stimulus records."""

    def __init__(self, name, cycles, grade=G142):
        self.name = name
        self.cycles = cycles
        self.grade = grade
        self.start = TRAFFIC_START
        self.stim = []
        self.transfers = []
        self.channels = {}
        self.flags = 0
        self.carrier_latency = (0, 0)
        self.timing_latency = (0, 0)
        self.window = (0, 0)
        self.model = None
        self.trace = None
        self.outputs = None

    def simulate(self, suppress=None, keep_trace=True):
        """Run the model over this run; returns the model."""
        trace = [] if keep_trace else None
        model = cm.CtrModel(NUM_CH, suppress=suppress, trace=trace, period=self.grade.period_ps)
        transfers = [cm.Transfer(t.kind, t.address, t.data, t.edge, t.access_address, t.setup)
                     for t in self.transfers]
        model.run(self.stim, transfers, self.cycles + 20)
        if suppress is None:
            self.model = model
            self.trace = trace
            self.outputs = model.outputs
            self.transfers = transfers
        return model


def default_timing_gains(kind, rate):
    """KPT and KIT of a channel by its mode and symbol rate."""
    if kind in ("vsb", "tone"):
        return VSB_TIMING_GAINS
    return FAST_TIMING_GAINS if rate > 9e6 else SLOW_TIMING_GAINS


class ChannelPlan:
    """Stimulus of one channel; start_hz is a VSB channel's VSTART, the carrier frequency its pilot loop starts at.

    A channel of kind constant holds in_i and in_q at the real and imaginary parts of amplitude.
    """

    def __init__(self, kind, rate=QAM_SLOW, order=64, ppm=0.0, offset_hz=0.0, phase=0.0, delay=0.0, seed=0,
                 amplitude=1500.0, step_at=None, step=0.0, slope=0, timing_error=None, timing_gains=None,
                 start_hz=0.0, pilot=st.VSB_PILOT):
        self.pilot = pilot
        self.timing_error = timing_error
        self.start_hz = start_hz
        self.timing_gains = timing_gains or default_timing_gains(kind, rate)
        self.kind = kind
        self.amplitude = amplitude
        self.step_at = step_at
        self.step_size = step
        self.slope = slope
        self.rate = rate
        self.order = order
        self.ppm = ppm
        self.offset_hz = offset_hz
        self.phase = phase
        self.delay = delay
        self.seed = seed

    def step(self, grade=G142):
        return st.nominal_step(self.rate, NUM_CH, grade.clock_hz)

    def mode(self):
        return 1 if self.kind in ("vsb", "tone") else 0


def make_streams(plans, count, start, grade=G142):
    """Sample streams and analysis records of every channel."""
    clock_hz = grade.clock_hz
    streams = []
    channels = {}
    for c, plan in enumerate(plans):
        rng = np.random.default_rng(plan.seed)
        if plan.kind == "qam":
            signal, symbols, scale = st.qam(rng, plan.order, plan.rate, count, NUM_CH, plan.ppm, plan.offset_hz,
                                            plan.phase, delay=plan.delay, clock_hz=clock_hz)
            channels[c] = analysis.Channel(c, start, plan.rate, symbols, scale, plan.ppm, plan.delay, NUM_CH,
                                           plan.order, clock_hz)
        elif plan.kind == "vsb":
            signal, symbols, scale = st.vsb(rng, plan.rate, count, NUM_CH, plan.ppm, plan.offset_hz, plan.phase,
                                            delay=plan.delay, pilot=plan.pilot, clock_hz=clock_hz)
            channels[c] = analysis.Channel(c, start, plan.rate, symbols, scale, plan.ppm, plan.delay, NUM_CH,
                                           clock_hz=clock_hz)
        elif plan.kind == "tone":
            signal = st.tone(count, NUM_CH, plan.offset_hz, plan.amplitude, plan.phase, plan.step_at, plan.step_size,
                             clock_hz)
        elif plan.kind == "ramp":
            signal = st.ramp(count, plan.slope)
        elif plan.kind == "constant":
            signal = np.full(count, complex(plan.amplitude))
        else:
            signal = None
        streams.append(st.quantize(signal) if signal is not None else None)
    return streams, channels


def base_settings(plans, carrier=CARRIER_GAINS, sweep=None, lock=LOCK_SETTING, threshold=CORNER_THRESHOLD,
                  restart=True, grade=G142):
    """Configuration writes for the plans; sweep is (f_start word, f_step word, K, P, D) at the grade's rate."""
    mode = 0
    for c, plan in enumerate(plans):
        mode |= plan.mode() << c
    if restart:
        mode |= ((1 << NUM_CH) - 1) << 8
    settings = [(rg.TSTEP + 4 * c, plan.step(grade)) for c, plan in enumerate(plans)]
    settings += [(rg.TGAIN + 4 * c, gains(*plan.timing_gains)) for c, plan in enumerate(plans)]
    settings += [(rg.VSTART + 4 * c, frequency_word(plan.start_hz, grade) & 0xFFFF) for c, plan in enumerate(plans)
                 if plan.mode()]
    settings += [(rg.CGAIN, gains(*carrier)), (rg.CORNER, threshold), (rg.LOCK, lock_word(*lock))]
    if any(plan.mode() for plan in plans):
        settings.append((rg.VLOCK, PILOT_LOCK_LEVEL))
    if sweep is not None:
        f_start, f_step, steps, passes, dwell = sweep
        settings += [(rg.SWEEP_START, f_start & 0xFFFF), (rg.SWEEP_STEP, f_step & 0xFFFF),
                     (rg.SWEEP_SIZE, sweep_size(steps, passes, dwell))]
    settings.append((rg.MODE, mode))
    return settings


def place_timing(plans, start, grade=G142):
    """Set each plan's delay so that its first symbol is timing_error late; traffic starts at edge start.

    The timing NCO is at its reset values when the channel's first sample arrives. That sample makes an
    on-time interpolant with mu clamped at 0; the grid of the interpolants that follow lies three samples
    before it.
    """
    for c, plan in enumerate(plans):
        if plan.timing_error is None:
            continue
        position = -3 / grade.sample_rate(NUM_CH) * plan.rate * (1 + plan.ppm * 1e-6)
        plan.delay = (position - plan.timing_error) % 1.0


def traffic_run(name, cycles, plans, settings, more_settings=None, more_at=None, grade=G142):
    """A run whose settings are applied after reset, with round-robin traffic from the edge after that edge A.

    more_settings, when given, are applied under traffic by a second CTRL write, from pclk edge more_at
    or at once.
    """
    run = Run(name, cycles, grade)
    period = grade.period_ps
    run.transfers, edge = tr.program(settings, tr.first_active_pclk(tr.RESET_CYCLES, period=period) + 1)
    start = tr.apply_edge(edge - 3, period) + 1
    if more_settings is not None:
        more, edge = tr.program(more_settings, more_at or edge)
        run.transfers += more
    run.next_edge = edge
    run.start = start
    run.plans = plans
    place_timing(plans, start, grade)
    count = (cycles - start) // NUM_CH + 1
    streams, run.channels = make_streams(plans, count, start, grade)
    run.stim = tr.interleave(streams, NUM_CH, start, cycles)
    run.window = (start, cycles - 1)
    return run
