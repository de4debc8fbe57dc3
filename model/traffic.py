"""Stimulus words and APB transfers in the bench vector format, and helpers to read a model run."""

import ctr_model as cm
import registers as rg

RESET_CYCLES = 8
TEST_MODE = 1 << 24  # stim.hex bit of test_mode


def word(valid, tag, x_i, x_q, rst_n=1):
    """One stim.hex word: [29] rst_n, [28] in_valid, [27:25] in_tag, [23:12] in_i, [11:0] in_q."""
    return (rst_n << 29) | (valid << 28) | ((tag & 7) << 25) | ((x_i & 0xFFF) << 12) | (x_q & 0xFFF)


def interleave(streams, num_ch, start, cycles, reset_cycles=RESET_CYCLES):
    """Round-robin traffic from cycle start; streams[c] is (i, q) or None for an idle slot."""
    stim = [word(0, 0, 0, 0, rst_n=0) if k < reset_cycles else word(0, 0, 0, 0) for k in range(cycles)]
    for k in range(start, cycles):
        c = (k - start) % num_ch
        n = (k - start) // num_ch
        stream = streams[c]
        if stream is not None and n < len(stream[0]):
            stim[k] = word(1, c, stream[0][n], stream[1][n])
    return stim


def first_active_pclk(reset_release_cycle, test_mode=False, period=cm.CLK_PERIOD):
    """First pclk edge at which the pclk domain is out of reset, for rst_n rising in stim word k.

    The synchronizer takes two edges; test_mode bypasses it.
    """
    rise = cm.clk_time(reset_release_cycle, period) - period // 2
    m = 0
    while cm.pclk_time(m) < rise:
        m += 1
    return m if test_mode else m + 2


def apply_edge(pclk_edge, period=cm.CLK_PERIOD):
    """Edge A of a CTRL write that completes at pclk_edge: the third clk_dsp edge after it."""
    k = 0
    while cm.clk_time(k, period) < cm.pclk_time(pclk_edge):
        k += 1
    return k + 2


def cycle_after(pclk_edge, period=cm.CLK_PERIOD):
    """First stim word driven after pclk edge pclk_edge."""
    k = 0
    while cm.clk_time(k, period) - period // 2 <= cm.pclk_time(pclk_edge):
        k += 1
    return k


def pclk_after(cycle, period=cm.CLK_PERIOD):
    """First pclk edge after clk_dsp edge cycle."""
    m = 0
    while cm.pclk_time(m) < cm.clk_time(cycle, period):
        m += 1
    return m


def write(address, data, edge):
    return cm.Transfer(1, address, data, edge)


def read(address, edge):
    return cm.Transfer(2, address, 0, edge)


def moved_write(address, data, access_address, edge):
    """A write whose access phase drives access_address in place of address, against the APB3 rule."""
    return cm.Transfer(1, address, data, edge, access_address)


def write_without_setup(address, data, edge):
    """A write whose apb_psel and apb_penable rise together for the cycle before edge, against the APB3 rule."""
    return cm.Transfer(1, address, data, edge, setup=False)


def program(settings, first_edge, apply=1):
    """Writes of settings (address, value) from first_edge, then CTRL; returns transfers and the next free edge."""
    transfers = []
    edge = first_edge
    for address, value in settings:
        transfers.append(write(address, value, edge))
        edge += 3
    if apply:
        transfers.append(write(rg.CTRL, apply, edge))
        edge += 3
    return transfers, edge


def symbols_of(trace, channel, after=0):
    """On-time interpolants (z_i, z_q) of one channel from a model trace, by edge 0 >= after."""
    return [(s.edge, s.z_i, s.z_q) for s in trace if s.tag == channel and s.strobe and s.ontime and s.edge >= after]
