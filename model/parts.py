"""The bench parts of release 1.6: stimulus and a cycle-by-cycle APB bus trace appended to a host run.

A part goes on from its host's last stimulus word with the host's state (Bench vectors, section Parts). Its
expected outputs come from one model run of the host and the part together (model/gen_vectors.py).
"""

import bench_runs as B
import ctr_model as cm
import registers as rg
import runs as R
import traffic as tr
from runs import NUM_CH

IDLE_WORD = 1 << 29
# idle words between the host's last word and the part's first traffic, so that the host's interpolants leave
IDLE_WORDS = 24
UNMAPPED = B.MOVED_ADDRESS
# the bench drives the bus values of pclk edge m at the falling pclk edge before it
BUS_LEAD = cm.PCLK_PERIOD // 2


class Part:
    """Stimulus words from the host's cycle count F on, a bus trace by pclk edge, and the episodes it drives."""

    def __init__(self, name, host, cycles):
        self.name = name
        self.host = host
        self.host_run = B.BUILDERS[host]()
        self.period = self.host_run.grade.period_ps
        self.first = len(self.host_run.stim)
        self.stim = [IDLE_WORD] * cycles
        self.bus = {}
        self.episodes = []
        self.model = None
        self.trace = None
        self.transfers = None
        # the memory organization of the model run and the faults planted at macro pins (memory test parts)
        self.memory = "six"
        self.faults = ()

    # stimulus

    def host_phase(self):
        """The traffic start, modulo NUM_CH, that keeps the host's round robin: tag c at word start + c."""
        for k in range(self.first - 1, -1, -1):
            word = self.host_run.stim[k]
            if word >> 28 & 1:
                return (k - (word >> 25 & 7)) % NUM_CH
        return 0

    def traffic_start(self):
        """The first word of traffic after IDLE_WORDS idle words, in the host's round-robin phase."""
        start = self.first + IDLE_WORDS
        return start + (self.host_phase() - start) % NUM_CH

    def traffic(self, plans, start, end=None):
        """Round-robin traffic of plans from word start to end (absolute cycles)."""
        end = end or self.first + len(self.stim)
        count = (end - start) // NUM_CH + 1
        streams, _ = R.make_streams(plans, count, start, self.host_run.grade)
        for k in range(start, end):
            c = (k - start) % NUM_CH
            n = (k - start) // NUM_CH
            stream = streams[c]
            if stream is not None:
                self.stim[k - self.first] = tr.word(1, c, stream[0][n], stream[1][n])

    def drive_time(self, k):
        return cm.clk_time(k, self.period) - self.period // 2

    def fall_in_phase(self, m):
        """The first word driven in the APB phase whose values stand at pclk edge m, after the bus has changed."""
        k = tr.cycle_after(m - 1, self.period)
        while self.drive_time(k) <= cm.pclk_time(m) - BUS_LEAD:
            k += 1
        if self.drive_time(k) >= cm.pclk_time(m):
            raise ValueError(f"no stimulus word is driven in the phase before pclk edge {m}")
        return k

    def pulse(self, k, start, length=tr.RESET_CYCLES, hold_after=0):
        """rst_n low from word k, lengthened so that the first active clk_dsp edge takes tag 0 of the traffic
        started at start. hold_after words after the rise keep clk_dsp held (and every low word then is held).

        Returns the word at which rst_n rises, the first active clk_dsp edge and the first active pclk edge.
        """
        low = length + (start - (k + length + hold_after + 2)) % NUM_CH
        rise = k + low
        for j in range(k, rise):
            self.stim[j - self.first] &= ~(1 << 29)
        if hold_after:
            for j in range(k, rise + hold_after):
                self.stim[j - self.first] |= cm.HOLD
        clk_first = rise + hold_after + 2
        # a second sample with tag 0 at the edge before: ignored there, it would align a domain that left reset
        # one edge early, and the sample at the first active edge would then be a tag error
        self.stim[clk_first - 1 - self.first] = self.stim[clk_first - self.first]
        return rise, clk_first, tr.first_active_pclk(rise, period=self.period)

    # bus

    def drive(self, m, psel, penable, pwrite, address, data=0):
        if m in self.bus:
            raise ValueError(f"pclk edge {m} driven twice")
        self.bus[m] = (psel, penable, pwrite, address & 0xFFF, data & 0xFFFFFFFF)

    def write(self, m, address, data):
        """A write with its setup phase standing at edge m (capture) and its access phase at m + 1; next edge."""
        self.drive(m, 1, 0, 1, address, data)
        self.drive(m + 1, 1, 1, 1, address, data)
        return m + 2

    def read(self, m, address):
        self.drive(m, 1, 0, 0, address)
        self.drive(m + 1, 1, 1, 0, address)
        return m + 2

    def access(self, first, last, pwrite, address, data=0):
        """The access phase standing from edge first to edge last: a master that waits for apb_pready."""
        for m in range(first, last + 1):
            self.drive(m, 1, 1, pwrite, address, data)

    def episode(self, name, text, **edges):
        self.episodes.append(Episode(name, text, edges))
        return edges

    def find(self, name):
        return next(e for e in self.episodes if e.name == name)

    def window(self):
        """First pclk edge and count of the bus trace."""
        return min(self.bus), max(self.bus) - min(self.bus) + 1

    def bus_trace(self):
        """The bus trace with every edge of its window, idle where nothing is driven."""
        first, count = self.window()
        return {m: self.bus.get(m, (0, 0, 0, 0, 0)) for m in range(first, first + count)}

    def finish(self, end):
        """Cut the stimulus at word end (absolute)."""
        self.stim = self.stim[:end - self.first]

    # model

    def simulate(self, model_class=cm.CtrModel, keep_trace=False):
        """The host and the part in one model run; returns the model."""
        trace = [] if keep_trace else None
        model = model_class(NUM_CH, trace=trace, period=self.period)
        model.organize(self.memory, self.faults)
        transfers = [cm.Transfer(t.kind, t.address, t.data, t.edge, t.access_address, t.setup)
                     for t in self.host_run.transfers]
        model.run(self.host_run.stim + self.stim, transfers, self.first + len(self.stim) + 20, self.bus_trace())
        if model_class is cm.CtrModel:
            self.model = model
            self.trace = trace
            self.transfers = transfers
        return model

    def host_last_edge(self):
        """The host's last expected edge; the host run must have been simulated alone."""
        if self.host_run.outputs is None:
            raise ValueError(f"host {self.host} has not been simulated")
        return self.host_run.outputs[-1][0] if self.host_run.outputs else -1

    def host_outputs(self, model):
        """The host's share of a run's interpolants: those up to the host's last expected edge."""
        return [o for o in model.outputs if o[0] <= self.host_last_edge()]

    def part_outputs(self, model):
        return [o for o in model.outputs if o[0] > self.host_last_edge()]


class Episode:
    """One case of a part: its name, what it shows, and its pclk (m) and clk_dsp (k) edges by role."""

    def __init__(self, name, text, edges):
        self.name = name
        self.text = text
        self.edges = edges

    def __getitem__(self, key):
        return self.edges[key]


def last_host_edge(run):
    return max(t.edge for t in run.transfers)


# apb_reset: resets under traffic with transfers in progress, the pclk domain alone in reset, the first cycle
# after a reset, and back-to-back transfers (Callirrhoe-CTR ports and registers, APB3 slave and Resets)

APB_RESET_PLANS = 1100


def held_write(part, name, text, m, start, phase, address, data, move_before=None, move_after=None, drop=False):
    """A write whose rst_n falls in its setup (phase 0) or access (phase 1) phase; the master holds it in its
    access phase until apb_pready. move_before: the address it moves to two edges before the first active edge;
    move_after: the address it drives at the completing edge; drop: apb_psel falls during the reset."""
    k = part.fall_in_phase(m + phase)
    rise, clk_first, p1 = part.pulse(k, start)
    if p1 - m < 4:
        raise ValueError("the reset is too short to hold the transfer")
    part.drive(m, 1, 0, 1, address, data)
    if drop:
        part.access(m + 1, m + 2, 1, address, data)
        return part.episode(name, text, setup=m, fall=k, rise=rise, clk_first=clk_first, first_active=p1,
                            dropped=m + 3), p1 + 2
    if move_before is not None:
        part.access(m + 1, p1 - 3, 1, address, data)
        part.access(p1 - 2, p1 + 1, 1, move_before, data)
    elif move_after is not None:
        part.access(m + 1, p1, 1, address, data)
        part.access(p1 + 1, p1 + 1, 1, move_after, data)
    else:
        part.access(m + 1, p1 + 1, 1, address, data)
    return part.episode(name, text, setup=m, fall=k, rise=rise, clk_first=clk_first, first_active=p1,
                        done=p1 + 1), p1 + 2


def held_read(part, name, text, m, start, phase, address):
    k = part.fall_in_phase(m + phase)
    rise, clk_first, p1 = part.pulse(k, start)
    part.drive(m, 1, 0, 0, address)
    part.access(m + 1, p1 + 1, 0, address)
    return part.episode(name, text, setup=m, fall=k, rise=rise, clk_first=clk_first, first_active=p1,
                        done=p1 + 1), p1 + 2


def first_cycle(part, name, text, m, start, pwrite, address, data, setup):
    """rst_n pulse after edge m; the transfer's first phase stands at the first active pclk edge, presented after
    the last edge in reset, with its setup phase or with apb_psel and apb_penable rising together."""
    k = part.fall_in_phase(m)
    rise, clk_first, p1 = part.pulse(k, start)
    part.drive(p1, 1, 0 if setup else 1, pwrite, address, data)
    part.drive(p1 + 1, 1, 1, pwrite, address, data)
    return part.episode(name, text, fall=k, rise=rise, clk_first=clk_first, first_active=p1, done=p1 + 1), p1 + 2


def apb_reset():
    part = Part("apb_reset", "apb", 2600)
    start = part.traffic_start()
    part.traffic(B.small_plans(APB_RESET_PLANS), start)
    m = tr.pclk_after(start) + 4
    if m <= last_host_edge(part.host_run):
        raise ValueError("the part's bus trace starts before the host's last transfer")

    # a: rst_n falls while a transfer is in progress; the master holds it through the reset
    m = part.read(m, UNMAPPED)
    e, m = held_write(part, "a1", "write of CGAIN, rst_n falls in its setup phase after an unmapped read: "
                      "apb_pslverr falls with rst_n; the held write lands at the completing edge",
                      m + 1, start, 0, rg.CGAIN, 0x0A03)
    m = part.read(m, rg.CGAIN)
    m = part.write(m + 1, rg.CORNER, 0x0777)
    m = part.read(m, rg.ID)
    e, m = held_write(part, "a2", "write of SWEEP_START, rst_n falls in its access phase, one transfer after a "
                      "CORNER write that completed: the held write lands, the completed CORNER write is undone",
                      m, start, 1, rg.SWEEP_START, 0x4321)
    m = part.read(m, rg.SWEEP_START)
    m = part.read(m, rg.CORNER)
    m = part.write(m + 1, rg.VLOCK, 0x0155)
    m = part.read(m, rg.VLOCK)
    e, m = held_read(part, "a3", "read of VLOCK (0x155), rst_n falls in its setup phase: apb_prdata falls with "
                     "rst_n; the held read returns the reset value 0x7FF", m + 1, start, 0, rg.VLOCK)
    m = part.write(m + 1, rg.TSTEP + 4, 0x12345)
    m = part.read(m, rg.TSTEP + 4)
    e, m = held_read(part, "a4", "read of TSTEP[1] back to back after a read of 0x12345, rst_n falls in its access "
                     "phase: apb_prdata falls from 0x12345; the held read returns the reset value 0x10000",
                     m, start, 1, rg.TSTEP + 4)
    m = part.write(m + 1, rg.MODE, 0x0404)
    e, m = held_write(part, "a5", "write of TGAIN[2], rst_n falls in its access phase and the master drops "
                      "apb_psel during the reset: nothing completes, TGAIN[2] keeps its reset value",
                      m, start, 1, rg.TGAIN + 8, 0x0507, drop=True)
    m = part.read(m + 1, rg.TGAIN + 8)
    m = part.read(m, rg.MODE)
    # a transfer pending when rst_n falls, and a CTRL write captured with apb_pslverr 1 behind it
    m = part.write(m + 1, rg.CTRL, 2)
    ctrl_first = m - 1
    e, m = held_write(part, "a6", "CTRL write of APPLY back to back after a CTRL write of CLEAR_ERR that starts a "
                      "transfer, rst_n falls in its access phase while that transfer is pending; held, it finds "
                      "nothing pending, completes with apb_pslverr 0 and starts a transfer: CTRL reads 1, edge A "
                      "restarts every acquiring channel, CTRL reads 0", m, start, 1, rg.CTRL, 1)
    e.update(ctrl_first=ctrl_first, ctrl_read=m + 1, later_read=m + 9)
    m = part.read(m, rg.CTRL)
    m = part.read(m + 6, rg.CTRL)
    e, m = held_write(part, "a7", "write set up at 0x110 (unmapped), rst_n falls in its setup phase, the address "
                      "moves to CGAIN two edges before the first active edge: it writes CGAIN with apb_pslverr 0",
                      m + 1, start, 0, UNMAPPED, 0x0C05, move_before=rg.CGAIN)
    m = part.read(m, rg.CGAIN)
    m = part.write(m + 1, rg.CORNER, 0x0999)
    e, m = held_write(part, "a8", "write of CGAIN held through the reset whose address moves to CORNER at the "
                      "completing edge: it writes nothing (CGAIN and CORNER read 0) with the response 0 captured "
                      "at the first active edge", m, start, 1, rg.CGAIN, 0x0D06, move_after=rg.CORNER)
    m = part.read(m, rg.CGAIN)
    m = part.read(m, rg.CORNER)
    e, m = held_write(part, "a9", "write of ID (read-only) held through the reset whose address moves to CGAIN at "
                      "the completing edge: it writes nothing and returns the apb_pslverr 1 captured at the first "
                      "active edge", m + 1, start, 1, rg.ID, 0x0E07, move_after=rg.CGAIN)
    m = part.read(m, rg.CGAIN)

    # c: the pclk domain alone in reset, from rst_n rising to its first active edge
    m = part.read(m + 1, UNMAPPED)
    k = part.fall_in_phase(m + 1)
    rise, clk_first, p1 = part.pulse(k, start)
    present = tr.pclk_after(clk_first, part.period)
    if present >= p1 or cm.pclk_time(present) - BUS_LEAD <= part.drive_time(rise):
        raise ValueError("the transfer of case c is not presented while the pclk domain alone is in reset")
    part.drive(present, 1, 0, 1, rg.TSTEP + 12, 0x0ABCD)
    part.access(present + 1, p1 + 1, 1, rg.TSTEP + 12, 0x0ABCD)
    part.episode("c", "the pclk domain alone in reset: clk_dsp takes tag 0 at its first active edge, the pclk "
                 "domain leaves reset later; apb_pready, apb_prdata and apb_pslverr stand at 0; a TSTEP[3] write "
                 "presented after the first active clk_dsp edge is held and completes one edge after the first "
                 "active pclk edge", fall=k, rise=rise, clk_first=clk_first, setup=present, first_active=p1,
                 done=p1 + 1)
    m = part.read(p1 + 2, rg.TSTEP + 12)

    # d: the first cycle after a reset: the transfer's first phase stands at the first active pclk edge
    e, m = first_cycle(part, "d1", "write of CGAIN with a setup phase at the first active pclk edge: completes at "
                       "the next edge and lands", m + 1, start, 1, rg.CGAIN, 0x0102, True)
    m = part.read(m, rg.CGAIN)
    e, m = first_cycle(part, "d2", "read of TSTEP[0] with a setup phase at the first active pclk edge: returns the "
                       "reset value 0x10000", m + 1, start, 0, rg.TSTEP, 0, True)
    e, m = first_cycle(part, "d3", "write of CORNER with apb_psel and apb_penable rising together at the first "
                       "active pclk edge: that edge captures, the next completes and the write lands",
                       m + 1, start, 1, rg.CORNER, 0x0203, False)
    m = part.read(m, rg.CORNER)
    e, m = first_cycle(part, "d4", "read of VLOCK with apb_psel and apb_penable rising together at the first "
                       "active pclk edge: returns the reset value 0x7FF at the next edge", m + 1, start, 0,
                       rg.VLOCK, 0, False)
    # ERRCOUNT and STATUS after the status crossing's latency: no tag error from the samples before edge 0
    m = part.read(m + 12, rg.ERRCOUNT)
    m = part.read(m, rg.STATUS)
    e.update(errcount=m - 3, status=m - 1)

    # e: back-to-back transfers with no idle pclk cycle
    first = m + 1
    m = part.write(first, rg.CGAIN, 0x0B06)
    m = part.read(m, rg.CGAIN)
    ctrl = m
    m = part.write(m, rg.CTRL, 1)
    m = part.read(m, rg.CTRL)
    m = part.read(m + 6, rg.CTRL)
    part.episode("e1", "write then read of CGAIN back to back: the read returns the new value; a CTRL write of "
                 "APPLY then a CTRL read back to back: the read returns 1 (AR-9)", write=first + 1, read=first + 3,
                 ctrl=ctrl + 1, ctrl_read=ctrl + 3, later_read=ctrl + 11)
    # writes set up as reads: apb_pwrite 0 at the capture edge, 1 at the completing edge (AR-6)
    set_up_as_read = []
    for address, data in ((rg.CGAIN, 0x0C07), (rg.ID, 0x1111), (UNMAPPED, 0x0F0F)):
        part.drive(m, 1, 0, 0, address, data)
        part.drive(m + 1, 1, 1, 1, address, data)
        set_up_as_read.append(m + 1)
        m = part.read(m + 2, rg.CGAIN)
    part.episode("e2", "writes set up as reads to CGAIN, ID and 0x110, each followed by a CGAIN read: the CGAIN "
                 "write returns CGAIN's old value and lands, the ID write returns ID and writes nothing, the "
                 "0x110 write returns apb_pslverr 1 and writes nothing", done=tuple(set_up_as_read))
    # a CTRL write set up as a read while a transfer is pending: not refused, it starts a second transfer
    m = part.write(m + 1, rg.MODE, 0x0400)
    clear = m
    m = part.write(m, rg.CTRL, 2)
    part.drive(m, 1, 0, 0, rg.CTRL, 1)
    part.drive(m + 1, 1, 1, 1, rg.CTRL, 1)
    second = m + 1
    reads = []
    m += 2
    for _ in range(4):
        reads.append(m + 1)
        m = part.read(m, rg.CTRL)
    m = part.read(m, rg.MODE)
    part.episode("e3", "MODE restart bit of channel 2, a CTRL write of CLEAR_ERR, then at once a CTRL write of "
                 "APPLY set up as a read while that transfer is pending: it returns read data 1 and apb_pslverr "
                 "0, toggles the request a second time, clears the MODE restart bits, and its edge A restarts "
                 "channel 2", clear=clear + 1, second=second, ctrl_reads=tuple(reads), mode_read=m - 1)
    # apb_pwrite 1 at the capture edge, 0 at the completing edge
    moved = []
    for address in (rg.CGAIN, rg.ID):
        part.drive(m, 1, 0, 1, address, 0x0D08)
        part.drive(m + 1, 1, 1, 0, address, 0x0D08)
        moved.append(m + 1)
        m += 2
    m = part.read(m, rg.CGAIN)
    part.episode("e4", "writes of CGAIN and ID whose apb_pwrite falls at the completing edge: read data 0 and the "
                 "write's response (0, then 1); nothing is written", done=tuple(moved), read=m - 1)
    # apb_psel falls in the access phase
    part.drive(m, 1, 0, 1, rg.CGAIN, 0x0E09)
    part.drive(m + 1, 0, 1, 1, rg.CGAIN, 0x0E09)
    dropped_write = m + 1
    part.drive(m + 2, 1, 0, 0, rg.ID)
    part.drive(m + 3, 0, 1, 0, rg.ID)
    dropped_read = m + 3
    m = part.read(m + 5, rg.CGAIN)
    part.episode("e5", "a CGAIN write and an ID read whose apb_psel falls in the access phase: nothing completes "
                 "or is written; apb_prdata and apb_pslverr hold the captured values",
                 dropped=(dropped_write, dropped_read), read=m - 1)
    end = tr.cycle_after(m, part.period) + 200
    part.finish(end)
    return part


# dsp_late: the clk_dsp domain alone in reset, with clk_dsp held after rst_n rises (Resets, Configuration transfer)

DSP_LATE_PLANS = 1200
# words that clk_dsp stays held after rst_n rises: about 95 pclk cycles
DSP_HOLD_WORDS = 270
# the TSTEP[0] value of case w's write without a setup phase
NO_SETUP_STEP = 0x0F00D


def dsp_late():
    part = Part("dsp_late", "reset_restart", 3200)
    start = part.traffic_start()
    plans = B.small_plans(DSP_LATE_PLANS)
    part.traffic(plans, start)
    settings = R.base_settings(plans, sweep=B.SMALL_SWEEP)

    # b: rst_n low with clk_dsp held, clk_dsp held on after rst_n rises, then it starts
    fall = start + 120
    # an ID read before the reset, so that the bus trace shows apb_pready and apb_prdata fall with rst_n
    before = tr.pclk_after(fall - 20, part.period)
    if before <= last_host_edge(part.host_run):
        raise ValueError("the part's bus trace starts before the host's last transfer")
    part.read(before, rg.ID)
    rise, clk_first, p1 = part.pulse(fall, start, hold_after=DSP_HOLD_WORDS)
    m = part.write(p1, rg.TSTEP, settings[0][1])
    m = part.read(m, rg.TSTEP)
    for address, value in settings[1:]:
        m = part.write(m, address, value)
    apply = m + 1
    m = part.write(m, rg.CTRL, 1)
    ctrl_reads = []
    for _ in range(3):
        ctrl_reads.append(m + 1)
        m = part.read(m, rg.CTRL)
        m += 3
    status = []
    for address in rg.status_addresses(NUM_CH)[:3] + [rg.PEAK]:
        status.append(m + 1)
        m = part.read(m, address)
    clk_start = clk_first - 2
    if tr.pclk_after(clk_start, part.period) <= m + 2:
        raise ValueError("clk_dsp starts before the transfers made while it is held")
    edge_a = clk_first + 2
    after = tr.pclk_after(edge_a, part.period) + 3
    m = part.read(after, rg.CTRL)
    m = part.read(m + 20, rg.ERRCOUNT)
    m = part.read(m, rg.STATUS)
    part.episode("b", "rst_n low with clk_dsp held, rst_n rises, clk_dsp held for about 95 pclk cycles: a TSTEP[0] "
                 "write at the earliest edge and a read back to back, the configuration and a CTRL write of APPLY "
                 "complete; CTRL reads 1 three times; STATUS, ERRCOUNT, ACQ and PEAK[0] read 0. clk_dsp starts: "
                 "tag 0 at its first active edge is edge 0, edge A is its third active edge, the configuration "
                 "takes effect, CTRL then reads 0, ERRCOUNT and STATUS 0", fall=fall, rise=rise,
                 clk_start=clk_start, clk_first=clk_first, edge_a=edge_a, first_active=p1, write=p1 + 1,
                 read=p1 + 3, apply=apply, ctrl_reads=tuple(ctrl_reads), status=tuple(status), ctrl_after=after + 1,
                 errcount=m - 3, status_after=m - 1)

    # the specification's stated weakness: a CTRL write set up as a read while a transfer is pending and the
    # clk_dsp domain is in reset; the two toggles cancel
    fall = tr.cycle_after(m, part.period) + 600
    rise, clk_first, p1 = part.pulse(fall, start, hold_after=DSP_HOLD_WORDS)
    # the first accesses without a setup phase: apb_psel and apb_penable rise together, a read whose first phase
    # stands at the first active edge (its capture edge), then at once a write whose first phase stands at the next
    # edge after its completing one, which completes there with the read's response, and a read back
    part.drive(p1, 1, 1, 0, rg.TSTEP)
    part.drive(p1 + 1, 1, 1, 0, rg.TSTEP)
    first_read = p1 + 1
    part.drive(p1 + 2, 1, 1, 1, rg.TSTEP, NO_SETUP_STEP)
    no_setup_write = p1 + 2
    m = part.read(p1 + 3, rg.TSTEP)
    read_back = m - 1
    for address, value in settings:
        m = part.write(m, address, value)
    apply = m + 1
    m = part.write(m, rg.CTRL, 1)
    ctrl_read = m + 1
    m = part.read(m, rg.CTRL)
    part.drive(m, 1, 0, 0, rg.CTRL, 1)
    part.drive(m + 1, 1, 1, 1, rg.CTRL, 1)
    second = m + 1
    m += 2
    reads = []
    for _ in range(2):
        reads.append(m + 1)
        m = part.read(m, rg.CTRL)
        m += 3
    m = part.read(m, rg.MODE)
    mode_read = m - 1
    clk_start = clk_first - 2
    if tr.pclk_after(clk_start, part.period) <= m + 2:
        raise ValueError("clk_dsp starts before the transfers made while it is held")
    m = part.read(tr.pclk_after(clk_first + 8, part.period) + 3, rg.CTRL)
    part.episode("w", "after a fresh reset with clk_dsp held: a TSTEP[0] read without a setup phase at the earliest "
                 "edge returns the reset value, a TSTEP[0] write without a setup phase right after it lands and a read "
                 "back returns it; the configuration, a CTRL write of APPLY (CTRL reads 1), then a CTRL write of APPLY "
                 "set up as a read (read data 1, apb_pslverr 0): the two toggles cancel, CTRL reads 0, the MODE "
                 "restart bits are 0; clk_dsp starts and no edge A comes: the channels run on the reset "
                 "configuration", fall=fall, rise=rise, clk_start=clk_start, clk_first=clk_first, first_active=p1,
                 read=first_read, write=no_setup_write, read_back=read_back, apply=apply, ctrl_read=ctrl_read, second=second, ctrl_reads=tuple(reads),
                 mode_read=mode_read, ctrl_after=m - 1)
    part.finish(tr.cycle_after(m, part.period) + 500)
    return part


# sweep_wide: a QAM sweep of 40 steps on channel 3, whose peak lies at a step of 32 or more

SWEEP_WIDE_PLANS = 1300
SWEEP_CHANNEL = 3
SWEEP_STEPS = 40
# 25 kHz is 100 kHz in z^4, which turns by 0.23 of a cycle over 16 symbols at 6.952 Msym/s
SWEEP_DWELL = 16
SWEEP_STEP_HZ = 25e3
# the carrier's step: 32 or more, with its alias 32 steps earlier inside the sweep
CARRIER_STEP = 36
# channel 3's carrier in the part, so that the sweep from -520 kHz stays inside the 16-bit carrier word
SWEEP_CARRIER_HZ = 380e3
# cycles of traffic before the APPLY, in which the timing loops pull in on the part's new symbols
SWEEP_SETTLE = 3000


def sweep_plans():
    """sweep_change's channels with new symbols. Channel 3 carries 4-QAM, the corner points alone, whose fourth
    power has no self-noise, so that a short dwell resolves the sweep's steps; its carrier is SWEEP_CARRIER_HZ."""
    plans = B.sweep_change().plans
    for c, plan in enumerate(plans):
        plan.seed = SWEEP_WIDE_PLANS + c
        plan.timing_error = None
    plans[SWEEP_CHANNEL].offset_hz = SWEEP_CARRIER_HZ
    plans[SWEEP_CHANNEL].order = 4
    return plans


def sweep_wide():
    part = Part("sweep_wide", "sweep_change", 20000)
    start = part.traffic_start()
    part.traffic(sweep_plans(), start)
    grade = part.host_run.grade
    f_start = R.frequency_word(SWEEP_CARRIER_HZ - CARRIER_STEP * SWEEP_STEP_HZ, grade)
    f_step = R.frequency_word(SWEEP_STEP_HZ, grade)
    settings = [(rg.SWEEP_START, f_start & 0xFFFF), (rg.SWEEP_STEP, f_step & 0xFFFF),
                (rg.SWEEP_SIZE, R.sweep_size(SWEEP_STEPS, 1, SWEEP_DWELL)), (rg.MODE, 1 << (8 + SWEEP_CHANNEL))]
    m = tr.pclk_after(start + SWEEP_SETTLE) + 4
    if m <= last_host_edge(part.host_run):
        raise ValueError("the part's bus trace starts before the host's last transfer")
    first = m
    for address, value in settings:
        m = part.write(m, address, value) + 1
    apply = m + 1
    m = part.write(m, rg.CTRL, 1)
    end = part.first + len(part.stim)
    reads = tr.pclk_after(end - 200, part.period)
    m = reads
    for address in (rg.PEAK + 4 * SWEEP_CHANNEL, rg.ACQ, rg.STATUS):
        m = part.read(m, address) + 1
    part.episode("s", f"channel 3 (carrier {SWEEP_CARRIER_HZ / 1e3:+.0f} kHz) restarted by its MODE restart bit "
                 f"into a sweep of {SWEEP_STEPS} steps of {SWEEP_STEP_HZ / 1e3:.0f} kHz, 1 pass, dwell "
                 f"{SWEEP_DWELL}, from word {f_start} (carrier at step {CARRIER_STEP}); PEAK[3], ACQ and STATUS "
                 "read after it", first=first, apply=apply, peak_read=reads + 1,
                 edge_a=tr.apply_edge(apply, part.period))
    return part


# timing_wide: the timing NCO over the whole TSTEP range (Callirrhoe-CTR ports and registers, Fields: TSTEP[c] is
# 0x10000 or more); W of 15.5, 16 less 2^-16, 15.25, 15, 15.75 and 1 input samples an interpolant; above 0xF0000 a
# sum diff + W at a strobe passes 2^20
WIDE_STEPS = (0xF8000, 0xFFFFF, 0xF4000, 0xF0000, 0xFC000, 0x10000)
LOWEST_GAINS = (15, 15)
WIDE_CYCLES = 60000


def timing_wide():
    """An rst_n pulse, then TSTEP[c] of WIDE_STEPS, the lowest timing gains and every restart bit applied, then
    constant inputs (in_i 100, in_q -100) on every channel: tctl stays 0, so each channel makes one interpolant
    every W / 65536 of its samples."""
    part = Part("timing_wide", "carrier_wrap", 0)
    fall = part.first + IDLE_WORDS
    part.stim = [IDLE_WORD] * (IDLE_WORDS + 4 * tr.RESET_CYCLES)
    rise, clk_first, p1 = part.pulse(fall, fall)
    if p1 <= last_host_edge(part.host_run):
        raise ValueError("the part's bus trace starts before the host's last transfer")
    plans = [R.ChannelPlan("constant", amplitude=complex(100, -100), timing_gains=LOWEST_GAINS) for _ in range(NUM_CH)]
    settings = [(address, WIDE_STEPS[(address - rg.TSTEP) // 4]) if rg.TSTEP <= address < rg.TSTEP + 4 * NUM_CH
                else (address, value) for address, value in R.base_settings(plans)]
    m = p1
    for address, value in settings:
        m = part.write(m, address, value)
    apply = m + 1
    m = part.write(m, rg.CTRL, 1)
    edge_a = tr.apply_edge(apply, part.period)
    m = part.read(tr.pclk_after(edge_a, part.period) + 3, rg.CTRL)
    start = edge_a + 1
    end = start + WIDE_CYCLES
    part.stim += [IDLE_WORD] * (end - part.first - len(part.stim))
    part.traffic(plans, start, end)
    part.episode("w", "rst_n pulse, then TSTEP[c] of WIDE_STEPS, TGAIN[c] 0x0F0F, MODE with every restart bit and "
                 "CTRL.APPLY; CTRL reads 0 after edge A; constant traffic on every channel from the edge after it",
                 fall=fall, rise=rise, first_active=p1, apply=apply, edge_a=edge_a, ctrl_read=m - 1, start=start)
    return part


BUILDERS = {
    "apb_reset": apb_reset,
    "dsp_late": dsp_late,
    "sweep_wide": sweep_wide,
    "timing_wide": timing_wide,
}
