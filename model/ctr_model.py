"""Cycle-level, bit-exact reference model of ctr_top: both clock domains, every pipeline edge."""

import datapath as dp
import mbist as mb
import registers as rg
from arith import sat, usat

NUM_CH = 6

START, CLEAR, SWEEP, PEAK, TRACK, VSB = range(6)
ACQUIRING = (START, CLEAR, SWEEP, PEAK, 6, 7)

CLK_PERIOD = 7040
PCLK_PERIOD = 20000
PCLK_OFFSET = 10000

HOLD = 1 << 30  # stim word bit: no rising clk_dsp edge for this word (bench parts)
MEMTEST = 4  # the command of a configuration transfer that MBIST_CTRL.START starts
# the start flag: a capture edge up to FLAG_SET pclk edges after the acknowledge of the START transfer arrived sees
# it set, one later than FLAG_CLEAR edges after it sees it cleared; between the two the mask rule decides
FLAG_SET = 3
FLAG_CLEAR = 12
FULL_MASK = 0xFFFFFFFF

GROUP_A = ("win_i", "win_q", "tacc", "onflag")
GROUP_B = ("cphase",)
GROUP_C = ("tctl", "tint", "g_on_i", "g_on_q", "g_mid_i", "g_mid_q", "g_valid", "cfreq", "cint",
           "fd_i", "fd_q", "acq_state", "acq_step", "acq_pass", "acq_dwell", "lock_bit", "lock_cnt")
CARRIER = ("cphase", "cfreq", "cint", "fd_i", "fd_q", "acq_state", "acq_step", "acq_pass", "acq_dwell", "lock_bit",
           "lock_cnt")


def clk_time(edge, period=CLK_PERIOD):
    """Time in ps of clk_dsp edge k."""
    return period * (edge + 1)


def pclk_time(edge):
    """Time in ps of pclk edge m."""
    return PCLK_OFFSET + PCLK_PERIOD * edge


def zero_context():
    context = {field: 0 for field in GROUP_A + GROUP_B + GROUP_C}
    context["win_i"] = [0, 0, 0]
    context["win_q"] = [0, 0, 0]
    return context


def carrier_cleared(values):
    """The values with every carrier field set to 0: what a restart leaves and a stale sample writes."""
    return {field: 0 if field in CARRIER else value for field, value in values.items()}


class Sample:
    """One accepted sample on its way through the pipeline."""

    def __init__(self, edge, tag, x_i, x_q):
        self.edge = edge
        self.tag = tag
        self.x_i = x_i
        self.x_q = x_q
        self.strobe = False
        self.ontime = False
        self.mu = 0
        self.error_c = None
        self.sram = None
        self.peak = None


class Transfer:
    """One APB transfer and, once run, its expected response.

    A write with an access_address drives that address in its access phase in place of address, as a master
    that breaks the APB3 rule of a stable apb_paddr would. A write with setup False has no setup phase: its
    apb_psel and apb_penable rise together for the one cycle before edge, against the same rules.
    """

    def __init__(self, kind, address, data, edge, access_address=None, setup=True):
        if not setup and (kind != 1 or access_address is not None):
            raise ValueError("only a write with a stable address can come without a setup phase")
        self.kind = kind
        self.address = address & 0xFFF
        self.data = data
        self.edge = edge
        self.access_address = None if access_address is None else access_address & 0xFFF
        self.setup = setup
        self.prdata = 0
        self.pslverr = 0
        self.mask = 0
        self.setup_time = None
        self.completed = False


class CtrModel:
    """ctr_top at NUM_CH channels, driven by the vector format's stimulus and APB transfers.

    APB comes either as transfers (the hosts' apb.hex) or, for the pclk edges of a bench part, as a bus trace of
    the values that stand at each edge (bus.hex); both act on the same pclk state.
    """

    def __init__(self, num_ch=NUM_CH, suppress=None, trace=None, period=CLK_PERIOD):
        self.num_ch = num_ch
        self.organize("six")
        self.test_log = []
        self.last_edge = -1
        self.period = period
        self.suppress = suppress or {}
        self.trace = trace
        self.memory = [[0] * 256 for _ in range(num_ch)]
        self.rst_n = 0
        self.test_mode = 0
        self.reset_time = 0
        self.port = (0, 0, 0, 0)
        self.outputs = []
        self.status_history = []
        self.restart_log = []
        self.apply_edges = []
        self.error_log = []
        self.bus_samples = {}
        self._reset_clk()
        self._reset_pclk()
        self.clk_sync = [0, 0]
        self.pclk_sync = [0, 0]
        # setup_word has no reset and no value before the first capture edge
        self.setup_word = None

    # reset

    def _reset_clk(self):
        registers = rg.config_resets(self.num_ch)
        self.active = rg.Config(registers, self.num_ch)
        self.context = [zero_context() for _ in range(self.num_ch)]
        self.slots = [None] * 8
        self.input_reg = None
        self.aligned = 0
        self.slot_count = 0
        self.blank_until = -1
        self.out_reg = None
        self.req_sync = [0, 0]
        self.req_seen = 0
        self.ack = 0
        self.last_restart = [None] * self.num_ch
        self.capture = [0] * self.num_ch
        self.sram_events = {}
        self.state = [0] * self.num_ch
        self.lock = [0] * self.num_ch
        self.peak = [0] * self.num_ch
        self.errcount = 0
        self.sticky = 0
        self._reset_test()

    def _reset_test(self):
        """The memory test's clk_dsp state: status, results, memory_test_hold and the events of a running test."""
        self.test_busy = 0
        self.test_done = 0
        self.test_ignored = 0
        self.test_results = [0] * self.num_macros
        self.test_start = None
        self.test_events = {}
        self.test_hold = 0
        # the macros of a running test from its first operation on, and each macro's A_DOUT
        self.test_macros = None
        self.test_dout = [None] * self.num_macros

    def _reset_pclk(self):
        self.apb_regs = rg.config_resets(self.num_ch)
        self.pready = 0
        self.pslverr = 0
        # apb_prdata as it stands, and the mask of its bits that the model knows (a status read's settled bits)
        self.prdata = 0
        self.prdata_mask = FULL_MASK
        self.hold = None
        self.req = 0
        self.ack_sync = [0, 0]
        # the start flag: [pclk edge that set it, pclk edge at which its transfer's acknowledge arrived], or None
        self.start_flag = None

    # status

    def status_words(self):
        """STATUS, ERRCOUNT, ACQ and PEAK[c] as the clk_dsp domain holds them now."""
        status = self.sticky
        acq = 0
        words = {}
        for c in range(self.num_ch):
            status |= self.lock[c] << (8 + c)
            acq |= self.state[c] << (3 * c)
            words[rg.PEAK + 4 * c] = self.peak[c]
        words[rg.STATUS] = status
        words[rg.ERRCOUNT] = self.errcount
        words[rg.ACQ] = acq
        fail = 0
        for m, result in enumerate(self.test_results):
            words[rg.MBIST_RESULT + 4 * m] = result
            fail |= (result >> 15 & 1) << (8 + m)
        words[rg.MBIST_STATUS] = (self.test_busy | self.test_done << 1 | int(fail != 0) << 2
                                  | self.test_ignored << 3 | fail | self.status_constant)
        return words

    def _log_status(self, time):
        words = self.status_words()
        if not self.status_history or self.status_history[-1][1] != words:
            self.status_history.append((time, words))

    # run

    def run(self, stim, transfers, cycles, bus=None):
        """Run cycles clk_dsp edges; stim words past its end hold rst_n 1 and in_valid 0.

        bus, when given, is {m: (psel, penable, pwrite, paddr, pwdata)}: the APB inputs that stand at pclk edge m.
        The outputs sampled at each of those edges, before the edge's own update, go to bus_samples.
        """
        bus = bus or {}
        pending = sorted(transfers, key=lambda t: t.edge)
        for first, second in zip(pending, pending[1:]):
            if second.edge - first.edge < 3:
                raise ValueError(f"APB transfers at pclk edges {first.edge} and {second.edge} overlap")
        for t in pending:
            if t.edge in bus or t.edge - 1 in bus:
                raise ValueError(f"APB transfer at pclk edge {t.edge} meets the bus trace")
        by_setup = {t.edge - 1: t for t in pending if t.setup}
        by_done = {t.edge: t for t in pending}
        pclk_edge = 0
        self._log_status(0)
        for k in range(cycles):
            word = stim[k] if k < len(stim) else 1 << 29
            drive = clk_time(k, self.period) - self.period // 2
            while pclk_time(pclk_edge) < drive:
                self._pclk_edge(pclk_edge, by_setup, by_done, bus)
                pclk_edge += 1
            self._drive(word, drive)
            while pclk_time(pclk_edge) < clk_time(k, self.period):
                self._pclk_edge(pclk_edge, by_setup, by_done, bus)
                pclk_edge += 1
            if word & HOLD:
                if not self._may_hold():
                    raise ValueError(f"clk_dsp held at edge {k} outside the clk_dsp domain's reset")
                continue
            self._clk_edge(k)
        for t in pending:
            if not t.completed:
                raise ValueError(f"APB transfer at pclk edge {t.edge} lies past the run")
        if bus and max(bus) >= pclk_edge:
            raise ValueError(f"bus trace to pclk edge {max(bus)} lies past the run")
        return self.outputs

    def _may_hold(self):
        """A clk_dsp edge may be left out only while the clk_dsp domain is in reset: rst_n 0, or its synchronizer
        not yet released (test_mode 0)."""
        return not self.rst_n or (not self.test_mode and not self.clk_sync[1])

    def _drive(self, word, time):
        rst_n = (word >> 29) & 1
        self.test_mode = (word >> 24) & 1
        self.port = ((word >> 28) & 1, (word >> 25) & 7, _s12((word >> 12) & 0xFFF), _s12(word & 0xFFF))
        self.rst_n = rst_n
        if rst_n == 0:
            self._abort_test()
            self.reset_time = time
            self._reset_clk()
            self._reset_pclk()
            self.clk_sync = [0, 0]
            self.pclk_sync = [0, 0]
            self._log_status(time)

    def _domain_active(self, synchronizer):
        """Whether a domain is out of reset at this edge; test_mode hands rst_n to the domain directly."""
        return self.rst_n if self.test_mode else synchronizer[1]

    # pclk domain

    def _pclk_edge(self, m, by_setup, by_done, bus):
        self.pclk_edge_now = m
        values = bus.get(m)
        if values is not None:
            self._bus_edge(m, *values)
            return
        active = self._domain_active(self.pclk_sync)
        if self.rst_n:
            self.pclk_sync = [1, self.pclk_sync[0]]
        transfer = by_setup.get(m)
        if transfer is not None:
            if not active:
                raise ValueError(f"APB setup at pclk edge {m} falls in reset")
            self._apb_respond(transfer, pclk_time(m))
            # capture edge
            self.pslverr = transfer.pslverr
            self.setup_word = transfer.address >> 2
        done = by_done.get(m)
        if not active:
            if done is not None:
                raise ValueError(f"APB transfer at pclk edge {m} falls in reset")
            return
        pready = self.pready
        self.pready = 1
        ack = self.ack
        self.ack_sync = [ack, self.ack_sync[0]]
        self._flag_edge(m)
        if done is None:
            return
        if not done.setup:
            # no capture edge of its own: the response of the last one, or of the reset
            if not pready:
                raise ValueError(f"APB access phase without a setup phase at pclk edge {m} meets apb_pready 0")
            if self.setup_word is None:
                raise ValueError(f"APB access phase without a setup phase at pclk edge {m} meets no setup_word")
            done.pslverr = self.pslverr
        done.completed = True
        if done.kind == 1 and not done.pslverr:
            self._apb_write(done)

    def _bus_edge(self, m, psel, penable, pwrite, paddr, pwdata):
        """One pclk edge of a bus trace, by the rules of the specification's section APB3 slave."""
        self.pclk_edge_now = m
        self.bus_samples[m] = (self.pready, self.pslverr, self.prdata & self.prdata_mask, self.prdata_mask)
        active = self._domain_active(self.pclk_sync)
        if self.rst_n:
            self.pclk_sync = [1, self.pclk_sync[0]]
        paddr &= 0xFFF
        # apb_pready stands 0 in reset, so no edge in reset completes
        completing = psel and penable and self.pready
        if psel and not completing:
            if active:
                # capture edge: read data and response from the state just before the edge
                self.prdata, self.prdata_mask, self.pslverr = self._capture(paddr, pwrite, pclk_time(m))
            # setup_word has no reset: it loads in reset too
            self.setup_word = paddr >> 2
        if not active:
            return
        self.pready = 1
        self.ack_sync = [self.ack, self.ack_sync[0]]
        self._flag_edge(m)
        if completing and pwrite and not self.pslverr and paddr >> 2 == self.setup_word:
            self._register_write(paddr & ~3, pwdata)

    def pending(self):
        return self.req != self.ack_sync[1]

    def _flag_edge(self, m):
        """The start flag notes the pclk edge at which its transfer's acknowledge arrives."""
        if self.start_flag is not None and self.start_flag[1] is None and not self.pending():
            self.start_flag[1] = m

    def _capture(self, address, pwrite, time):
        """apb_prdata, the mask of its known bits, and apb_pslverr registered at a capture edge."""
        masks = rg.config_masks(self.num_ch)
        address &= ~3
        if address == rg.MBIST_CTRL:
            return 0, FULL_MASK, int(pwrite and self.pending())
        if address in rg.mbist_status_addresses(self.num_macros):
            if pwrite:
                return 0, FULL_MASK, 1
            value, mask = self.status_read(address, time)
            if address == rg.MBIST_STATUS:
                value, mask = self._flagged(value, mask, (time - PCLK_OFFSET) // PCLK_PERIOD, time)
            return value, mask, 0
        mapped = (address in (rg.CTRL, rg.ID) or address in masks or address in rg.status_addresses(self.num_ch))
        if pwrite:
            if address == rg.CTRL:
                return 0, FULL_MASK, int(self.pending())
            return 0, FULL_MASK, int(address not in masks)
        if not mapped:
            return 0, FULL_MASK, 1
        if address == rg.CTRL:
            return int(self.pending()), FULL_MASK, 0
        if address == rg.ID:
            return rg.ID_VALUE | self.num_ch, FULL_MASK, 0
        if address in masks:
            return self.apb_regs[address], FULL_MASK, 0
        value, mask = self.status_read(address, time)
        return value, mask, 0

    def _apb_respond(self, t, time):
        t.setup_time = time
        prdata, mask, t.pslverr = self._capture(t.address, t.kind == 1, time)
        self.prdata, self.prdata_mask = prdata, mask
        # a transfer's read compare mask: none for a write, none for a read that returns an error
        t.mask = 0 if t.kind == 1 or t.pslverr else mask
        t.prdata = prdata

    def status_values(self, address, start, time):
        """The values that the status word at address took from start to time."""
        values = [0]
        for when, words in self.status_history:
            if when <= start:
                values = [words[address]]
            elif when <= time:
                values.append(words[address])
        return values

    def status_read(self, address, time, window=16 * PCLK_PERIOD):
        """Status word at time, with a mask of the bits that held still over the window before it.

        The window starts no earlier than the last reset: the pclk copy and the holding register are
        reset with the status, so no value from before it can be read.
        """
        values = self.status_values(address, max(time - window, self.reset_time), time)
        value = values[-1]
        flips = 0
        for word in values:
            flips |= word ^ value
        return value, 0xFFFFFFFF & ~flips

    def _flagged(self, value, mask, m, time):
        """MBIST_STATUS captured at pclk edge m (at time): BUSY 1 and DONE 0 while the start flag is set. Where the
        flag's clearing is not yet certain, the copy that clears it was snapshot after the acknowledge arrived, so
        BUSY and DONE are known where every status value since then agrees with the flag's."""
        flag = self.start_flag
        if flag is None or (flag[1] is not None and m > flag[1] + FLAG_CLEAR):
            return value, mask
        flagged = (value & ~3) | 1
        if flag[1] is None or m <= flag[1] + FLAG_SET:
            return flagged, mask | 3
        since = self.status_values(rg.MBIST_STATUS, pclk_time(flag[1]), time)
        differ = 0
        for word in since:
            differ |= (word ^ flagged) & 3
        return flagged, (mask | 3) & ~differ

    def _apb_write(self, t):
        # a write lands only where its word address at the completing edge equals setup_word
        address = (t.address if t.access_address is None else t.access_address) & ~3
        if address >> 2 != self.setup_word:
            return
        self._register_write(address, t.data)

    def _register_write(self, address, data):
        """A write that lands at its completing edge: a configuration register, or CTRL's command."""
        masks = rg.config_masks(self.num_ch)
        if address == rg.MBIST_CTRL:
            # START: a transfer with the command MEMTEST alone; the restart bits stay
            if data & 1:
                self.hold = (dict(self.apb_regs), MEMTEST)
                self.req ^= 1
                self.start_flag = [self.pclk_edge_now, None]
            return
        if address != rg.CTRL and address not in masks:
            return
        if address == rg.CTRL:
            command = data & 3
            if command:
                self.hold = (dict(self.apb_regs), command)
                self.req ^= 1
            if command & 1:
                mode = self.apb_regs[rg.MODE]
                self.apb_regs[rg.MODE] = mode & ~(((1 << self.num_ch) - 1) << 8)
            return
        self.apb_regs[address] = data & masks[address]

    # clk_dsp domain

    def _clk_edge(self, e):
        self.last_edge = e
        out = self.out_reg
        if out is not None:
            self.outputs.append((e, out))
        active = self._domain_active(self.clk_sync)
        if self.rst_n:
            self.clk_sync = [1, self.clk_sync[0]]
        if not active:
            return
        self._clk_active(e)

    def _clk_active(self, e):
        busy = self.test_busy
        writes = []
        slots = self.slots
        new_slots = [None] * 8

        if slots[7] is not None:
            self._stage8(slots[7], e, writes)
        for k in range(6, 0, -1):
            sample = slots[k]
            if sample is not None:
                getattr(self, f"_stage{k + 1}")(sample, e, writes)
                new_slots[k + 1] = sample
        accepted = self._stage1(e)
        new_slots[1] = accepted
        self.out_reg = None
        if slots[5] is not None and slots[5].strobe:
            s = slots[5]
            self.out_reg = (s.tag << 25) | (int(s.ontime) << 24) | ((s.z_i & 0xFFF) << 12) | (s.z_q & 0xFFF)

        stored = [ctx["acq_state"] for ctx in self.context]
        for channel, values, stale in writes:
            if stale:
                values = carrier_cleared(values)
            self.context[channel].update(values)
        self._sram_edge(e)
        self._test_edge(e)

        take = self.req_sync[1] != self.req_seen
        self.req_sync = [self.req, self.req_sync[0]]
        if take:
            self.req_seen ^= 1
            self.ack ^= 1
            self._take_request(e, stored, busy)

        valid, tag, x_i, x_q = self.port
        self.input_reg = (e, valid, tag, x_i, x_q)
        self.slots = new_slots
        self._log_status(clk_time(e, self.period))

    def _take_request(self, e, stored, busy):
        """Edge A: load the configuration and restart channels; stored is acq_state and busy BUSY as they were
        before edge A."""
        registers, command = self.hold
        if command & MEMTEST:
            self._start_test(e, busy)
        if command & 2:
            self.errcount = 0
            self.sticky = 0
        if not command & 1:
            return
        old = self.active
        new = rg.Config(registers, self.num_ch)
        self.active = new
        self.apply_edges.append(e)
        for c in range(self.num_ch):
            restart = (old.mode[c] != new.mode[c] or new.restart[c]
                       or stored[c] in ACQUIRING)
            if restart:
                self.context[c] = carrier_cleared(self.context[c])
                self.state[c] = 0
                self.lock[c] = 0
                self.peak[c] = 0
                self.last_restart[c] = e
                self.restart_log.append((e, c))

    def _stale(self, sample):
        last = self.last_restart[sample.tag]
        return last is not None and sample.edge <= last

    def _stage1(self, e):
        """Tag check, RA read, timing NCO, window and Farrow coefficients."""
        if self.input_reg is None:
            return None
        a, valid, tag, x_i, x_q = self.input_reg
        self.input_reg = None
        accept = False
        if self.aligned:
            if valid:
                if tag == self.slot_count and tag < self.num_ch:
                    accept = True
                else:
                    self.aligned = 0
                    self.blank_until = a + self.num_ch - 1
                    self.errcount = min(self.errcount + 1, 0xFFFF)
                    self.sticky = 1
                    self.error_log.append(a)
            self.slot_count = (self.slot_count + 1) % self.num_ch
        elif valid and tag == 0 and a > self.blank_until:
            accept = True
            self.aligned = 1
            self.slot_count = 1 % self.num_ch
        if not accept:
            return None

        s = Sample(a, tag, x_i, x_q)
        ctx = self.context[tag]
        step = self.active.steps[tag]
        s.tctl = ctx["tctl"]
        s.strobe, s.mu, s.ontime, tacc, onflag = dp.timing_nco(ctx["tacc"], ctx["onflag"], ctx["tctl"], step)
        win_i = ctx["win_i"]
        win_q = ctx["win_q"]
        s.x2_i = win_i[1]
        s.x2_q = win_q[1]
        s.a2_i, s.a1_i = dp.farrow_coefficients(x_i, win_i[0], win_i[1], win_i[2])
        s.a2_q, s.a1_q = dp.farrow_coefficients(x_q, win_q[0], win_q[1], win_q[2])
        s.write_a = {"win_i": [x_i, win_i[0], win_i[1]], "win_q": [x_q, win_q[0], win_q[1]],
                     "tacc": tacc, "onflag": int(onflag)}
        return s

    def _stage2(self, s, e, writes):
        """WA; Horner step 1; RB read and carrier NCO advance."""
        writes.append((s.tag, s.write_a, self._stale(s)))
        s.p_i = dp.horner_first(s.a2_i, s.a1_i, s.mu)
        s.p_q = dp.horner_first(s.a2_q, s.a1_q, s.mu)
        ctx = self.context[s.tag]
        s.cphase = ctx["cphase"]
        s.cfreq = ctx["cfreq"]
        s.dphase, cphase = dp.carrier_advance(ctx["cphase"], ctx["cfreq"], s.mu)
        s.write_b = {"cphase": cphase}

    def _stage3(self, s, e, writes):
        """WB; Horner step 2; derotation phase and table."""
        writes.append((s.tag, s.write_b, self._stale(s)))
        s.y_i = dp.horner_second(s.p_i, s.x2_i, s.mu)
        s.y_q = dp.horner_second(s.p_q, s.x2_q, s.mu)
        s.address = dp.table_address(s.cphase, s.dphase)
        s.sin, s.cos = dp.sincos(s.address)

    def _stage4(self, s, e, writes):
        """Derotator products."""

    def _stage5(self, s, e, writes):
        """Derotator sums; RC read."""
        s.z_i, s.z_q = dp.derotate(s.y_i, s.y_q, s.sin, s.cos)
        ctx = self.context[s.tag]
        s.rc = {field: ctx[field] for field in ("g_on_i", "g_on_q")}

    def _stage6(self, s, e, writes):
        """RD read; Gardner product on z; carrier phase error."""
        ctx = self.context[s.tag]
        s.rd = {field: ctx[field] for field in GROUP_C}
        s.product_t = None
        if s.strobe and s.ontime:
            s.product_t = dp.gardner_product(s.z_i, s.z_q, s.rc["g_on_i"], s.rc["g_on_q"], s.rd["g_mid_i"],
                                             s.rd["g_mid_q"], self.active.mode[s.tag])
        if s.ontime:
            if self.active.mode[s.tag]:
                s.error_c = s.z_q
            else:
                s.error_c = dp.corner_error(s.z_i, s.z_q, self.active.threshold)

    def _stage7(self, s, e, writes):
        """Timing PI, carrier PI, lock, acquisition."""
        cfg = self.active
        c = s.tag
        rd = s.rd
        wc = dict(rd)
        s.error_t = None
        if s.strobe and s.ontime:
            s.error_t = dp.gardner_error(s.product_t)
            if rd["g_valid"] and not self._suppressed("timing", s):
                wc["tint"], wc["tctl"] = dp.timing_filter(rd["tint"], s.error_t, cfg.kpt[c], cfg.kit[c])
            wc["g_on_i"] = s.z_i
            wc["g_on_q"] = s.z_q
            wc["g_valid"] = 1
        elif s.strobe:
            wc["g_mid_i"] = s.z_i
            wc["g_mid_q"] = s.z_q
        self._acquisition(s, cfg, wc)
        if self.test_hold and not cfg.mode[c] and rd["acq_state"] in ACQUIRING:
            # held by the memory test: carrier fields 0, no SRAM operation, status START and lock 0, peak kept
            s.sram = None
            s.peak = None
            wc = carrier_cleared(wc)
        s.write_c = wc

    def _fs(self, cfg, k):
        return sat(cfg.f_start + k * cfg.f_step, 16)

    def _acquisition(self, s, cfg, wc):
        c = s.tag
        state = s.rd["acq_state"]
        if state in (START, 6, 7):
            wc["lock_bit"] = 0
            wc["lock_cnt"] = 0
            if cfg.mode[c]:
                wc["acq_state"] = VSB
                wc["cint"] = cfg.f_vsb[c] * 16
                wc["cfreq"] = cfg.f_vsb[c]
            else:
                wc["cfreq"] = cfg.f_start
                wc["acq_state"] = CLEAR
                wc["acq_step"] = 0
                wc["cint"] = 0
        elif state == CLEAR:
            s.sram = ("write", wc["acq_step"], 0)
            if wc["acq_step"] == cfg.km1:
                wc.update(acq_state=SWEEP, acq_step=0, acq_pass=0, acq_dwell=0, fd_i=0, fd_q=0)
            else:
                wc["acq_step"] = (wc["acq_step"] + 1) & 0xFF
            wc["cfreq"] = cfg.f_start
        elif state == SWEEP:
            if s.ontime:
                z4_i, z4_q = dp.fourth_power(s.z_i, s.z_q)
                sum_i = sat(wc["fd_i"] + z4_i, 16)
                sum_q = sat(wc["fd_q"] + z4_q, 16)
                if wc["acq_dwell"] == cfg.dm1:
                    s.sram = ("add", wc["acq_step"], abs(sum_i) + abs(sum_q))
                    wc.update(fd_i=0, fd_q=0, acq_dwell=0)
                    if wc["acq_step"] == cfg.km1:
                        wc["acq_step"] = 0
                        if wc["acq_pass"] == cfg.pm1:
                            wc["acq_state"] = PEAK
                            wc["acq_pass"] = 0
                        else:
                            wc["acq_pass"] = (wc["acq_pass"] + 1) & 0xF
                    else:
                        wc["acq_step"] = (wc["acq_step"] + 1) & 0xFF
                else:
                    wc["fd_i"] = sum_i
                    wc["fd_q"] = sum_q
                    wc["acq_dwell"] = (wc["acq_dwell"] + 1) & 0x3FF
            wc["cfreq"] = self._fs(cfg, wc["acq_step"])
        elif state == PEAK:
            best = ((wc["fd_i"] & 0xFFFF) << 16) | (wc["fd_q"] & 0xFFFF)
            index = wc["acq_dwell"] & 0xFF
            word = self.capture[c]
            if not wc["acq_pass"] & 1:
                s.sram = ("read", wc["acq_step"], 0)
                if wc["acq_step"] > 0 and word > best:
                    best = word
                    index = wc["acq_step"] - 1
                if wc["acq_step"] == cfg.km1:
                    wc["acq_pass"] |= 1
                else:
                    wc["acq_step"] = (wc["acq_step"] + 1) & 0xFF
                wc["fd_i"] = rg.signed16(best >> 16)
                wc["fd_q"] = rg.signed16(best)
                wc["acq_dwell"] = (wc["acq_dwell"] & 0x300) | index
                wc["cfreq"] = cfg.f_start
            else:
                if word > best:
                    index = cfg.km1
                seed = self._fs(cfg, index)
                wc.update(cint=seed * 16, cfreq=seed, acq_state=TRACK, acq_step=0, acq_pass=0,
                          acq_dwell=0, fd_i=0, fd_q=0, lock_bit=0, lock_cnt=0)
                s.peak = index
        elif s.error_c is not None:
            if not self._suppressed("carrier", s):
                wc["cint"], wc["cfreq"] = dp.carrier_filter(wc["cint"], s.error_c, cfg.kpc, cfg.kic)
            if state == VSB:
                wc["lock_bit"], wc["lock_cnt"] = dp.pilot_lock(
                    wc["lock_bit"], wc["lock_cnt"], wc["fd_i"], cfg.pilot_level, cfg.lock_on, cfg.lock_off)
                wc["fd_i"] = dp.pilot_average(wc["fd_i"], s.z_i)
            else:
                wc["lock_bit"], wc["lock_cnt"] = dp.lock_detector(
                    wc["lock_bit"], wc["lock_cnt"], s.error_c, cfg.lock_err, cfg.lock_on, cfg.lock_off)

    def _suppressed(self, loop, s):
        target = self.suppress.get(loop)
        return target is not None and s.tag == target[0] and s.edge >= target[1]

    def _stage8(self, s, e, writes):
        """WC; SRAM operation registered; status."""
        stale = self._stale(s)
        writes.append((s.tag, s.write_c, stale))
        if self.trace is not None:
            self.trace.append(s)
        if stale:
            return
        c = s.tag
        if s.sram is not None:
            kind, address, value = s.sram
            address = self._sram_address(c, address)
            if kind == "write":
                self._schedule(e + 1, ("write", c, address, 0))
            else:
                self._schedule(e + 1, ("read", c, address, kind == "add", value))
        self.state[c] = s.write_c["acq_state"]
        self.lock[c] = s.write_c["lock_bit"]
        if s.peak is not None:
            self.peak[c] = s.peak

    # memory test

    def organize(self, memory, faults=()):
        """The memory organization (six 256x32 macros, or three 256x64) and the faults planted at macro pins."""
        self.memory_kind = memory
        self.width = mb.ORGANIZATIONS[memory][1]
        self.num_macros = mb.num_macros(memory, self.num_ch)
        self.status_constant = mb.status_constant(memory, self.num_ch)
        # the high half of a 64-bit macro that has no channel (NUM_CH 5)
        self.unmapped_half = {}
        self.faults = list(faults)
        self._reset_test()

    def _halves(self, m):
        """Macro m's words by half: the channel words of bits 31:0 and, for 64-bit words, of bits 63:32."""
        low, high = mb.macro_channels(self.memory_kind, self.num_ch, m)
        if self.width == 32:
            return (self.memory[low],)
        if high is None:
            return self.memory[low], self.unmapped_half.setdefault(m, [0] * mb.WORDS)
        return self.memory[low], self.memory[high]

    def macro_words(self, m):
        """The 256 words of macro m as its pins see them."""
        halves = self._halves(m)
        if len(halves) == 1:
            return list(halves[0])
        return [low | high << 32 for low, high in zip(*halves)]

    def _set_macro_words(self, m, words):
        halves = self._halves(m)
        for h, half in enumerate(halves):
            half[:] = [w >> (32 * h) & 0xFFFFFFFF for w in words]

    def _compared(self, m):
        """The bits of macro m's word that its check compares: bits 31:0 where the high half has no channel."""
        if self.width == 64 and mb.macro_channels(self.memory_kind, self.num_ch, m)[1] is None:
            return 0xFFFFFFFF
        return (1 << self.width) - 1

    def _faults_of(self, m):
        return [f for f in self.faults if f.macro == m]

    def _start_test(self, a, busy):
        """Edge A of a start: the test starts if BUSY was 0 before the edge, and otherwise IGNORED is set."""
        if busy:
            self.test_ignored = 1
            return
        self.test_busy = 1
        self.test_done = 0
        self.test_ignored = 0
        self.test_results = [0] * self.num_macros
        self.test_start = a
        self.test_hold = 1
        self.test_events = {a + mb.END: [("end",)]}
        self.test_macros = None
        self.test_ops = mb.march_ops(self.width)
        self.test_dout = [None] * self.num_macros
        self.test_failed = set()
        self.test_log.append(a)

    def _test_edge(self, e):
        """One clk_dsp edge of the test: the compare registered at this edge, the end at edge E, and the operation at
        the macros, which each macro performs only while test_mode is 0 (A_BIST_EN is the port flip-flop AND
        !test_mode)."""
        events = self.test_events.pop(e, [])
        for event in events:
            if event[0] == "fail":
                self.test_results[event[1]] = event[2]
        if any(event[0] == "end" for event in events):
            # edge E: BUSY 0, DONE 1, memory_test_hold 0; the capture registers hold each macro's A_DOUT
            for m, macro in enumerate(self.test_macros):
                self._set_macro_words(m, macro.words)
                low, high = mb.macro_channels(self.memory_kind, self.num_ch, m)
                self.capture[low] = self.test_dout[m] & 0xFFFFFFFF
                if self.width == 64 and high is not None:
                    self.capture[high] = self.test_dout[m] >> 32
            self.test_busy = 0
            self.test_done = 1
            self.test_hold = 0
            self.test_macros = None
            return
        if not self.test_busy:
            return
        i = e - (self.test_start + mb.FIRST_OPERATION)
        if i < 0 or i >= mb.OPERATIONS:
            return
        if i == 0:
            self.test_macros = [mb.Macro(self.width, self.macro_words(m), self._faults_of(m))
                                for m in range(self.num_macros)]
        op = self.test_ops[i]
        for m, macro in enumerate(self.test_macros):
            if self.test_mode:
                if op[0] == "w":
                    continue
                if self.test_dout[m] is None:
                    raise ValueError(f"test read at edge {e} under test_mode 1 before macro {m} put out a word")
                word = self.test_dout[m]
            elif op[0] == "w":
                macro.write(op[1], op[2], op[3])
                continue
            else:
                word = macro.read(op[1])
                self.test_dout[m] = word
            diff = (word ^ op[2]) & self._compared(m)
            if diff and m not in self.test_failed:
                self.test_failed.add(m)
                self.test_events.setdefault(e + mb.COMPARE_DELAY, []).append(("fail", m, mb.result_word(op[1], diff)))

    def _abort_test(self):
        """rst_n falls during a test: the macros keep the words of the operations done up to the last edge."""
        if self.test_busy and self.test_macros is not None:
            for m, macro in enumerate(self.test_macros):
                self._set_macro_words(m, macro.words)

    def _sram_address(self, channel, address):
        """The SRAM word of a sweep step; a model test overrides it to model a faulty address."""
        return address

    def _schedule(self, edge, event):
        self.sram_events.setdefault(edge, []).append(event)

    def _sram_edge(self, e):
        for event in self.sram_events.pop(e, []):
            kind = event[0]
            c = event[1]
            if kind == "write":
                self.memory[c][event[2]] = event[3]
            elif kind == "read":
                address, add, metric = event[2], event[3], event[4]
                self._schedule(e + 1, ("capture", c, self.memory[c][address], address if add else None, metric))
            elif kind == "capture":
                self.capture[c] = event[2]
                if event[3] is not None:
                    self._schedule(e + 1, ("add", c, event[3], event[4]))
            elif kind == "add":
                total = usat(self.capture[c] + event[3], 32)
                self._schedule(e + 1, ("write", c, event[2], total))


def _s12(value):
    return value - 0x1000 if value & 0x800 else value

