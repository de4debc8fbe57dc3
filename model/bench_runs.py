"""Definitions of the bench runs: channel plans, configuration sequences and register checks."""

import numpy as np

import ctr_model as cm
import directed_runs
import registers as rg
import runs as R
import traffic as tr
from arith import rsh
from grades import G142, G160
from runs import ChannelPlan, NUM_CH, QAM_FAST, QAM_SLOW, VSB_RATE

ALL_RESTART = ((1 << NUM_CH) - 1) << 8
VSB_START_HZ = 40e3
TRIES = 40
VSB_LOCK = (1000, 24, 8)


def status_reads(edge):
    """Reads of every status register from pclk edge edge; returns transfers and the next free edge."""
    transfers = []
    for address in rg.status_addresses(NUM_CH):
        transfers.append(tr.read(address, edge))
        edge += 3
    return transfers, edge


def workload_plans(carrier_step_at=None, ramp_rate=QAM_FAST):
    return [
        ChannelPlan("qam", QAM_SLOW, 64, ppm=25, offset_hz=121e3, phase=0.3, timing_error=0.06, seed=11),
        ChannelPlan("qam", QAM_SLOW, 16, ppm=-20, offset_hz=-79e3, phase=1.1, timing_error=-0.08, seed=12),
        ChannelPlan("qam", QAM_FAST, 16, ppm=40, offset_hz=148e3, phase=2.0, timing_error=0.04, seed=13),
        ChannelPlan("vsb", VSB_RATE, ppm=10, offset_hz=43e3, phase=0.5, delay=0.2, seed=14, start_hz=VSB_START_HZ),
        ChannelPlan("tone", VSB_RATE, offset_hz=38e3, phase=0.2, amplitude=1500, step_at=carrier_step_at,
                    step=np.pi / 2, start_hz=VSB_START_HZ),
        ChannelPlan("ramp", ramp_rate, slope=170),
    ]


def latency_run(name, cycles, ramp_rate, step_at=None, sweep=None, grade=G142):
    plans = workload_plans(step_at, ramp_rate)
    if sweep is None:
        sweep = (R.frequency_word(-200e3, grade), R.frequency_word(25e3, grade), 16, 1, 64)
    run = R.traffic_run(name, cycles, plans, R.base_settings(plans, sweep=sweep, grade=grade), grade=grade)
    run.flags = 2
    return run


def first_difference(outputs, reference, channel, after_edge):
    """Source edge 0 of the first output of channel after after_edge that differs from reference."""
    mine = [(e, w) for e, w in outputs if (w >> 25) & 7 == channel and e - 7 >= after_edge]
    theirs = [(e, w) for e, w in reference if (w >> 25) & 7 == channel and e - 7 >= after_edge]
    for a, b in zip(mine, theirs):
        if a != b:
            return a[0] - 7
    return None


def find_latency_steps(builder, cycles):
    """Pick the carrier step sample of channel 4 and the timing step sample of channel 5.

    A candidate step sample is an on-time sample whose own loop error changes the output of the
    channel's second next sample; the first candidate past the middle of the run is taken.
    """
    probe = builder(None)
    probe.simulate()
    middle = cycles // 2

    def candidates(channel, loop):
        for s in probe.trace:
            if s.tag != channel or s.edge < middle or not (s.strobe and s.ontime):
                continue
            if loop == "carrier" and 0.3 * 65536 <= s.mu <= 0.7 * 65536:
                yield s.edge
            if loop == "timing" and s.rd["g_valid"] and s.error_t is not None and s.error_t < -200:
                yield s.edge

    def index_of(channel, edge):
        return (edge - probe.start - channel) // NUM_CH

    timing_edge = None
    for edge in list(candidates(5, "timing"))[:TRIES]:
        suppressed = probe.simulate(suppress={"timing": (5, edge)}, keep_trace=False)
        if first_difference(probe.outputs, suppressed.outputs, 5, edge) == edge + 2 * NUM_CH:
            timing_edge = edge
            break
    carrier_edge = None
    for edge in list(candidates(4, "carrier"))[:TRIES]:
        run = builder(index_of(4, edge))
        run.simulate(keep_trace=False)
        suppressed = run.simulate(suppress={"carrier": (4, edge)}, keep_trace=False)
        if first_difference(run.outputs, suppressed.outputs, 4, edge) == edge + 2 * NUM_CH:
            carrier_edge = edge
            break
    if timing_edge is None or carrier_edge is None:
        raise RuntimeError("no step sample shows the loop update two samples later")
    run = builder(index_of(4, carrier_edge))
    run.carrier_latency = (4, carrier_edge)
    run.timing_latency = (5, timing_edge)
    return run


def workload(grade=G142):
    cycles = grade.cycles(60000)
    run = find_latency_steps(lambda step_at: latency_run(grade.prefix + "workload", cycles, QAM_FAST, step_at,
                                                         grade=grade), cycles)
    run.flags = 3
    run.window = (run.start, cycles - 1)
    return run


def timing_slow():
    cycles = 24000
    return find_latency_steps(lambda step_at: latency_run("timing_slow", cycles, QAM_SLOW, step_at), cycles)


def qam_fast(grade=G142):
    ppms = [-100, -60, 0, 40, 80, 100]
    plans = [ChannelPlan("qam", QAM_FAST, 64, ppm=ppms[c], offset_hz=[21e3, -38e3, 49e3, -12e3, 3e3, -59e3][c],
                         phase=0.4 * c, delay=0.15 * c - 0.4, seed=200 + c) for c in range(NUM_CH)]
    sweep = (R.frequency_word(-80e3, grade), R.frequency_word(10e3, grade), 16, 1, 96)
    run = R.traffic_run(grade.prefix + "qam_fast", grade.cycles(40000), plans,
                        R.base_settings(plans, sweep=sweep, grade=grade), grade=grade)
    return run


# a sample's lock bit reaches the status at clk_dsp edge 0 + STATUS_STAGE (stage 8)
STATUS_STAGE = 8
# a status read compares the bits that held still over the STATUS_WINDOW pclk cycles before its setup edge
STATUS_WINDOW = 16
# pclk cycles kept between a hysteresis read's window and either end of its stretch, several times the
# status crossing's handshake
HOLD_MARGIN = 16


def lock_holds(run):
    """Stretches in which a QAM channel in TRACK holds its lock bit with its count between LOCK_OFF and LOCK_ON.

    Returns (channel, first, last): the clk_dsp edge at which the count falls into the band with the lock bit
    held, and the edge of the next lock update that leaves the band, or the run's end, from the run's trace.
    """
    cfg = run.model.active
    stretches = []
    for c in range(NUM_CH):
        first = None
        for s in run.trace:
            if s.tag != c or s.error_c is None or s.rd["acq_state"] != cm.TRACK:
                continue
            held = s.write_c["lock_bit"] and cfg.lock_off < s.write_c["lock_cnt"] < cfg.lock_on
            if held and first is None:
                first = s.edge + STATUS_STAGE
            elif not held and first is not None:
                stretches.append((c, first, s.edge + STATUS_STAGE))
                first = None
        if first is not None:
            stretches.append((c, first, run.cycles))
    return sorted(stretches, key=lambda stretch: stretch[1])


def hysteresis_reads(run):
    """A STATUS read in the middle of each stretch of lock_holds(run) long enough for its status window.

    Each read's 16 pclk cycles before its setup edge and its completing edge lie HOLD_MARGIN pclk cycles inside
    the stretch. Returns the reads and their (channel, pclk edge).
    """
    period = run.grade.period_ps
    reads, cases = [], []
    for c, first, last in lock_holds(run):
        low = tr.pclk_after(first, period) + HOLD_MARGIN + STATUS_WINDOW + 1
        high = tr.pclk_after(last, period) - 1 - HOLD_MARGIN
        if low > high:
            continue
        edge = (low + high) // 2
        reads.append(tr.read(rg.STATUS, edge))
        cases.append((c, edge))
    return reads, cases


def qam256_offset(grade=G142):
    """256-QAM with a 600 kHz offset; with no noise, a corner error after lock is rare.

    Each corner error after lock takes a channel's lock count below LOCK_ON = 31, while LOCK_OFF = 16 keeps the
    lock bit. A STATUS read inside each such stretch shows that the lock bit holds there.
    """
    offset = 600e3
    plans = [ChannelPlan("qam", QAM_SLOW, 256, ppm=[20, -30, 10, -10, 40, 0][c], offset_hz=offset,
                         phase=[0, 0.1, -0.1, 0.05, -0.2, 0.05][c], timing_error=R.TIMING_ERRORS[c],
                         seed=100 + c) for c in range(NUM_CH)]
    sweep = (R.frequency_word(offset, grade), 0, 1, 1, 1)
    settings = R.base_settings(plans, carrier=(6, 12), sweep=sweep, lock=(100, 31, 16), threshold=3000, grade=grade)
    run = R.traffic_run(grade.prefix + "qam256_offset", grade.cycles(60000), plans, settings, grade=grade)
    # status reads take nothing from the clk_dsp domain, so the probe's stretches are the run's
    run.simulate()
    reads, run.hysteresis_reads = hysteresis_reads(run)
    run.transfers += reads
    run.model = run.trace = run.outputs = None
    return run


def vsb(grade=G142):
    offsets = [43e3, 37e3, 40e3, 46e3, 35e3, 41e3]
    plans = [ChannelPlan("vsb", VSB_RATE, ppm=[10, -10, 0, 20, -20, 5][c], offset_hz=offsets[c], phase=c,
                         timing_error=R.TIMING_ERRORS[c], seed=300 + c, start_hz=VSB_START_HZ) for c in range(NUM_CH)]
    settings = R.base_settings(plans, carrier=(2, 8), lock=VSB_LOCK, grade=grade)
    run = R.traffic_run(grade.prefix + "vsb", grade.cycles(30000), plans, settings, grade=grade)
    period = grade.period_ps
    # STATUS every 2,000 cycles shows each channel's lock bit rise as its pilot loop pulls in
    run.transfers += [tr.read(rg.STATUS, tr.pclk_after(grade.cycles(cycle), period))
                      for cycle in range(4000, 30000, 2000)]
    # a new VLOCK with CLEAR_ERR alone is not applied, so the lock bits read after it stay set
    edge = tr.pclk_after(grade.cycles(23000), period)
    run.transfers += [tr.write(rg.VLOCK, 0x7FF, edge), tr.write(rg.CTRL, 2, edge + 3)]
    return run


VSB_PILOTS = {1: -150e3, 3: 120e3, 5: 30e3}
VSB_STARTS = {1: -146e3, 3: 124e3, 5: 27e3}
VSB_RESTARTS = {1: -154e3, 3: 117e3, 5: 33e3}
VSB_RESTART_AT = 36000
VSB_RUN_CYCLES = 60000
# the VSB channels' traffic starts this many cycles (at 142 MHz) after the QAM channels', so that their restart
# comes after the QAM sweep ends
VSB_DELAY = 50250
# a delay of a multiple of 750 cycles keeps each VSB channel's slot in the round robin (6) and the pclk edges'
# place against clk_dsp (125 cycles are 44 pclk periods at 7.04 ns and 39 at 6.24 ns)
DELAY_GRAIN = 750
# QAM programming of the acquisition run, derived by model/sweep_rates.py: 4 passes of 64 symbols seed at most 2%
# of 16- and 64-QAM sweeps one step or more from the carrier at its worst place between steps, and LOCK_ERR 200
# lies under the corner errors of a seed from which the loop does not pull in
ACQUISITION_LOCK = (200, 24, 8)


def mixed_sweep(grade):
    return (R.frequency_word(-200e3, grade), R.frequency_word(25e3, grade), 16, 4, 64)


MIXED_SWEEP = mixed_sweep(G142)


def vsb_delay(grade):
    return int(round(grade.cycles(VSB_DELAY) / DELAY_GRAIN)) * DELAY_GRAIN


def delay_channels(run, channels, count, delay):
    """Move the samples of channels delay cycles later in run.stim; their slots before that stay idle.

    count is the number of samples of each channel's stream as the run without the delay holds it.
    """
    streams, records = R.make_streams(run.plans, count, run.start, run.grade)
    for c in channels:
        for k in range(run.start + c, len(run.stim), NUM_CH):
            n = (k - run.start - delay) // NUM_CH
            i, q = streams[c]
            run.stim[k] = tr.word(1, c, i[n], q[n]) if 0 <= n < min(count, len(i)) else tr.word(0, 0, 0, 0)
        records[c].start = run.start + delay
        run.channels[c] = records[c]


def acquisition(vsb_starts=VSB_STARTS, vsb_restarts=VSB_RESTARTS, grade=G142):
    """QAM channels 0, 2 and 4 acquire by a sweep from -200 kHz; VSB channels 1, 3 and 5 start at VSTART[c].

    The VSB channels' traffic starts vsb_delay(grade) cycles after the QAM channels'. A second APPLY under traffic
    restarts the VSB channels by their restart bits with new VSTART values, while the QAM channels track. Each
    VSB channel sees the same samples and the same APPLY edges, relative to its first sample, as in a run of
    VSB_RUN_CYCLES without the delay.
    """
    delay = vsb_delay(grade)
    cycles = grade.cycles(VSB_RUN_CYCLES) + delay
    qam_offsets = {0: -178e3, 2: -22e3, 4: 79e3}
    plans = []
    for c in range(NUM_CH):
        if c in VSB_PILOTS:
            plans.append(ChannelPlan("vsb", VSB_RATE, ppm=[15, -25, 5, -10, 30, 0][c], offset_hz=VSB_PILOTS[c],
                                     phase=0.7 * c, timing_error=R.TIMING_ERRORS[c], seed=400 + c,
                                     start_hz=vsb_starts[c]))
        else:
            plans.append(ChannelPlan("qam", QAM_SLOW, [16, 0, 64, 0, 16, 0][c], ppm=[15, -25, 5, -10, 30, 0][c],
                                     offset_hz=qam_offsets[c], phase=0.7 * c, timing_error=R.TIMING_ERRORS[c],
                                     seed=400 + c))
    settings = R.base_settings(plans, sweep=mixed_sweep(grade), lock=ACQUISITION_LOCK, grade=grade)
    restart_mode = 0
    for c in VSB_PILOTS:
        restart_mode |= (1 << c) | (1 << (8 + c))
    more = [(rg.VSTART + 4 * c, R.frequency_word(hz, grade) & 0xFFFF) for c, hz in vsb_restarts.items()]
    more.append((rg.MODE, restart_mode))
    period = grade.period_ps
    run = R.traffic_run(grade.prefix + "acquisition", cycles, plans, settings, more_settings=more,
                        more_at=tr.pclk_after(grade.cycles(VSB_RESTART_AT) + delay, period), grade=grade)
    delay_channels(run, sorted(VSB_PILOTS), (grade.cycles(VSB_RUN_CYCLES) - run.start) // NUM_CH + 1, delay)
    reads, run.next_edge = status_reads(tr.pclk_after(cycles - 200, period) - 3 * 9)
    run.transfers += reads
    return run


def sweep_change(grade=G142):
    cycles = grade.cycles(60000)
    offsets = [-75e3, 31e3, 62e3, -46e3, 9e3, 78e3]
    plans = [ChannelPlan("qam", QAM_SLOW, 16, ppm=[10, -10, 0, 20, -20, 5][c],
                         offset_hz=offsets[c], phase=0.5 * c, timing_error=R.TIMING_ERRORS[c], seed=500 + c)
             for c in range(NUM_CH)]
    first = (R.frequency_word(-100e3, grade), R.frequency_word(12.5e3, grade), 16, 4, 16)
    second = [(rg.SWEEP_START, R.frequency_word(-96e3, grade) & 0xFFFF),
              (rg.SWEEP_STEP, R.frequency_word(8e3, grade) & 0xFFFF),
              (rg.SWEEP_SIZE, R.sweep_size(24, 1, 64)), (rg.MODE, 0)]
    period = grade.period_ps
    run = R.traffic_run(grade.prefix + "sweep_change", cycles, plans, R.base_settings(plans, sweep=first, grade=grade),
                        more_settings=second, more_at=tr.pclk_after(grade.cycles(9000), period), grade=grade)
    reads, run.next_edge = status_reads(tr.pclk_after(cycles - 200, period) - 3 * 9)
    run.transfers += reads
    return run


def carrier_wrap(grade=G142):
    offsets = [612e3, 563e3, 487e3, 538e3, -602e3, -597e3]
    plans = [ChannelPlan("qam", QAM_FAST, 16, ppm=[5, -5, 10, -10, 0, 15][c], offset_hz=offsets[c], phase=0.9 * c,
                         timing_error=R.TIMING_ERRORS[c], seed=600 + c) for c in range(NUM_CH - 2)]
    plans += [ChannelPlan("vsb", VSB_RATE, ppm=[0, 8][c], offset_hz=offsets[4 + c], phase=0.4 + c, delay=0.3 * c,
                          seed=604 + c, start_hz=-600e3) for c in range(2)]
    sweep = (R.frequency_word(450e3, grade), R.frequency_word(12.5e3, grade), 16, 1, 192)
    return R.traffic_run(grade.prefix + "carrier_wrap", grade.cycles(60000), plans,
                         R.base_settings(plans, sweep=sweep, grade=grade), grade=grade)


def small_plans(seed):
    return [ChannelPlan("qam", QAM_SLOW if c % 2 else QAM_FAST, 16, ppm=10 * c - 20, offset_hz=20e3 * c - 50e3,
                        phase=0.3 * c, timing_error=R.TIMING_ERRORS[c], seed=seed + c) for c in range(NUM_CH)]


SMALL_SWEEP = (R.frequency_word(-60e3), R.frequency_word(20e3), 8, 1, 8)


TRACKING_GAINS = (9, 12)
LOCK_CLIMB = (4095, 20, 8)
GAIN_CHANGE_RESTART = 2
BURST_ERRORS = 560
TEST_MODE_MARGIN = 40


def gain_change_edge(probe, first_edge, writes, old_kic, new_kic, restarted):
    """First pclk edge from first_edge for writes and CTRL whose edge A a carrier update of KIC straddles.

    A sample with edge 0 at A - 8 or A - 7 of a channel that is not restarted, in TRACK or VSB and with a
    carrier error, updates cint in stage 7 between the first clk_dsp edge after the CTRL write and edge A.
    It must use the old KIC, and the error is chosen so that the new one gives another step.
    """
    samples = {s.edge: s for s in probe.trace}
    for edge in range(first_edge, first_edge + 200):
        a = tr.apply_edge(edge + 3 * writes)
        for s in (samples.get(a - 8), samples.get(a - 7)):
            if s is None or s.tag == restarted or s.error_c is None or s.rd["acq_state"] not in (4, 5):
                continue
            if rsh(s.error_c * 256, old_kic) != rsh(s.error_c * 256, new_kic):
                return edge
    raise RuntimeError("no carrier update falls between the CTRL write and edge A")


def error_burst(run, first, count):
    """count tag errors from cycle first, a tag-0 slot: each tag-0 sample realigns and the next sample's tag is wrong.

    The errors come every NUM_CH + 1 cycles, the shortest period that the blanking allows.
    """
    if (first - run.start) % NUM_CH:
        raise ValueError(f"cycle {first} is not a tag-0 slot")
    for n in range(count):
        k = first + n * (NUM_CH + 1)
        run.stim[k] = (run.stim[k] & ~(7 << 25)) | (1 << 28)
        run.stim[k + 1] = (run.stim[k + 1] & ~(7 << 25)) | (1 << 28) | (3 << 25)
    return first + count * (NUM_CH + 1)


def short_reset(after, length=2):
    """First stim word from after on that starts an rst_n pulse of length words with no pclk edge inside."""
    for start in range(after, after + 100):
        low = cm.clk_time(start) - cm.CLK_PERIOD // 2
        high = cm.clk_time(start + length) - cm.CLK_PERIOD // 2
        m = 0
        while cm.pclk_time(m) < low:
            m += 1
        if cm.pclk_time(m) > high:
            return start, length
    raise RuntimeError("no rst_n pulse fits between two pclk edges")


def tag_errors():
    cycles = 17000
    plans = small_plans(700)
    settings = R.base_settings(plans, sweep=SMALL_SWEEP)
    run = R.traffic_run("tag_errors", cycles, plans, settings)
    stim = run.stim

    def set_tag(k, tag):
        stim[k] = (stim[k] & ~(7 << 25)) | (tag << 25)

    set_tag(2003, 4)
    set_tag(2011, 0)
    for k in range(3000, 3012):
        stim[k] &= ~(1 << 28)
    set_tag(4001, 6)
    set_tag(4002, 7)
    for k in range(5000, 5200, 7):
        stim[k] &= ~(1 << 28)
    set_tag(7000, (((7000 - run.start) % NUM_CH) + 1) % NUM_CH)
    edge = tr.pclk_after(6000)
    reads = [tr.read(rg.ERRCOUNT, edge), tr.read(rg.STATUS, edge + 3)]
    clear, edge = tr.program([], edge + 6, apply=2)
    reads += clear + [tr.read(rg.ERRCOUNT, edge + 20), tr.read(rg.STATUS, edge + 23), tr.read(rg.CTRL, edge + 26)]
    run.transfers += reads

    # gains and lock thresholds changed under traffic, one channel restarted
    change = [(rg.CGAIN, R.gains(*TRACKING_GAINS)), (rg.LOCK, R.lock_word(*LOCK_CLIMB)),
              (rg.MODE, 1 << (8 + GAIN_CHANGE_RESTART))]
    run.simulate()
    edge = gain_change_edge(run, tr.pclk_after(7500), len(change), R.CARRIER_GAINS[1], TRACKING_GAINS[1],
                            GAIN_CHANGE_RESTART)
    more, edge = tr.program(change, edge)
    run.gain_change = tr.apply_edge(edge - 3)
    run.transfers += more
    for m in range(edge, tr.pclk_after(run.gain_change + 3000), 12):
        run.transfers.append(tr.read(rg.STATUS, m))

    # error count past 512
    burst = 11002 + (run.start - 11002) % NUM_CH
    end = error_burst(run, burst, BURST_ERRORS)
    edge = tr.pclk_after(end + 200)
    run.transfers += [tr.read(rg.ERRCOUNT, edge), tr.read(rg.STATUS, edge + 3)]

    # reset in test mode between two pclk edges, STATUS read in the first active cycle
    start, length = short_reset(end + 1000)
    for k in range(start - TEST_MODE_MARGIN, start + length + TEST_MODE_MARGIN):
        stim[k] |= tr.TEST_MODE
    for k in range(start, start + length):
        stim[k] &= ~(1 << 29)
    first = tr.first_active_pclk(start + length, test_mode=True)
    run.transfers += [tr.read(rg.STATUS, first + 1), tr.read(rg.ERRCOUNT, first + 4)]
    run.short_reset = (start, length)

    # directed cases after an rst_n pulse under traffic
    run.directed_start = directed_runs.append(run)
    run.model = run.trace = run.outputs = None
    return run


def reset_traffic():
    cycles = 15000
    plans = small_plans(800)
    settings = R.base_settings(plans, sweep=SMALL_SWEEP)
    run = R.traffic_run("reset_traffic", cycles, plans, settings)
    pulses = []
    for phase in range(NUM_CH):
        length = 2 + phase
        start = 2000 * (phase + 1)
        while (start + length + 2 - run.start) % NUM_CH != phase:
            start += 1
        pulses.append((start, length))
    for start, length in pulses:
        for k in range(start, start + length):
            run.stim[k] &= ~(1 << 29)
        first = tr.first_active_pclk(start + length)
        more = [tr.read(rg.ID, first + 1)]
        program, _ = tr.program(settings, first + 4)
        run.transfers += more + program
    run.pulses = pulses
    return run


def restart():
    """One channel restarted under traffic: the one with a sample seven cycles before edge A.

    That sample reads the old group C in stage 6 and writes it at edge A + 1, so the run shows
    that a stale sample writes zero.
    """
    cycles = 20000
    plans = small_plans(900)
    plans[3] = ChannelPlan("vsb", VSB_RATE, ppm=5, offset_hz=43e3, phase=0.2, timing_error=0.1, seed=903,
                           start_hz=VSB_START_HZ)
    sweep = (R.frequency_word(-80e3), R.frequency_word(20e3), 8, 1, 8)
    run = R.traffic_run("restart", cycles, plans, R.base_settings(plans, sweep=sweep))
    edge = tr.pclk_after(9000)
    restart_edge = tr.apply_edge(edge + 3)
    run.restarted = (restart_edge - 7 - run.start) % NUM_CH
    more, edge = tr.program([(rg.MODE, (1 << 3) | (1 << (8 + run.restarted)))], edge)
    run.transfers += more
    reads, _ = status_reads(tr.pclk_after(cycles - 200) - 3 * 9)
    run.transfers += reads
    return run


DRAIN_CYCLES = 20


def reset_restart():
    """reset_traffic, then restart from its own reset, at a cycle where pclk keeps its phase.

    The second part starts at the first multiple of directed_runs.ALIGN_CYCLES at least DRAIN_CYCLES after the
    first part's last word, so the first part's last interpolants leave, and the second part repeats the restart
    run cycle for cycle, shifted by that many cycles. The bench's list takes this run in place of both.
    """
    run = reset_traffic()
    second = restart()
    first = -(-(len(run.stim) + DRAIN_CYCLES) // directed_runs.ALIGN_CYCLES) * directed_runs.ALIGN_CYCLES
    shift = first // directed_runs.ALIGN_CYCLES * directed_runs.ALIGN_PCLK
    run.name = "reset_restart"
    run.stim += [tr.word(0, 0, 0, 0)] * (first - len(run.stim)) + second.stim
    run.transfers += [cm.Transfer(t.kind, t.address, t.data, t.edge + shift) for t in second.transfers]
    run.cycles = first + second.cycles
    run.restart_start = first
    run.restarted = second.restarted
    return run


# CGAIN with address bit 8 set: unmapped
MOVED_ADDRESS = rg.CGAIN | 0x100

# writes of the apb run whose address moves: setup phase's address, access phase's address, data, and the
# writable register of the two, which a legal write of the same data then changes
MOVED_WRITES = (
    (rg.CGAIN, MOVED_ADDRESS, 0x0101, rg.CGAIN),
    (MOVED_ADDRESS, rg.CGAIN, 0x0202, rg.CGAIN),
    (rg.ID, rg.LOCK, 0x0B0B_0123, rg.LOCK),
    (rg.SWEEP_START, rg.SWEEP_STEP, 0x5A5A, rg.SWEEP_STEP),
    (rg.CTRL, rg.CGAIN, 0x0B05, rg.CGAIN),
    (rg.CORNER, rg.CTRL, 0x0001, rg.CTRL),
)

# writes of the apb run with no setup phase, after its rst_n pulse: address and data
WRITES_WITHOUT_SETUP = ((MOVED_ADDRESS, 0x0F0F), (rg.CGAIN, 0x0A05))


def unmapped_neighbours(mapped):
    """Unmapped addresses that differ from a mapped register in one of the address bits 2 to 11."""
    return sorted({address ^ (1 << bit) for address in mapped for bit in range(2, 12)} - set(mapped))


def apb():
    cycles = 6000
    plans = small_plans(1000)
    run = R.Run("apb", cycles)
    count = (cycles - R.TRAFFIC_START) // NUM_CH + 1
    streams, run.channels = R.make_streams(plans, count, R.TRAFFIC_START)
    run.stim = tr.interleave(streams, NUM_CH, R.TRAFFIC_START, cycles)
    run.window = (R.TRAFFIC_START, cycles - 1)
    edge = tr.first_active_pclk(tr.RESET_CYCLES) + 1
    transfers = []
    masks = rg.config_masks(NUM_CH)
    readable = [rg.CTRL, rg.ID] + sorted(masks) + rg.status_addresses(NUM_CH)

    def add(transfer):
        nonlocal edge
        transfers.append(transfer)
        edge += 3

    for address in readable:
        add(tr.read(address, edge))
    for i, address in enumerate(sorted(masks)):
        if address == rg.MODE:
            continue
        add(tr.write(address, 0xFFFFFFFF, edge))
        add(tr.read(address, edge))
        add(tr.write(address, 0xA5A5A5A5 ^ (i * 0x01010101), edge))
        add(tr.read(address, edge))
    add(tr.write(rg.MODE, 0xFFFFFFFF, edge))
    add(tr.read(rg.MODE, edge))
    add(tr.read(rg.ID + 1, edge))
    add(tr.read(rg.ID + 3, edge))
    for address in (0x00C, 0x02C, 0x03C, 0x078, 0x090, 0x0BC, 0x100, 0x800, 0xFFC):
        add(tr.read(address, edge))
        add(tr.write(address, 0x12345678, edge))
    for address in [rg.ID] + rg.status_addresses(NUM_CH):
        add(tr.write(address, 0xFFFFFFFF, edge))
    for address in unmapped_neighbours(readable):
        add(tr.read(address, edge))
        add(tr.write(address, 0xFFFFFFFF, edge))
    for address in sorted(masks):
        add(tr.read(address, edge))
    settings = R.base_settings(plans, sweep=SMALL_SWEEP)
    for address, value in settings:
        add(tr.write(address, value, edge))
    add(tr.write(rg.CTRL, 1, edge))
    add(tr.write(rg.CTRL, 1, edge))
    add(tr.read(rg.CTRL, edge))
    add(tr.read(rg.MODE, edge))
    add(tr.write(rg.MODE, ALL_RESTART, edge))
    add(tr.write(rg.CTRL, 2, edge))
    add(tr.write(rg.CTRL, 0, edge))
    add(tr.read(rg.MODE, edge))
    add(tr.write(rg.CTRL, 3, edge))
    add(tr.read(rg.CTRL, edge))
    edge += 9
    add(tr.read(rg.CTRL, edge))
    for address in readable:
        add(tr.read(address, edge))
    # writes whose word address moves between the setup and the access phase: each writes nothing and returns
    # the setup phase's error response. Reads of both addresses follow where mapped, the access phase's first,
    # so that a CTRL read falls while a wrongly started transfer would still be pending; then a legal write
    # that lands.
    for setup_address, access_address, data, target in MOVED_WRITES:
        add(tr.moved_write(setup_address, data, access_address, edge))
        for address in (access_address, setup_address):
            if address in readable:
                add(tr.read(address, edge))
        add(tr.write(target, data, edge))
        add(tr.read(target, edge))
        # the legal CTRL write's transfer is pending for about four pclk cycles
        if target == rg.CTRL:
            edge += 9
    # only apb_paddr[11:2] names a register, so a write whose address moves in bits 1 and 0 alone lands
    add(tr.moved_write(rg.CORNER, 0x0C3C, rg.CORNER | 2, edge))
    add(tr.read(rg.CORNER, edge))
    # an rst_n pulse one idle pclk cycle after a read of MOVED_ADDRESS, then writes with no setup phase, each
    # followed by a CGAIN read. The reset clears apb_pslverr but not setup_word, which still holds
    # MOVED_ADDRESS's word. So the first write, in the first cycle after the reset, completes with apb_pslverr 0
    # at an unmapped address and writes nothing. The second follows the CGAIN read's capture edge and lands.
    add(tr.read(MOVED_ADDRESS, edge))
    start = tr.cycle_after(edge - 2)
    for k in range(start, start + tr.RESET_CYCLES):
        run.stim[k] &= ~(1 << 29)
    run.reset_pulse = (start, tr.RESET_CYCLES)
    edge = tr.first_active_pclk(start + tr.RESET_CYCLES) + 1
    for address, data in WRITES_WITHOUT_SETUP:
        add(tr.write_without_setup(address, data, edge))
        add(tr.read(rg.CGAIN, edge))
    run.transfers = transfers
    return run


BUILDERS = {
    "workload": workload,
    "qam_fast": qam_fast,
    "qam256_offset": qam256_offset,
    "vsb": vsb,
    "acquisition": acquisition,
    "sweep_change": sweep_change,
    "carrier_wrap": carrier_wrap,
    "tag_errors": tag_errors,
    "reset_traffic": reset_traffic,
    "restart": restart,
    "apb": apb,
    "timing_slow": timing_slow,
    "reset_restart": reset_restart,
    "g160_qam_fast": lambda: qam_fast(G160),
    "g160_acquisition": lambda: acquisition(grade=G160),
    "g160_workload": lambda: workload(G160),
}

# the runs that take a speed grade, by their 142 MHz names
GRADED = {
    "workload": workload,
    "qam_fast": qam_fast,
    "qam256_offset": qam256_offset,
    "vsb": vsb,
    "acquisition": acquisition,
    "sweep_change": sweep_change,
    "carrier_wrap": carrier_wrap,
}


def build(name, grade=G142):
    """The run of that 142 MHz name at the grade."""
    if grade is G142:
        return BUILDERS[name]()
    return GRADED[name](grade=grade)
