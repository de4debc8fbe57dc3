"""The bench parts of the memory test (plan, section Memory test) and of the APB moves left undriven by release 1.6.

mbist and mbist_pair: full tests and the edge cases, in the two memory organizations; mbist_traffic: a test under
traffic; apb_moves: a moved read address, a moved apb_pwdata and a write moved to CTRL while a transfer is pending;
mbist_<fault>: a test over a macro with one planted fault, for the fault patches tests/faults/mem_*.patch.
mbist_pair is mbist in the memory derivative ctr_pair; every other part has a copy named _pair for ctr_pair.
"""

import bench_runs as B
import mbist as mb
import parts as P
import registers as rg
import runs as R
import traffic as tr
from runs import NUM_CH

# pclk edges from a status change in clk_dsp to a read that the mask rule of the status crossing compares whole
SETTLED = 20
# the host of mbist and the fault parts: its function uses SRAM words 0 to 7 alone (SMALL_SWEEP)
MBIST_HOST = "tag_errors"
TRAFFIC_HOST = "qam_fast"
MOVES_HOST = "qam256_offset"
# clk_dsp words of test_mode 1 during the first test, from A + TEST_MODE_FROM
TEST_MODE_FROM = 2000
TEST_MODE_WORDS = 300
# the rst_n fall in the second test, clk_dsp edges after its edge A
RESET_AFTER = 3000
# reads of MBIST_STATUS back to back right after a START write, while the start flag is set
FLAG_READS = 4
# t8: test_mode 1 over the operations DROP_FROM to DROP_FROM + DROP_WORDS - 1 of the fifth test, all writes of pass
# 1's up(w B); the words there keep the fourth test's final 0, away from words 0 to 7 of the host's function
DROP_FROM = 50
DROP_WORDS = 100

# faults of the fault parts: macro 1, at words that the host's function never addresses
FAULT_MACRO = 1
FAULTS = {
    "mbist_stuck0": mb.Fault("stuck0", FAULT_MACRO, 0xB5, 6),
    "mbist_stuck1": mb.Fault("stuck1", FAULT_MACRO, 0x4A, 13),
    "mbist_alias": mb.Fault("alias", FAULT_MACRO, 0xC3, 0, 0xC2),
    "mbist_coupling": mb.Fault("coupling", FAULT_MACRO, 0x9D, 5, 4),
    "mbist_mask": mb.Fault("mask", FAULT_MACRO, 0x66, 9),
    "mbist_mask_even": mb.Fault("mask", FAULT_MACRO, 0x7C, 8),
}
# the results that the fault parts read: MBIST_RESULT[m] of the macros that both organizations have
FAULT_RESULTS = 3


def first_bus_edge(part):
    m = tr.pclk_after(part.first + P.IDLE_WORDS) + 4
    if m <= P.last_host_edge(part.host_run):
        raise ValueError(f"part {part.name}: the bus trace starts before the host's last transfer")
    return m


def reads(part, m, addresses):
    """Reads one after another; returns the completing edge of each and the next free edge."""
    done = []
    for address in addresses:
        done.append(m + 1)
        m = part.read(m, address)
    return tuple(done), m


def test_registers(macros):
    return [rg.MBIST_CTRL, rg.MBIST_STATUS] + [rg.MBIST_RESULT + 4 * m for m in range(macros)]


def start(part, m):
    """A write of MBIST_CTRL.START set up at edge m; returns its edge A, its end E and the next free edge."""
    edge_a = tr.apply_edge(m + 1, part.period)
    return edge_a, edge_a + mb.END, part.write(m, rg.MBIST_CTRL, 1)


def after(part, edge):
    """The first pclk edge at which a status change at clk_dsp edge edge reads settled."""
    return tr.pclk_after(edge, part.period) + SETTLED


def start_at_end(part, m):
    """The first pclk edge from m on at which a START set up there begins a test whose edge E is the edge A of a
    START that completes at some later pclk edge; returns the two set-up edges."""
    for first in range(m, m + 20):
        edge_e = tr.apply_edge(first + 1, part.period) + mb.END
        second = tr.pclk_after(edge_e - 4, part.period)
        for p in range(second - 2, second + 3):
            if tr.apply_edge(p, part.period) == edge_e:
                return first, p - 1
    raise ValueError(f"no START from pclk edge {m} on has an edge E that a second START's edge A can meet")


def mbist(name="mbist", memory="six"):
    part = P.Part(name, MBIST_HOST, 34000)
    part.memory = memory
    macros = mb.ORGANIZATIONS[memory][0]
    everything = test_registers(6)
    m = first_bus_edge(part)
    done, m = reads(part, m, everything + [rg.ERRCOUNT])
    part.episode("r0", "every register of the test before any start: 0, MBIST_RESULT[m] of macros NUM_MACROS and up "
                 "unmapped (apb_pslverr 1)", reads=done)

    # t1: a start, at once a write of 0 while that transfer is pending: refused; MBIST_STATUS right after it reads
    # BUSY 1 and DONE 0 (the start flag)
    first = m
    edge_a, edge_e, m = start(part, m)
    refused_zero = m + 1
    m = part.write(m, rg.MBIST_CTRL, 0)
    flag1, m = reads(part, m, [rg.MBIST_STATUS] * FLAG_READS)
    part.episode("t1", "a start, then at once a write of 0 to MBIST_CTRL while its transfer is pending: "
                 "apb_pslverr 1, no effect; MBIST_STATUS reads BUSY 1 and DONE 0 right after it",
                 start=first + 1, refused_zero=refused_zero, edge_a=edge_a, edge_e=edge_e, flag=flag1)
    busy, m = reads(part, max(m, after(part, edge_a)), [rg.MBIST_STATUS, rg.CTRL])

    # t2: a start while the test runs: the transfer completes, its edge A ignores the command
    second = max(m, after(part, edge_a + 1000))
    ignored_a, _, m = start(part, second)
    done2, m = reads(part, m, [rg.CTRL])
    late, m = reads(part, after(part, ignored_a), [rg.MBIST_STATUS, rg.CTRL])
    part.episode("t2", "a start while a test runs: apb_pslverr 0, CTRL reads 1, its edge A ignores the command and "
                 "sets IGNORED, MBIST_STATUS reads BUSY", start=second + 1, edge_a=ignored_a, ctrl_read=done2[0],
                 reads=late)

    # t3: APPLY and CLEAR_ERR while the test runs: they take effect at their edge A
    apply_first = m
    m = part.write(m, rg.MODE, 1 << 8)
    apply_a = tr.apply_edge(m + 1, part.period)
    m = part.write(m, rg.CTRL, 3)
    refused3 = m + 1
    m = part.write(m, rg.MBIST_CTRL, 1)
    done3, m = reads(part, after(part, apply_a), [rg.CTRL, rg.MODE, rg.ERRCOUNT, rg.MBIST_STATUS])
    part.episode("t3", "a restart bit and a CTRL write of APPLY and CLEAR_ERR while the test runs: its edge A loads "
                 "the configuration, clears ERRCOUNT and the restart bits; the test goes on; a start at once after it, while that transfer is "
                 "pending, is refused", first=apply_first, refused=refused3,
                 edge_a=apply_a, reads=done3)

    # t4: test_mode 1 during the test, rst_n 1
    for k in range(edge_a + TEST_MODE_FROM, edge_a + TEST_MODE_FROM + TEST_MODE_WORDS):
        part.stim[k - part.first] |= tr.TEST_MODE
    part.episode("t4", "test_mode 1 for 300 clk_dsp words during the test, rst_n 1: A_BIST_EN is held at 0, the "
                 "macros perform none of those operations, a read among them compares the word that the macro last "
                 "put out; every macro fails, the test ends at E", first=edge_a + TEST_MODE_FROM,
                 count=TEST_MODE_WORDS)

    # the end of the first test: DONE, every result 0
    if tr.pclk_after(edge_e, part.period) <= m:
        raise ValueError("the first test ends before its reads")
    end1, m = reads(part, after(part, edge_e), everything + [rg.CTRL])
    part.episode("e1", f"the end of the first test at edge E = A + {mb.END}: DONE, IGNORED, FAIL and each macro's "
                 "first failure under test_mode", reads=end1)

    # t5: a second test, started after the first ended with DONE; rst_n falls during it
    edge_a2, _, m = start(part, m)
    refused = m + 1
    m = part.write(m, rg.MBIST_CTRL, 1)
    flag2, m = reads(part, m, [rg.MBIST_STATUS] * FLAG_READS)
    busy2, m = reads(part, after(part, edge_a2), [rg.MBIST_STATUS])
    fall = edge_a2 + RESET_AFTER
    if tr.pclk_after(fall, part.period) <= m + 1:
        raise ValueError("the reset of the second test comes before its reads")
    for k in range(fall, fall + tr.RESET_CYCLES):
        part.stim[k - part.first] &= ~(1 << 29)
    rise = fall + tr.RESET_CYCLES
    first_active = tr.first_active_pclk(rise, period=part.period)
    reset_reads, m = reads(part, first_active + SETTLED, everything)
    part.episode("t5", "a second start after the first test ended, then at once a second start while its transfer is "
                 "pending: apb_pslverr 1, no effect; MBIST_STATUS reads BUSY 1 and DONE 0 right after them, not the "
                 "first test's DONE; rst_n falls 3000 edges after its edge A: the test stops, every register of the "
                 "test reads its reset value after the reset", edge_a=edge_a2, refused=refused, flag=flag2, busy=busy2, fall=fall, rise=rise, first_active=first_active, reads=reset_reads)

    # t6: a third test after the reset passes
    edge_a3, edge_e3, m = start(part, m)
    busy3, m = reads(part, after(part, edge_a3), [rg.MBIST_STATUS])
    end3, m = reads(part, after(part, edge_e3), everything)
    part.episode("t6", "a test after the reset: BUSY, then MBIST_STATUS at its reset value with DONE and every "
                 "result 0", edge_a=edge_a3, edge_e=edge_e3, busy=busy3, reads=end3)

    # t7: a start whose edge A is the edge E of a running test: ignored, IGNORED set
    first4, second4 = start_at_end(part, m)
    edge_a4, edge_e4, m = start(part, first4)
    if second4 < after(part, edge_a4) + 4:
        raise ValueError("the second start of t7 comes before the reads of the fourth test")
    busy4, m = reads(part, after(part, edge_a4), [rg.MBIST_STATUS])
    at_end, _, m = start(part, second4)
    flag4, m = reads(part, m, [rg.MBIST_STATUS] * FLAG_READS)
    end4, m = reads(part, after(part, edge_e4), everything + [rg.CTRL])
    if at_end != edge_e4:
        raise ValueError("t7: the second start's edge A is not edge E")
    part.episode("t7", "a fourth test, and a start whose edge A is that test's edge E: the start is ignored and sets "
                 "IGNORED; MBIST_STATUS reads BUSY 1 and DONE 0 right after its START write, then DONE and "
                 "IGNORED with every result 0", edge_a=edge_a4, edge_e=edge_e4, second=second4 + 1, busy=busy4,
                 flag=flag4, reads=end4)
    part.episode("a", "the first test: MBIST_STATUS while BUSY, at the end, every MBIST_RESULT[m]",
                 busy=busy, end=end1, macros=macros)

    # t8: a fifth test with test_mode 1 over writes of pass 1's up(w B) alone: the writes are dropped, so the next
    # element's reads find 0 and each macro fails at the first dropped word; a macro whose reads were write-throughs
    # of the expected word would not fail
    edge_a5, edge_e5, m = start(part, m)
    dropped = range(DROP_FROM, DROP_FROM + DROP_WORDS)
    if any(op[0] != "w" for op in mb.march_ops(32)[dropped.start:dropped.stop]) or dropped.stop > mb.WORDS:
        raise ValueError("t8: test_mode covers an operation that is not a write of pass 1's first element")
    drop_first = edge_a5 + mb.FIRST_OPERATION + dropped.start
    for k in range(drop_first, drop_first + DROP_WORDS):
        part.stim[k - part.first] |= tr.TEST_MODE
    end5, m = reads(part, after(part, edge_e5), everything[1:])
    part.episode("t8", f"a fifth test with test_mode 1 for {DROP_WORDS} clk_dsp words over the writes of words "
                 f"{dropped.start:#04x} to {dropped.stop - 1:#04x} in pass 1's up(w B), rst_n 1: those writes are "
                 "dropped and the words keep the fourth test's 0; up(r B, w ~B) reads them, and every macro fails "
                 f"first at word {dropped.start:#04x} with the checkerboard word against 0; MBIST_STATUS and every "
                 "MBIST_RESULT[m] after edge E", edge_a=edge_a5, edge_e=edge_e5, first=drop_first,
                 count=DROP_WORDS, reads=end5)
    part.finish(tr.cycle_after(m, part.period) + 40)
    return part


def mbist_pair():
    return mbist("mbist_pair", "pair")


# mbist_traffic: a test under traffic with tracking channels and one channel sweeping

TRAFFIC_PLANS = 1400
SWEEP_CHANNEL = 2
RESTART_CHANNEL = 4
SETTLE = 3000
# pclk edges from the APPLY that restarts the sweeping channel to the start of the test
SWEEP_LEAD = 60


def mbist_traffic(name="mbist_traffic", memory="six"):
    part = P.Part(name, TRAFFIC_HOST, 17000)
    part.memory = memory
    begin = part.traffic_start()
    plans = B.small_plans(TRAFFIC_PLANS)
    part.traffic(plans, begin)
    m = first_bus_edge(part)
    for address, value in R.base_settings(plans, sweep=B.SMALL_SWEEP):
        m = part.write(m, address, value)
    m = part.write(m, rg.CTRL, 1)
    # channel 2 restarted into a new sweep, then the test while it sweeps
    m = tr.pclk_after(begin + SETTLE, part.period)
    m = part.write(m, rg.MODE, 1 << (8 + SWEEP_CHANNEL))
    sweep_a = tr.apply_edge(m + 1, part.period)
    m = part.write(m, rg.CTRL, 1)
    m += SWEEP_LEAD
    edge_a, edge_e, m = start(part, m)
    busy, m = reads(part, after(part, edge_a), [rg.MBIST_STATUS, rg.ACQ, rg.STATUS, rg.PEAK + 4 * SWEEP_CHANNEL])
    # channel 4 restarted by an APPLY during the test: it waits in START
    m = max(m, after(part, edge_a + 2500))
    m = part.write(m, rg.MODE, 1 << (8 + RESTART_CHANNEL))
    restart_a = tr.apply_edge(m + 1, part.period)
    m = part.write(m, rg.CTRL, 1)
    held, m = reads(part, after(part, restart_a), [rg.ACQ, rg.STATUS, rg.MBIST_STATUS])
    later, m = reads(part, after(part, edge_e + 3000), [rg.MBIST_STATUS, rg.ACQ, rg.STATUS,
                                                         rg.PEAK + 4 * SWEEP_CHANNEL, rg.PEAK + 4 * RESTART_CHANNEL])
    part.episode("c", "16-QAM traffic on six channels with an 8-step sweep; channel 2 restarted into a sweep, the test "
                 "started while it sweeps; channel 4 restarted during the test; the test's hold keeps channels 2 "
                 "and 4 in START with carrier 0, the others track; after edge E channels 2 and 4 acquire again",
                 sweep_a=sweep_a, edge_a=edge_a, edge_e=edge_e, restart_a=restart_a, busy=busy, held=held,
                 later=later)
    part.finish(tr.cycle_after(m, part.period) + 200)
    return part


# mbist_bits: a first failure whose lowest failing bit is 11. Every test pattern differs from another in bit 0 or
# bit 1, so only a word of the function can fail higher: a restart's sweep of one step and a dwell of one symbol on
# the constant input BITS_INPUT leaves |z4_i| + |z4_q| = 682 (0x2AA) in word 0 of every channel, and test_mode 1 at
# the test's first write, to word 0, drops it; up(r B, w ~B) then reads 682 against 0xAAAAAAAA, which differ first
# in bit 11

BITS_HOST = "vsb"
BITS_INPUT = complex(1256, -1311)
BITS_WORD = 0x2AA
# clk_dsp words from the traffic's start to the rst_n fall, and from the restart's edge A to the test's START
BITS_RESET_AFTER = 60
BITS_SETTLE = 300


def mbist_bits(name="mbist_bits", memory="six"):
    part = P.Part(name, BITS_HOST, 9000)
    part.memory = memory
    macros = mb.ORGANIZATIONS[memory][0]
    begin = part.traffic_start()
    plans = [R.ChannelPlan("constant", amplitude=BITS_INPUT) for _ in range(NUM_CH)]
    part.traffic(plans, begin)
    # the reset keeps the host's settings out: the reset values give a sweep of one step at 0 Hz, one pass and a
    # dwell of one symbol
    rise, clk_first, p1 = part.pulse(begin + BITS_RESET_AFTER, begin)
    if p1 <= P.last_host_edge(part.host_run):
        raise ValueError("the part's bus trace starts before the host's last transfer")
    # a restart of every channel once the Farrow windows hold the constant input
    m = tr.pclk_after(clk_first + 4 * NUM_CH, part.period)
    m = part.write(m, rg.MODE, ((1 << NUM_CH) - 1) << 8)
    restart_a = tr.apply_edge(m + 1, part.period)
    m = part.write(m, rg.CTRL, 1)
    m = tr.pclk_after(restart_a + BITS_SETTLE, part.period)
    edge_a, edge_e, m = start(part, m)
    ops = mb.march_ops(32)
    if ops[0][:2] != ("w", 0) or ops[mb.WORDS][:2] != ("r", 0):
        raise ValueError("mbist_bits: the test's first write and the next element's first read are not at word 0")
    dropped = edge_a + mb.FIRST_OPERATION
    part.stim[dropped - part.first] |= tr.TEST_MODE
    end, m = reads(part, after(part, edge_e), test_registers(macros)[1:] + [rg.ACQ])
    part.episode("b", f"constant input {BITS_INPUT.real:.0f} {BITS_INPUT.imag:+.0f}j on every channel; after an "
                 "rst_n pulse, a restart of every channel sweeps one step with a dwell of one symbol and leaves "
                 f"{BITS_WORD:#x} in word 0; a test with test_mode 1 at its first write, to word 0, alone: every "
                 "macro fails first at word 0 with lowest failing bit 11 and more than one bit; MBIST_STATUS, every "
                 "MBIST_RESULT[m] and ACQ after edge E", rise=rise, first_active=p1, restart_a=restart_a,
                 edge_a=edge_a, edge_e=edge_e, dropped=dropped, reads=end)
    part.finish(tr.cycle_after(m, part.period) + 40)
    return part


def mbist_bits_pair():
    return mbist_bits("mbist_bits_pair", "pair")


# apb_moves: the APB moves of the interface specification that release 1.6 left undriven (AR-6)

MOVED_READS = ((rg.CGAIN, rg.ID), (rg.ID, rg.CGAIN), (B.MOVED_ADDRESS, rg.CGAIN), (rg.CGAIN, B.MOVED_ADDRESS),
               (rg.MBIST_STATUS, rg.CTRL), (rg.TSTEP + 4, rg.MBIST_RESULT))


def apb_moves(name="apb_moves", memory="six"):
    part = P.Part(name, MOVES_HOST, 3000)
    part.memory = memory
    m = first_bus_edge(part)
    m = part.write(m, rg.CGAIN, 0x0A03)
    m = part.write(m, rg.TSTEP + 4, 0x2468A)
    # r: apb_paddr[11:2] moves between the setup and the access phase of a read
    moved = []
    for setup, access in MOVED_READS:
        part.drive(m, 1, 0, 0, setup)
        part.drive(m + 1, 1, 1, 0, access)
        moved.append(m + 1)
        m += 2
    part.episode("r", "reads whose apb_paddr[11:2] moves between the phases: each returns the read data and response "
                 "of its setup phase's address", done=tuple(moved))

    # d: apb_pwdata moves between the phases: the completing edge's data is written
    part.drive(m, 1, 0, 1, rg.CGAIN, 0x0101)
    part.drive(m + 1, 1, 1, 1, rg.CGAIN, 0x0B04)
    data_write = m + 1
    m = part.read(m + 2, rg.CGAIN)
    part.drive(m, 1, 0, 1, rg.CTRL, 1)
    part.drive(m + 1, 1, 1, 1, rg.CTRL, 0)
    ctrl_none = m + 1
    m = part.read(m + 2, rg.CTRL)
    part.drive(m, 1, 0, 1, rg.MBIST_CTRL, 1)
    part.drive(m + 1, 1, 1, 1, rg.MBIST_CTRL, 0)
    start_none = m + 1
    m = part.read(m + 2, rg.CTRL)
    part.drive(m, 1, 0, 1, rg.CTRL, 0)
    part.drive(m + 1, 1, 1, 1, rg.CTRL, 1)
    ctrl_apply = m + 1
    ctrl_reads, m = reads(part, m + 2, [rg.CTRL])
    later, m = reads(part, m + 12, [rg.CTRL, rg.MBIST_STATUS])
    part.episode("d", "writes whose apb_pwdata moves between the phases: CGAIN takes the completing edge's data; "
                 "CTRL with APPLY at the setup phase only starts nothing; MBIST_CTRL with START at the setup phase "
                 "only starts nothing; CTRL with APPLY at the completing edge only starts a transfer",
                 write=data_write, ctrl_none=ctrl_none, start_none=start_none, ctrl_apply=ctrl_apply,
                 ctrl_reads=ctrl_reads, later=later)

    # p: a write moved to CTRL while a transfer is pending, and one moved from CTRL; each right after the CTRL write
    # that starts the transfer, so that its capture edge finds the transfer pending
    m = part.write(m, rg.MODE, 0x0800)
    clear = m + 1
    m = part.write(m, rg.CTRL, 2)
    part.drive(m, 1, 0, 1, rg.CGAIN, 1)
    part.drive(m + 1, 1, 1, 1, rg.CTRL, 1)
    moved_to = m + 1
    to_reads, m = reads(part, m + 14, [rg.CTRL, rg.MODE, rg.CGAIN])
    clear2 = m + 1
    m = part.write(m, rg.CTRL, 2)
    part.drive(m, 1, 0, 1, rg.CTRL, 0x0C05)
    part.drive(m + 1, 1, 1, 1, rg.CGAIN, 0x0C05)
    moved_from = m + 1
    from_reads, m = reads(part, m + 14, [rg.CTRL, rg.MODE, rg.CGAIN])
    part.episode("p", "a restart bit and a CTRL write of CLEAR_ERR; at once a write set up at CGAIN and moved to CTRL "
                 "with APPLY: apb_pslverr 0, it writes nothing and starts no transfer (CTRL 0, the restart bit "
                 "stays, CGAIN keeps 0x0B04); after a second CLEAR_ERR, at once a write set up at CTRL and moved to "
                 "CGAIN: apb_pslverr 1, it writes nothing", clear=clear, moved_to=moved_to, to_reads=to_reads,
                 clear2=clear2, moved_from=moved_from, from_reads=from_reads)
    part.finish(tr.cycle_after(m, part.period) + 40)
    return part


# fault parts: one test over a macro with a planted fault; the results of macros 0 to 2

def fault_part(name, memory="six"):
    part = P.Part(name if memory == "six" else f"{name}_pair", MBIST_HOST, 8200)
    part.memory = memory
    part.faults = (FAULTS[name],)
    m = first_bus_edge(part)
    edge_a, edge_e, m = start(part, m)
    busy, m = reads(part, after(part, edge_a), [rg.MBIST_STATUS])
    fault = FAULTS[name]
    failed = edge_a + mb.FIRST_OPERATION + mb.COMPARE_DELAY
    failed += mb.run_test([0] * mb.WORDS, 32, [fault])[2][0]
    early, m = reads(part, max(m, after(part, failed)), [rg.MBIST_STATUS, rg.MBIST_RESULT + 4 * fault.macro])
    end, m = reads(part, after(part, edge_e), test_registers(FAULT_RESULTS))
    part.episode("f", f"a test over macro {fault.macro} with a {fault.kind} fault at word {fault.address:#04x}: "
                 "BUSY, then FAIL of the macro with its first failure while BUSY, then DONE with the same result",
                 edge_a=edge_a, edge_e=edge_e, failed=failed, busy=busy, early=early, end=end)
    part.finish(tr.cycle_after(m, part.period) + 40)
    return part


def _fault_builder(name, memory):
    return lambda: fault_part(name, memory)


# the parts read MBIST_STATUS, whose [19:16] NUM_MACROS and [20] word width differ by organization: each part has a
# copy named _pair for ctr_pair
BUILDERS = {
    "mbist": mbist,
    "mbist_pair": mbist_pair,
    "mbist_traffic": mbist_traffic,
    "mbist_traffic_pair": lambda: mbist_traffic("mbist_traffic_pair", "pair"),
    "mbist_bits": mbist_bits,
    "mbist_bits_pair": mbist_bits_pair,
    "apb_moves": apb_moves,
    "apb_moves_pair": lambda: apb_moves("apb_moves_pair", "pair"),
}
BUILDERS.update({name: _fault_builder(name, "six") for name in FAULTS})
BUILDERS.update({f"{name}_pair": _fault_builder(name, "pair") for name in FAULTS})
