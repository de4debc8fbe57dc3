"""The directed cases that end the tag_errors run: realignment after tag errors, timing NCO borrows and
full-scale Farrow transitions."""

import numpy as np

import ctr_model as cm
import registers as rg
import runs as R
import traffic as tr
from runs import NUM_CH

CYCLES = 6000
NOMINAL_STEP = 111552
STEPS = (NOMINAL_STEP, NOMINAL_STEP, 163840, 131071, NOMINAL_STEP, NOMINAL_STEP)
FROZEN = (15, 15)
BORROW_GAINS = (15, 0)

# 125 clk_dsp periods are exactly 44 pclk periods (880 ns)
ALIGN_CYCLES = 125
ALIGN_PCLK = 44

# borrow channel: (level, index of the step sample); the steps leave tctl at 251 and 7
BORROWS = {1: (928, 39), 5: (150, 22)}

# tag-0 offsets after a mismatch: NUM_CH - 1 blanked ones, then the first that may realign
REALIGN_OFFSETS = tuple(range(1, NUM_CH + 1))
EVENT_SPACING = 300
FIRST_EVENT = 1200

# full-scale patterns, oldest sample first
TRANSITION = (-2000, -2000, 2000, 2000)
CURVATURE = (2047, -2048, -2048, 2047)
SLOPE = (-2048, -2048, 2047, -2048)


def settings():
    """Configuration: frozen timing loops but the borrow channel's, no carrier error, carrier frequency 0."""
    values = [(rg.TSTEP + 4 * c, STEPS[c]) for c in range(NUM_CH)]
    for c in range(NUM_CH):
        gains = BORROW_GAINS if c in BORROWS else FROZEN
        values.append((rg.TGAIN + 4 * c, R.gains(*gains)))
    values += [(rg.CORNER, 0xFFFF), (rg.SWEEP_SIZE, R.sweep_size(256, 16, 1024)),
               (rg.MODE, ((1 << NUM_CH) - 1) << 8)]
    return values


def channel_samples(channel, count):
    """(i, q) of each sample of one channel, in its own order."""
    n = np.arange(count)
    rng = np.random.default_rng(1300 + channel)
    if channel in BORROWS:
        # one step: the Gardner errors around it set tint, and the constant input after it keeps tctl
        level, step_sample = BORROWS[channel]
        i = np.where(n >= step_sample, level, 0)
        q = np.zeros(count, dtype=int)
    elif channel == 2:
        i = np.array(TRANSITION)[n % 4]
        q = np.array(CURVATURE)[n % 4]
    elif channel == 3:
        i = np.array(CURVATURE)[n % 4]
        q = np.array(SLOPE)[n % 4]
    else:
        i = rng.integers(-2048, 2048, count)
        q = rng.integers(-2048, 2048, count)
    return [int(v) for v in i], [int(v) for v in q]


def tag_schedule(start, cycles):
    """Tag of each cycle from start (None for a gap), with the tag-error cases.

    The stream is round robin. At FIRST_EVENT the channelizer skips four samples right after a
    channel-0 sample, so the tags run 0, 5, 0 and the stream goes on from there. Each later case puts a
    wrong tag right after a channel-0 sample and a tag 0 one to NUM_CH cycles after it, with gaps
    between, and the round robin restarts at that tag 0.
    """
    tags = []
    tag = 0
    k = start
    events = [FIRST_EVENT + EVENT_SPACING * (n + 1) for n in range(len(REALIGN_OFFSETS))]
    skip_done = False
    while k < cycles:
        if not skip_done and k >= FIRST_EVENT and tag == 1:
            tag = 5
            skip_done = True
        if events and k >= events[0] and tag == 1:
            offset = REALIGN_OFFSETS[len(REALIGN_OFFSETS) - len(events)]
            events.pop(0)
            tags.append(3)
            tags += [None] * (offset - 1)
            k += offset
            tag = 0
            continue
        tags.append(tag)
        tag = (tag + 1) % NUM_CH
        k += 1
    return tags[:cycles - start]


def cases():
    """The directed cases as a run of their own, from reset at cycle 0."""
    run = R.Run("directed", CYCLES)
    run.transfers, edge = tr.program(settings(), tr.first_active_pclk(tr.RESET_CYCLES) + 1)
    run.start = tr.apply_edge(edge - 3) + 1
    run.next_edge = edge
    tags = tag_schedule(run.start, CYCLES)
    streams = [channel_samples(c, len(tags)) for c in range(NUM_CH)]
    used = [0] * NUM_CH
    run.stim = [tr.word(0, 0, 0, 0, rst_n=0)] * tr.RESET_CYCLES
    run.stim += [tr.word(0, 0, 0, 0)] * (run.start - tr.RESET_CYCLES)
    for tag in tags:
        if tag is None:
            run.stim.append(tr.word(0, 0, 0, 0))
            continue
        channel = tag if tag < NUM_CH else 0
        n = used[channel]
        used[channel] += 1
        run.stim.append(tr.word(1, tag, streams[channel][0][n], streams[channel][1][n]))
    run.window = (run.start, CYCLES - 1)
    return run


def append(run):
    """Append the directed cases to run, after an rst_n pulse under its traffic; returns their first cycle.

    The cases start at the first multiple of ALIGN_CYCLES from the end of run's stimulus, so every pclk edge
    keeps its place against clk_dsp and the cases repeat cycle for cycle the run that cases() gives. The
    round robin of run goes on through the words that hold rst_n low.
    """
    first = -(-len(run.stim) // ALIGN_CYCLES) * ALIGN_CYCLES
    shift = first // ALIGN_CYCLES * ALIGN_PCLK
    part = cases()
    run.stim += [tr.word(0, 0, 0, 0)] * (first - len(run.stim)) + part.stim

    # traffic under the reset
    for k in range(first, first + tr.RESET_CYCLES):
        run.stim[k] = run.stim[k - NUM_CH] & ~(1 << 29)

    run.transfers += [cm.Transfer(t.kind, t.address, t.data, t.edge + shift) for t in part.transfers]
    run.next_edge = part.next_edge + shift
    run.cycles = first + part.cycles
    return first
