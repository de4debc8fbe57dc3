====================================
Callirrhoe-CTR ports and registers
====================================

Block ``ctr`` (top module ``ctr_top``) takes one channelizer sample per
``clk_dsp`` cycle and hands derotated interpolants to the equalizers. An APB3
register bank on ``pclk`` holds its configuration and status. This document
gives what is seen at the ports and registers. The arithmetic behind the
output words is in the specification (Callirrhoe-CTR carrier and timing
recovery: specification), which is the authority. Figures below hold for
``NUM_CH`` = 6 unless a formula in ``NUM_CH`` is given.

Ports
=====

Every input is sampled on the rising edge of the clock named in the table.
Every output is driven from a register, so it changes only after that edge or
when ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 10 12 47

   * - port
     - width
     - dir
     - clock
     - in reset
     - function
   * - ``clk_dsp``
     - 1
     - in
     - --
     - --
     - data path clock, 142 MHz (7.04 ns) or 160 MHz (6.25 ns) by speed
       grade
   * - ``rst_n``
     - 1
     - in
     - async
     - --
     - reset, active low, asserted asynchronously
   * - ``in_i``
     - 12
     - in
     - ``clk_dsp``
     - ignored
     - in-phase sample, S12
   * - ``in_q``
     - 12
     - in
     - ``clk_dsp``
     - ignored
     - quadrature sample, S12
   * - ``in_tag``
     - 3
     - in
     - ``clk_dsp``
     - ignored
     - channel tag of the sample, 0 to ``NUM_CH`` - 1
   * - ``in_valid``
     - 1
     - in
     - ``clk_dsp``
     - ignored
     - sample present
   * - ``out_i``
     - 12
     - out
     - ``clk_dsp``
     - 0
     - derotated interpolant, in-phase, S12
   * - ``out_q``
     - 12
     - out
     - ``clk_dsp``
     - 0
     - derotated interpolant, quadrature, S12
   * - ``out_tag``
     - 3
     - out
     - ``clk_dsp``
     - 0
     - channel tag of the interpolant
   * - ``out_valid``
     - 1
     - out
     - ``clk_dsp``
     - 0
     - interpolant present
   * - ``out_sym``
     - 1
     - out
     - ``clk_dsp``
     - 0
     - interpolant is on time (a symbol); 0 for a midpoint
   * - ``pclk``
     - 1
     - in
     - --
     - --
     - APB clock, 50 MHz (20 ns), asynchronous to ``clk_dsp``
   * - ``apb_psel``
     - 1
     - in
     - ``pclk``
     - ignored
     - APB3 select
   * - ``apb_penable``
     - 1
     - in
     - ``pclk``
     - ignored
     - APB3 enable
   * - ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - ignored
     - APB3 write
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - ignored
     - APB3 byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - ignored
     - APB3 write data
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - 0
     - APB3 read data
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - 0
     - APB3 ready; a register that rises at the first active ``pclk`` edge
       after reset
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - 0
     - APB3 error response
   * - ``scan_en``
     - 1
     - in
     - --
     - --
     - scan shift enable; also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - --
     - --
     - bypasses the reset synchronizers; holds the ``A_BIST_EN`` input of
       every SRAM at 0 (see Memory test)
   * - ``scan_in``
     - 9
     - in
     - --
     - --
     - scan chain inputs; chains 0 to 7 on ``clk_dsp``, chain 8 on ``pclk``
   * - ``scan_out``
     - 9
     - out
     - --
     - 0
     - scan chain outputs; tied to 0 in the RTL, driven by the chains in the
       stitched netlist

There is no back-pressure on either stream. The block never stalls the
channelizer, and the equalizers must take every interpolant.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_dsp`` 7.04 ns (142 MHz grade) or 6.25 ns (160 MHz grade),
       ``pclk`` 20 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - both 20 ns

Everything below describes mode ``func``.

Channelizer stream
==================

The channelizer presents one sample per ``clk_dsp`` cycle in fixed round
robin: tag 0, 1, ..., ``NUM_CH`` - 1, then 0 again. Edge 0 of a sample is
the ``clk_dsp`` edge that registers it from the ports. The tag is checked in
the following cycle (stage 1). ``in_i`` and ``in_q`` are don't-care while
``in_valid`` is 0.

The input stage keeps an aligned flag, a blanking flag and a slot counter (0
to ``NUM_CH`` - 1, wrapping). All three are cleared by reset. Below, *t* is
edge 0 of a sample whose tag mismatches.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - state
     - sample at edge 0
     - outcome
   * - not aligned
     - valid, tag 0
     - accepted; aligned flag set; slot counter loaded with 1
   * - not aligned
     - valid, any other tag
     - dropped; not a tag error
   * - aligned
     - valid, tag equal to the slot counter
     - accepted
   * - aligned
     - valid, tag different or ``NUM_CH`` or more
     - dropped; tag-error count + 1 (U16, saturates at 0xFFFF); sticky
       tag-error bit set; aligned flag cleared; blanking starts
   * - blanking
     - any, edge 0 from *t* + 1 to *t* + ``NUM_CH`` - 1
     - dropped; not a tag error. From edge 0 at *t* + ``NUM_CH`` on, the
       state is not aligned.
   * - any
     - ``in_valid`` 0
     - nothing is written anywhere
   * - aligned
     - any
     - slot counter advances, valid or not

Only accepted samples enter the pipeline. Every accepted sample passes every
stage, whether or not it makes an interpolant. A gap (``in_valid`` 0) keeps
the alignment, because the slot counter runs on. After a gap the channelizer
must resume with the tag that the round robin gives for that cycle.

The blanking drops the ``NUM_CH`` - 1 samples after a mismatch, whatever
their tags. The last sample accepted before the mismatch has edge 0 at
*t* - 1 or earlier, and the next one at *t* + ``NUM_CH`` or later. Accepted
samples of one channel are therefore ``NUM_CH`` cycles or more apart in every
case, across tag errors too (Design review findings, Later findings, LR-1).

The tag-error count and sticky bit change at edge 1 of the offending sample.
They are read in ``ERRCOUNT`` and ``STATUS`` and cleared by ``CLEAR_ERR``.

Each channel's samples are complex baseband at the ``clk_dsp`` rate divided
by ``NUM_CH`` (23.67 MS/s at 142 MHz, 26.67 MS/s at 160 MHz). A QAM channel
is centred on 0 Hz. A VSB channel has its pilot at 0 Hz nominal and its data
band above it, from 0 to Rsym/2 (5.38 MHz at 10.76 Msym/s). The residual
offset of a QAM carrier or a VSB pilot from 0 Hz must lie within the range of
``cfreq``, +/-739 kHz at 142 MHz and +/-833 kHz at 160 MHz. A VSB channel
centred on its 6 MHz band has its pilot 2.69 MHz (Rsym/4) from 0 Hz, which
the carrier loop cannot track.

Equalizer stream
================

An accepted sample makes at most one interpolant. The timing NCO decides in
stage 1 whether it does (the strobe) and whether the interpolant is a symbol
(on time) or a midpoint. For each channel the interpolants alternate between
on-time and midpoint, and the first interpolant after reset is on time. A
restart keeps the timing fields, so the alternation runs on across it. The
average interpolant rate of a channel is twice its symbol rate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - value
   * - output latency
     - The interpolant of a sample with edge 0 at *a* is registered onto the
       out ports at edge *a* + 6 and sampled by the equalizers at edge
       *a* + 7: 7 ``clk_dsp`` cycles (49.28 ns at 142 MHz, 43.75 ns at
       160 MHz), fixed.
   * - ``out_valid``
     - 1 for one cycle for each interpolant. It is 0 in every cycle whose
       sample was dropped, absent or made no interpolant.
   * - ``out_sym``
     - 1 only with ``out_valid`` 1, for an on-time interpolant.
   * - ``out_tag``
     - the tag of the sample that made the interpolant.
   * - ``out_i``, ``out_q``
     - the derotated interpolant ``z``, S12, round-half-up and saturated as
       the specification gives.
   * - not valid
     - ``out_i``, ``out_q``, ``out_tag`` and ``out_sym`` are 0 whenever
       ``out_valid`` is 0.
   * - order
     - Interpolants leave in the order of their samples. ``out_valid`` can be
       1 in consecutive cycles, for consecutive channels.

The samples of one channel that are in the pipeline when the channel
restarts still leave their interpolants, computed from the state they read
(see Restart).

APB3 slave
==========

The bank is an APB3 slave with no wait states. A transfer completes at a
``pclk`` edge where ``apb_psel``, ``apb_penable`` and ``apb_pready`` are all
1 (its completing edge). Every other active ``pclk`` edge where ``apb_psel``
is 1 is a capture edge. At a capture edge ``u_apb`` registers the read data
and the error response from ``apb_paddr[11:2]`` and ``apb_pwrite`` as they
stand at that edge, and loads ``apb_paddr[11:2]`` into the 10-bit register
``setup_word``. In a transfer that keeps the APB3 rules the capture edge is
the edge that ends the setup phase. In a transfer whose access phase is held
by the ``pclk`` domain's reset it is the first active ``pclk`` edge (see
Transfers and reset). ``apb_prdata`` and ``apb_pslverr`` hold the captured
values through the access phase and until the next capture edge.

A write lands at its completing edge if ``apb_pwrite`` is 1 at that edge,
the captured ``apb_pslverr`` is 0 and ``apb_paddr[11:2]`` equals
``setup_word``. It writes ``apb_pwdata`` as it stands at the completing edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - behaviour
   * - wait states
     - none; ``apb_pready`` is 1 from the first active ``pclk`` edge after
       reset onward, so every access phase after that edge lasts one cycle
   * - ``apb_pready`` in reset
     - 0; it is a register that falls with ``rst_n`` and rises at the first
       active edge of the ``pclk`` domain
   * - read data
     - the register value as it stands just before the capture edge
   * - read data of a write
     - 0, where ``apb_pwrite`` is 1 at the capture edge
   * - ``apb_prdata``, ``apb_pslverr`` between transfers
     - hold the values of the last capture edge
   * - ``apb_pslverr`` = 1
     - judged at the capture edge: unmapped address, write to a read-only
       register, or write to ``CTRL`` or ``MBIST_CTRL`` with any data while a
       transfer is pending; the access has no other effect
   * - write data
     - ``apb_pwdata`` at the completing edge
   * - byte address
     - ``apb_paddr[1:0]`` ignored; all of ``apb_paddr[11:2]`` decoded
   * - unused bits
     - read 0; writes to them are ignored

Registers written in one transfer read back their new value in the next
transfer, because the write lands at the completing edge and the next
capture edge comes one edge later at the earliest. ``CTRL`` reads the
pending bit, not the data written. After a ``CTRL`` write that starts a
configuration transfer, bit 0 reads 1 from the next transfer on, until the
transfer ends (see Configuration transfer). The run ``apb`` reads ``CTRL``
one idle cycle after a ``CTRL`` write that starts a transfer, and expects bit
0 to be 1. Its part ``apb_reset`` (case e1) makes back-to-back transfers,
with no idle ``pclk`` cycle: a ``CGAIN`` write then a ``CGAIN`` read, which
returns the new value, and a ``CTRL`` write that starts a transfer then at
once a ``CTRL`` read, which returns 1. The bench's parts are listed under
Bench runs of these cases, below.

A write starts a configuration transfer only if ``apb_paddr[11:2]`` names
``CTRL`` at its capture edge and at its completing edge, the captured
``apb_pslverr`` is 0, ``apb_pwrite`` is 1 at the completing edge and
``apb_pwdata[1:0]`` there is not 00. A write to ``MBIST_CTRL`` starts one
under the same conditions, with ``apb_pwdata[0]`` 1 at the completing edge
(see Memory test). The pending check takes pending as it
stands just before the capture edge. It is part of the captured response
only where ``apb_pwrite`` is 1 at the capture edge too (see Other moves).
Pending cannot rise between the capture edge and the completing edge,
because only a completing ``CTRL`` or ``MBIST_CTRL`` write starts a
transfer.

Write with a moved address
--------------------------

A write whose word address (``apb_paddr[11:2]``) at the completing edge
differs from ``setup_word``, which APB3 forbids, writes nothing. It changes
no register and starts no configuration transfer. Its ``apb_pslverr`` is the
response captured from the setup phase's address: 1 where that address
gives an error (unmapped, read-only, or ``CTRL`` or ``MBIST_CTRL`` while a
transfer is pending), and 0 for a writable address. A moved write whose setup address is
writable therefore completes with ``apb_pslverr`` = 0 and is lost. No status
bit or count records it. Software can find it only by reading the register
back. A write moved between ``CTRL`` or ``MBIST_CTRL`` and another register
starts no transfer. The access phase's address reaches no output.

The response cannot follow the access phase's address. The bank has no wait
states, so that address is first present at the completing edge, where the
master samples ``apb_pslverr``. ``apb_pslverr`` leaves a register, like every
output (see Ports). Following the access phase's address would need, in
place of that register, a path from ``apb_paddr`` through a 10-bit compare
with ``setup_word`` to ``apb_pslverr``. That path runs from an input port to
an output port. In mode ``func`` it would have 1.8 ns: the ``pclk`` period
of 20 ns less the specification's APB budgets of 9 ns input and 9 ns output
delay and its 0.2 ns setup uncertainty.

This is the change of release 1.1, made there as a metal-only ECO (the
patch ``eco/ctr_apb_regs.patch`` of 08e76ce). Release 1.2 carries it in
``rtl/ctr_apb_regs.sv``. Release 1.0 writes the register that the access
phase names, if that register is writable, with the same response.

The bench run ``apb`` ends with six moved writes, which the bench's APB master
``tb/ctr_tb_apb.sv`` drives (in release 1.1 the patch
``eco/apb_bench.patch``). Each is followed by reads of the mapped addresses of
both phases, the access phase's first, and by a legal write of the same data
to the writable register of the two, which lands. The run passes on the ECO's
RTL and fails on that of release 1.0 (run record ECO bench case: APB write
with a moved address). ``rtl/`` and ``tb/`` of 49b9bd1 are those of 08e76ce
with both patches applied, file for file. The fault
``tests/faults/release_1_0_write.patch`` puts release 1.0's write enable back
into ``rtl/ctr_apb_regs.sv``, and the sign-off's ``faults`` check expects the
bench to fail on it.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - setup phase
     - access phase
     - ``apb_pslverr``
   * - ``CGAIN`` (0x010)
     - 0x110, unmapped
     - 0
   * - 0x110, unmapped
     - ``CGAIN`` (0x010)
     - 1
   * - ``ID`` (0x004), read-only
     - ``LOCK`` (0x024)
     - 1
   * - ``SWEEP_START`` (0x014)
     - ``SWEEP_STEP`` (0x018)
     - 0
   * - ``CTRL`` (0x000), no transfer pending
     - ``CGAIN`` (0x010)
     - 0
   * - ``CORNER`` (0x020)
     - ``CTRL`` (0x000)
     - 0

No bench run makes a moved write to ``CTRL`` while a transfer is pending.

Other moves
-----------

APB3 holds ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` from the setup
phase to the access phase, and sets up every transfer. The bank gives the
outcomes below where the master breaks these rules. The run ``apb`` moves
``apb_paddr`` in writes, and ends with two writes without a setup phase
(release 1.1). Its part ``apb_reset`` drives a write set up as a read at a
writable register, a read-only register, an unmapped address and ``CTRL``
while a transfer is pending (cases e2 and e3), ``apb_pwrite`` falling
between the phases (e4) and ``apb_psel`` falling in the access phase (e5,
and a5 in a reset). The part ``dsp_late`` drives a ``CTRL`` write set up as
a read with the ``clk_dsp`` domain in reset (case w) and a read and a write
without a setup phase (w). No bench run moves ``apb_paddr[11:2]`` in a read
or moves ``apb_pwdata``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ``apb_paddr[1:0]`` alone moves in a write
     - The write lands, because only ``apb_paddr[11:2]`` names a register.
       The run ``apb`` has one such write (0x020, then 0x022).
   * - ``apb_paddr[11:2]`` moves in a read
     - The read returns the read data and response of the setup phase's
       address. A read has no side effect.
   * - ``apb_pwrite`` 1 at the capture edge, 0 at the completing edge
     - Nothing is written. The transfer returns read data 0 and the write's
       response.
   * - ``apb_pwrite`` 0 at the capture edge, 1 at the completing edge
     - The transfer returns the read data and the response of a read: 1 at an
       unmapped address, where nothing is written, and 0 at every mapped
       address. The write then lands if the word address holds, at a
       writable register, ``CTRL`` or ``MBIST_CTRL``. A read-only register
       keeps its value. A ``CTRL`` write set up in this way while a transfer
       is pending is not refused and starts a second transfer (Design review
       findings, Other weaknesses). An ``MBIST_CTRL`` write is judged as a
       ``CTRL`` write is, so one set up in this way while a transfer is
       pending starts a second transfer too.
   * - ``apb_pwdata`` moves
     - The data at the completing edge is written. For ``CTRL`` its bits
       [1:0] there decide the transfer, for ``MBIST_CTRL`` its bit [0].
   * - ``apb_psel`` falls in the access phase
     - No transfer completes and nothing is written. ``apb_prdata`` and
       ``apb_pslverr`` hold.
   * - ``apb_psel`` and ``apb_penable`` rise together after the first
       active edge (an access phase without a setup phase)
     - The transfer completes at the first edge that samples them, with the
       ``apb_prdata`` and ``apb_pslverr`` of the last capture edge, or 0 if
       none came since reset. A write lands if that ``apb_pslverr`` is 0
       and ``apb_paddr[11:2]`` equals ``setup_word``. ``setup_word`` holds
       the word address of the last edge at which it loaded, which can lie
       before a reset. After power-up and before any edge with ``apb_psel``
       = 1 it has no defined value. The run ``apb`` makes a transfer at 0x110
       (unmapped), pulses ``rst_n`` with ``apb_psel`` at 0, then writes
       0x110 without a setup phase in the first cycle after the reset: the
       write returns 0 and writes nothing, and a ``CGAIN`` read shows it. A
       second write without a setup phase, to ``CGAIN``, lands.

Transfers and reset
-------------------

The ``pclk`` domain's reset holds ``apb_pready`` at 0, so no transfer
completes while it lasts. ``setup_word`` has no reset. At a ``pclk`` edge in
reset where ``apb_psel`` is 1 it loads ``apb_paddr[11:2]``, while
``apb_prdata`` and ``apb_pslverr`` stay at 0. The first active ``pclk`` edge
is the earliest capture edge and ``apb_pready`` rises at it, so the earliest
completing edge is the next one. The reset values of ``apb_prdata`` and
``apb_pslverr``, and the ``pclk`` edge that is the first active one after
``rst_n`` rises, are given under Resets.

A transfer whose access phase is held by the reset has its capture edge at
the first active edge. Its read data, its error response and
``setup_word`` come from ``apb_paddr[11:2]`` and ``apb_pwrite`` at that
edge, and it completes at the following edge, one cycle later than without
the reset. A move of the address before the first active edge therefore
changes only the register that the transfer names. A write whose word
address moves between the first active edge and the completing edge writes
nothing and returns the response captured at the first active edge. A held
write that does not move lands at the completing edge, after the reset has
returned every register to its reset value. A held ``CTRL`` write finds no
transfer pending, because the reset has cleared it.

``rst_n`` asserts asynchronously, and ``apb_pready`` falls at once. A
transfer whose completing edge has not come when ``rst_n`` falls does not
complete. APB3 has the master hold it in its access phase, and it then
completes as a held transfer above. A write that completed before ``rst_n``
fell is undone, because the reset returns every register to its reset value.
While the ``clk_dsp`` domain alone is in reset, transfers complete and a
``CTRL`` write starts a configuration transfer that stays pending (see
Resets).

The bench runs ``reset_traffic`` (an ``ID`` read after each of six ``rst_n``
pulses) and ``tag_errors`` (a ``STATUS`` read after an ``rst_n`` pulse in
test mode) make a read whose capture edge is the first active edge. The run ``apb``
of release 1.1 writes in the first cycle after a reset, without a setup
phase (above). The part ``apb_reset`` of the run ``apb`` holds transfers
through resets under traffic and checks ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` at every ``pclk`` edge (Bench runs of these cases, below).

Register map
============

32-bit registers at word addresses.

.. list-table::
   :header-rows: 1
   :widths: 11 14 7 14 54

   * - address
     - name
     - acc
     - reset
     - content
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - commands; configuration transfer state
   * - 0x004
     - ``ID``
     - RO
     - 0x43540106
     - block identity and ``NUM_CH``
   * - 0x008
     - ``MODE``
     - RW
     - 0
     - channel modes and restart requests
   * - 0x010
     - ``CGAIN``
     - RW
     - 0
     - carrier loop gain exponents
   * - 0x014
     - ``SWEEP_START``
     - RW
     - 0
     - first sweep frequency
   * - 0x018
     - ``SWEEP_STEP``
     - RW
     - 0
     - sweep frequency step
   * - 0x01C
     - ``SWEEP_SIZE``
     - RW
     - 0
     - sweep steps, passes and dwell
   * - 0x020
     - ``CORNER``
     - RW
     - 0
     - corner-point threshold
   * - 0x024
     - ``LOCK``
     - RW
     - 0
     - lock detector settings
   * - 0x028
     - ``VLOCK``
     - RW
     - 0x000007FF
     - VSB lock detector pilot level
   * - 0x040 + 4c
     - ``TSTEP[c]``
     - RW
     - 0x00010000
     - nominal timing step of channel c, c = 0 to ``NUM_CH`` - 1
   * - 0x060 + 4c
     - ``TGAIN[c]``
     - RW
     - 0
     - timing loop gain exponents of channel c, c = 0 to ``NUM_CH`` - 1
   * - 0x080
     - ``STATUS``
     - RO
     - 0
     - sticky tag-error bit and lock bits
   * - 0x084
     - ``ERRCOUNT``
     - RO
     - 0
     - tag-error count
   * - 0x088
     - ``ACQ``
     - RO
     - 0
     - acquisition state of every channel
   * - 0x0A0 + 4c
     - ``VSTART[c]``
     - RW
     - 0
     - carrier start frequency of VSB channel c, c = 0 to ``NUM_CH`` - 1
   * - 0x0C0 + 4c
     - ``PEAK[c]``
     - RO
     - 0
     - peak index of channel c, c = 0 to ``NUM_CH`` - 1
   * - 0x300
     - ``MBIST_CTRL``
     - RW
     - 0
     - memory test start
   * - 0x304
     - ``MBIST_STATUS``
     - RO
     - 0x00060000; 0x00130000 in ``ctr_pair``
     - memory test state, failing macros and memory organization
   * - 0x340 + 4m
     - ``MBIST_RESULT[m]``
     - RO
     - 0
     - first failure of macro m, m = 0 to ``NUM_MACROS`` - 1

``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_RESULT[m]`` come with the memory
test of release 1.7 (see Memory test). ``NUM_MACROS`` is the number of SRAM
macros: ``NUM_CH`` in block ``ctr`` and its derivative ``ctr_compact``, which
hold one 256x32 macro a channel, and (``NUM_CH`` + 1) / 2 in the memory
derivative ``ctr_pair``, which holds one 256x64 macro for two channels
(Callirrhoe-CTR integration notes, section Memory derivative ctr_pair). At
``NUM_CH`` = 6 it is 6 and 3. ``MBIST_STATUS`` resets to ``NUM_MACROS`` << 16
in ``ctr`` and ``ctr_compact`` and to ``NUM_MACROS`` << 16 | 1 << 20 in
``ctr_pair``. Every other register is the same in the three layouts.

Every other address is unmapped, including 0x00C and ``TSTEP[c]``,
``TGAIN[c]``, ``VSTART[c]`` and ``PEAK[c]`` for c of ``NUM_CH`` or more
(0x058, 0x05C, 0x078, 0x07C, 0x0B8, 0x0BC, 0x0D8 and 0x0DC at ``NUM_CH`` =
6), 0x308 to 0x33C, and ``MBIST_RESULT[m]`` for m of ``NUM_MACROS`` or more
(0x34C to 0x354 in ``ctr_pair`` at ``NUM_CH`` = 6). An access to any of them
returns ``apb_pslverr`` = 1 and read data 0.

Fields
------

Configuration registers (``MODE`` to ``TGAIN[c]``, and ``VSTART[c]``) read
back the value last written over APB, not the active configuration. None of
them acts until a configuration transfer carries it (see Configuration
transfer).

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 9 10 41

   * - register
     - bits
     - field
     - acc
     - reset
     - meaning and side effect
   * - ``CTRL``
     - [0]
     - ``APPLY``
     - W1, R
     - 0
     - write 1: start a transfer that loads the active configuration and
       restarts channels. Reads 1 while any transfer is pending, a memory
       test's start included.
   * - ``CTRL``
     - [1]
     - ``CLEAR_ERR``
     - W1
     - 0
     - write 1: start a transfer that clears the tag-error count and sticky
       bit. Reads 0.
   * - ``ID``
     - [31:16]
     - identity
     - R
     - 0x4354
     -
   * - ``ID``
     - [15:8]
     - version
     - R
     - 0x01
     -
   * - ``ID``
     - [7:0]
     - ``NUM_CH``
     - R
     - 6
     - channel count
   * - ``MODE``
     - [c]
     - mode of channel c
     - RW
     - 0
     - 0 QAM, 1 VSB. VSB selects the pilot carrier error and the timing
       error of the in-phase rail alone.
   * - ``MODE``
     - [8+c]
     - restart of channel c
     - RW
     - 0
     - 1 restarts channel c at the next ``APPLY``. Cleared at the ``pclk``
       edge that completes a ``CTRL`` write starting an ``APPLY`` transfer.
       A ``CLEAR_ERR`` transfer alone leaves it set.
   * - ``CGAIN``
     - [3:0]
     - ``KPC``
     - RW
     - 0
     - carrier proportional gain exponent, 0 to 15
   * - ``CGAIN``
     - [11:8]
     - ``KIC``
     - RW
     - 0
     - carrier integral gain exponent, 0 to 15
   * - ``SWEEP_START``
     - [15:0]
     - ``f_start``
     - RW
     - 0
     - S16, 2^-20 cycles per input sample. First sweep frequency of the
       QAM channels.
   * - ``SWEEP_STEP``
     - [15:0]
     - ``f_step``
     - RW
     - 0
     - S16, 2^-20 cycles per input sample
   * - ``SWEEP_SIZE``
     - [7:0]
     - ``KM1``
     - RW
     - 0
     - sweep steps K - 1
   * - ``SWEEP_SIZE``
     - [11:8]
     - ``PM1``
     - RW
     - 0
     - sweep passes P - 1
   * - ``SWEEP_SIZE``
     - [25:16]
     - ``DM1``
     - RW
     - 0
     - dwell D - 1, in on-time symbols
   * - ``CORNER``
     - [15:0]
     - ``T``
     - RW
     - 0
     - corner-point threshold, U16. A QAM symbol is a corner point when
       ``rsh(z_i^2 + z_q^2, 8)`` >= ``T``, at any phase.
   * - ``LOCK``
     - [11:0]
     - ``LOCK_ERR``
     - RW
     - 0
     - U12; QAM channels only
   * - ``LOCK``
     - [20:16]
     - ``LOCK_ON``
     - RW
     - 0
     - U5
   * - ``LOCK``
     - [28:24]
     - ``LOCK_OFF``
     - RW
     - 0
     - U5
   * - ``VLOCK``
     - [10:0]
     - ``L``
     - RW
     - 0x7FF
     - U11; VSB channels only. A VSB channel's lock detector counts a
       symbol when its pilot average, the in-phase interpolant low-passed by
       2^-9 per symbol, is at least ``L``. At the reset value no VSB channel
       shows lock.
   * - ``TSTEP[c]``
     - [19:0]
     - ``W``
     - RW
     - 0x10000
     - nominal timing step of channel c, U4.16; must be 0x10000 or more
   * - ``TGAIN[c]``
     - [3:0]
     - ``KPT``
     - RW
     - 0
     - timing proportional gain exponent of channel c, 0 to 15; 0 is the
       highest gain
   * - ``TGAIN[c]``
     - [11:8]
     - ``KIT``
     - RW
     - 0
     - timing integral gain exponent of channel c, 0 to 15; 0 is the highest
       gain
   * - ``VSTART[c]``
     - [15:0]
     - ``f_vsb``
     - RW
     - 0
     - S16, 2^-20 cycles per input sample. Carrier frequency at which the
       pilot loop of channel c starts in mode VSB. A QAM channel ignores it.
   * - ``STATUS``
     - [0]
     - tag-error sticky bit
     - R
     - 0
     - set by a tag error, cleared by ``CLEAR_ERR``
   * - ``STATUS``
     - [8+c]
     - lock bit of channel c
     - R
     - 0
     - the lock detector's bit: in QAM tracking it counts carrier errors
       below ``LOCK_ERR``, in VSB pilot averages of at least ``VLOCK``
       (Callirrhoe-CTR carrier and timing recovery: plan, Carrier loop filter
       and lock detector)
   * - ``ERRCOUNT``
     - [15:0]
     - tag-error count
     - R
     - 0
     - U16, saturates at 0xFFFF
   * - ``ACQ``
     - [3c+2:3c]
     - ``acq_state`` of channel c
     - R
     - 0
     - 0 ``START``, 1 ``CLEAR``, 2 ``SWEEP``, 3 ``PEAK``, 4 ``TRACK``,
       5 ``VSB``
   * - ``PEAK[c]``
     - [7:0]
     - peak index of channel c
     - R
     - 0
     - sweep step of the last peak search
   * - ``MBIST_CTRL``
     - [0]
     - ``START``
     - W1
     - 0
     - write 1: start a transfer with the command ``MEMTEST``, which starts
       the memory test. Reads 0.
   * - ``MBIST_STATUS``
     - [0]
     - ``BUSY``
     - R
     - 0
     - 1 from edge *A* of a start that begins a test to the test's end
       (edge *E*). Reads 1 while the start flag is set.
   * - ``MBIST_STATUS``
     - [1]
     - ``DONE``
     - R
     - 0
     - 1 from the end of a test to the next start that begins a test, or
       reset. Reads 0 while the start flag is set.
   * - ``MBIST_STATUS``
     - [2]
     - ``FAIL``
     - R
     - 0
     - 1 once any macro has failed in the test
   * - ``MBIST_STATUS``
     - [3]
     - ``IGNORED``
     - R
     - 0
     - set by a start that finds a test running, cleared by a start that
       begins a test
   * - ``MBIST_STATUS``
     - [8+m]
     - ``FAIL`` of macro m
     - R
     - 0
     - 1 once macro m has failed in the test
   * - ``MBIST_STATUS``
     - [19:16]
     - ``NUM_MACROS``
     - R
     - 6; 3 in ``ctr_pair``
     - number of SRAM macros; the reset column gives it at ``NUM_CH`` = 6
   * - ``MBIST_STATUS``
     - [20]
     - word width
     - R
     - 0; 1 in ``ctr_pair``
     - 0 for 32-bit words (``ctr``, ``ctr_compact``), 1 for 64-bit words
       (``ctr_pair``)
   * - ``MBIST_RESULT[m]``
     - [7:0]
     - first failing address
     - R
     - 0
     - address of macro m's first failing read
   * - ``MBIST_RESULT[m]``
     - [13:8]
     - lowest failing bit
     - R
     - 0
     - lowest bit index at which that read differs from the expected word,
       0 to 31 (0 to 63 in ``ctr_pair``)
   * - ``MBIST_RESULT[m]``
     - [14]
     - more than one bit
     - R
     - 0
     - 1 if that read differs in more than one bit
   * - ``MBIST_RESULT[m]``
     - [15]
     - ``FAIL`` of macro m
     - R
     - 0
     - as ``MBIST_STATUS`` [8+m]

Bits for channels ``NUM_CH`` and above (``MODE`` [7:6] and [15:14], ``STATUS``
[15:14], ``ACQ`` [23:18] at ``NUM_CH`` = 6) read 0 and ignore writes. A
``CTRL`` write with bits [1:0] both 0 while no transfer is pending completes
without error and does nothing. Bits [31:2] of a ``CTRL`` write are ignored.
Bits of macros ``NUM_MACROS`` and above in ``MBIST_STATUS`` read 0
(``MBIST_STATUS`` [13:11] in ``ctr_pair`` at ``NUM_CH`` = 6). An
``MBIST_CTRL`` write with bit [0] 0 while no transfer is pending completes
without error and does nothing. Bits [31:1] of an ``MBIST_CTRL`` write are
ignored.

Settings by clock rate
----------------------

The block is made in two speed grades, with ``clk_dsp`` at 142 MHz (7.04 ns)
or at 160 MHz (6.25 ns). Its logic counts cycles and samples, not time. Each
channel's sample rate Fs is the ``clk_dsp`` rate divided by ``NUM_CH``:
23.67 MS/s at 142 MHz and 26.67 MS/s at 160 MHz. A setting that holds a step
per sample depends on Fs. A setting in symbols or in LSB of a signal does
not.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - setting
     - value
     - at 160 MHz against 142 MHz
   * - ``W`` (``TSTEP[c]``)
     - round(65536 Fs / (2 Rsym))
     - new value for every symbol rate
   * - ``f_start``, ``f_step``, ``f_vsb``
     - round(2^20 f / Fs) for a frequency f, as S16. One LSB is 22.57 Hz at
       142 MHz and 25.43 Hz at 160 MHz. ``cfreq`` spans +/-739.6 kHz and
       +/-833.3 kHz.
     - new value for every frequency
   * - ``KPC``, ``KIC``
     - The carrier loop corrects once a symbol a frequency that acts on
       every sample, so its gains per symbol grow with Fs / Rsym.
     - The gains per symbol are 160/142 = 1.127 times those at 142 MHz with
       the same exponents. That is 0.17 of one exponent step, so the same
       exponents are the nearest setting.
   * - ``KPT``, ``KIT``
     - ``tctl`` moves the interpolant by ``tctl`` / 65536 of a symbol period
       in each symbol, at any Fs.
     - same
   * - ``KM1``, ``PM1``, ``DM1``
     - steps, passes, and a dwell in on-time symbols
     - same. A sweep lasts as long in time and 160/142 times as many
       ``clk_dsp`` cycles.
   * - ``T``, ``LOCK_ERR``, ``L``
     - levels in LSB of ``z`` and of the carrier error
     - same
   * - ``LOCK_ON``, ``LOCK_OFF``
     - counts of carrier errors, one a symbol at most
     - same

No register holds a time in ``clk_dsp`` cycles. The fixed latencies are
cycles at both grades: the output latency of 7 cycles is 49.28 ns at 7.04 ns
and 43.75 ns at 6.25 ns, and the loop latency is 2 samples of the channel.

The runs of the reference model and the bench use these timing steps:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - symbol rate
     - ``W`` at 142 MHz
     - ``W`` at 160 MHz
   * - 6.952 Msym/s (Annex A QAM)
     - 111552 (0x1B3C0)
     - 125692 (0x1EAFC)
   * - 10.76 Msym/s (VSB)
     - 72073 (0x11989)
     - 81209 (0x13D39)
   * - 11.8 Msym/s (QAM)
     - 65721 (0x100B9)
     - 74052 (0x12144)

They use these carrier words, written as the low 16 bits of the signed
value:

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - frequency
     - use
     - 142 MHz
     - 160 MHz
   * - -200 kHz, 25 kHz
     - ``f_start``, ``f_step`` (``acquisition``)
     - -8861, 1108
     - -7864, 983
   * - -100 kHz, 12.5 kHz
     - ``f_start``, ``f_step`` (``sweep_change``, first)
     - -4431, 554
     - -3932, 492
   * - -96 kHz, 8 kHz
     - ``f_start``, ``f_step`` (``sweep_change``, second)
     - -4253, 354
     - -3775, 315
   * - -80 kHz, 10 kHz
     - ``f_start``, ``f_step`` (``qam_fast``)
     - -3544, 443
     - -3146, 393
   * - 450 kHz, 12.5 kHz
     - ``f_start``, ``f_step`` (``carrier_wrap``)
     - 19938, 554
     - 17695, 492
   * - 600 kHz
     - ``f_start`` (``qam256_offset``)
     - 26584
     - 23593
   * - 40 kHz
     - ``f_vsb`` (``vsb``)
     - 1772
     - 1573
   * - -600 kHz
     - ``f_vsb`` (``carrier_wrap``)
     - -26584
     - -23593
   * - -146, +124, +27 kHz
     - ``f_vsb`` of channels 1, 3, 5 (``acquisition``, first)
     - -6469, 5494, 1196
     - -5741, 4876, 1062
   * - -154, +117, +33 kHz
     - ``f_vsb`` of channels 1, 3, 5 (``acquisition``, restart)
     - -6823, 5184, 1462
     - -6056, 4601, 1298

Every other setting of these runs is the same at both grades: ``KPT``,
``KIT`` = 0, 7 at 6.952 Msym/s, 1, 6 at 11.8 Msym/s and 1, 8 for VSB;
``KPC``, ``KIC`` = 4, 10 (6, 12 in ``qam256_offset``, 2, 8 in ``vsb``);
``T`` = 2800 (3000 for 256-QAM); ``LOCK_ERR``, ``LOCK_ON``, ``LOCK_OFF`` =
200, 24, 8 (100, 31, 16 in ``qam256_offset``, 1000, 24, 8 in ``vsb``);
``L`` = 71; and the sweep sizes (Bench vectors, Loop settings).

The model runs ``acquisition``, ``qam_fast``, ``qam256_offset``,
``sweep_change``, ``carrier_wrap`` and ``vsb`` with the 160 MHz settings and
judges them by the bars of the 142 MHz runs (``tests/model/test_grade160.py``).
Sweep, seed, carrier tracking, VSB pull-in and lock, phase wraps, and timing
lock at 6.952 and 11.8 Msym/s meet them. Three bars are missed. The VSB
timing lock misses on all six channels of ``vsb``, against four at 142 MHz
(see Open point). Channel 4 of ``qam_fast`` holds its timing error near half
a symbol, the Gardner detector's null, and its symbol count slips 20 times.
Channel 3 of ``qam256_offset`` decides 1 of 17 corner points wrongly after
lock. The corner errors also appear at 142 MHz with three other stimulus
seeds, and the slips at 160 MHz with one of three.

QAM acquisition
~~~~~~~~~~~~~~~

The peak search seeds the step whose SRAM word is largest, and each word sums
``P`` dwell metrics, one a pass. At the step nearest the carrier the fourth
power of the symbols adds up in phase, so the mean metric of a dwell of ``D``
symbols grows with ``D``. At the other steps it rotates, and the metric is
the data's spread, which grows with the square root of ``D``. In 64- and
256-QAM the mean of ``z^4`` is small against that spread, so a far step can
outscore the right one. ``model/sweep_rates.py`` (``make sweep_rates``, seed
1) gives the figures below at 6.952 Msym/s, with the grid of the
``acquisition`` run (-200 kHz, 25 kHz x 16), on ideal symbols unless a noise
level is given. Each metric is taken over 20,000 dwells.

.. list-table:: Metric per dwell, mean and standard deviation in LSB
   :header-rows: 1
   :widths: 12 12 26 26 24

   * - ``D``
     - QAM
     - at the carrier
     - one step off
     - six steps off
   * - 48
     - 16
     - 500 +/- 164
     - 234 +/- 106
     - 156 +/- 82
   * - 48
     - 64
     - 279 +/- 103
     - 142 +/- 70
     - 106 +/- 57
   * - 48
     - 256
     - 214 +/- 81
     - 111 +/- 56
     - 86 +/- 47
   * - 64
     - 16
     - 667 +/- 193
     - 185 +/- 99
     - 181 +/- 96
   * - 64
     - 64
     - 369 +/- 121
     - 126 +/- 68
     - 123 +/- 66
   * - 64
     - 256
     - 282 +/- 94
     - 101 +/- 54
     - 100 +/- 53

One step is 100 kHz in ``z^4``, which turns by 0.92 of a cycle over 64
symbols, so at ``D`` = 64 the next step falls to the level of the far ones. A
longer dwell loses the carrier's own step instead when the carrier lies up to
half a step (12.5 kHz) from it: over 96 symbols ``z^4`` turns by 0.69 of a
cycle there.

Where the carrier lies between two steps decides how often the sweep misses
it. Near a step, that step's metric stands out. Half a step from a step, the
two neighbouring steps share the carrier, each at half a step, and a far step
outscores both more often. Each rate below is the share of 10,000 sweeps at
one place of the carrier, given in steps from the nearest step. At 0.45 step
the farther neighbour, 0.55 step off, is seeded in 26% (16-QAM) to 31%
(64- and 256-QAM) of sweeps, so a seed more than half a step off is common
there and is no fault.

.. list-table:: Sweeps seeded more than half a step off / one step or more off, P = 4, D = 64, ideal symbols, 142 MHz unless stated
   :header-rows: 1
   :widths: 22 26 26 26

   * - carrier from the nearest step
     - 16-QAM
     - 64-QAM
     - 256-QAM
   * - 0
     - 0.00% / 0.00%
     - 0.13% / 0.13%
     - 0.33% / 0.33%
   * - 0.25 step
     - 0.16% / 0.01%
     - 1.51% / 0.57%
     - 1.77% / 0.57%
   * - 0.45 step
     - 26.11% / 0.09%
     - 31.93% / 1.32%
     - 32.95% / 2.20%
   * - 0.5 step
     - 0.07% / 0.07%
     - 1.25% / 1.25%
     - 2.48% / 2.48%
   * - worst of 0 to 0.5 step, 142 MHz
     - 26.11% / 0.09%
     - 31.93% / 1.32%
     - 32.95% / 2.48%
   * - worst of 0 to 0.5 step, 160 MHz
     - 26.82% / 0.14%
     - 31.99% / 1.36%
     - 32.96% / 2.47%

The script scans the places 0, 0.1, 0.2, 0.25, 0.3, 0.35, 0.4, 0.45 and
0.5 step. The worst place for seeds one step or more off is 0.45 or 0.5
step. The ``acquisition`` run's carriers lie 0.12 to 0.16 step from a step.

The carrier loop needs a seed within one step of the carrier. On ideal
symbols, with ``KPC``, ``KIC`` = 4, 10, a 16- or 64-QAM loop pulled in from
a seed half a step (12.5 kHz) and one step (25 kHz) off in every trial at
both grades, and its lock bit rose in every trial (table Carrier loop from a
seed below). A seed one step or more off is therefore the sweep's failure.
It costs one restart, because the lock bit does not rise where the loop does
not pull in.

The target is at most 2% of sweeps per 16- or 64-QAM channel seeded one
step or more off, at the worst place of the carrier. A channel then needs a
restart in at most 2% of acquisitions, and three sweeps in a row miss in at
most 8 of a million. ``P`` = 4 and ``D`` = 64 meet it: 0.09% and 1.32% at
142 MHz, 0.14% and 1.36% at 160 MHz. 256-QAM takes 2.48% there. The passes
are counted at the worst place, 142 MHz:

.. list-table:: Sweeps seeded one step or more off at the worst place, D = 64, 142 MHz
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - QAM
     - ``P`` 1
     - ``P`` 2
     - ``P`` 3
     - ``P`` 4
     - ``P`` 5
     - ``P`` 6
   * - 16
     - 11.65%
     - 1.96%
     - 0.42%
     - 0.09%
     - 0.01%
     - 0.02%
   * - 64
     - 26.89%
     - 9.19%
     - 3.63%
     - 1.32%
     - 0.54%
     - 0.17%
   * - 256
     - 31.59%
     - 12.85%
     - 5.14%
     - 2.48%
     - 1.07%
     - 0.52%

16-QAM alone meets the target with ``P`` = 2. ``SWEEP_SIZE`` serves every
QAM channel, so a mix of constellations takes the passes of the one that
needs most. A plan that holds 64-QAM to 1% at every place of the carrier
takes ``P`` = 5 (0.54%), which lengthens the sweep by 1,024 symbols
(147 us at 6.952 Msym/s). That is a recommendation. The runs keep ``P`` = 4.
With ``D`` = 48, as the ``acquisition`` run of release 1.2 had it, 64-QAM at
-22 kHz is seeded more than half a step off in 17.53% of sweeps at ``P`` =
2, 4.15% at ``P`` = 4 and 0.55% at ``P`` = 8, and one step or more off in
10.20%, 1.22% and 0.00%.

The rates hold on ideal symbols and with white noise at an Es/N0 of 18 dB
(16-QAM), 24 dB (64-QAM) and 30 dB (256-QAM) at the derotator's output. At
those levels the worst place gives 0.22%, 1.72% and 2.33% one step or more
off at 142 MHz. No figure is derived for a lower Es/N0. The statement of work
gives no SNR range.

In ``TRACK`` a corner point's carrier error is 1280 sin(phi) LSB for a
residual phase phi within 45 degrees, so ``|ec|`` never exceeds 905 LSB. The
script also runs the carrier loop in ``TRACK`` (``KPC``, ``KIC`` = 4, 10) on
ideal symbols from a seed at a set distance from the carrier, 200 trials at
each distance and grade, 2,500 symbols for 16-QAM and 10,000 for 64-QAM:

.. list-table:: Carrier loop from a seed, LOCK_ERR = 200, latest first lock at 142 MHz (160 MHz)
   :header-rows: 1
   :widths: 22 39 39

   * - seed from the carrier
     - 16-QAM
     - 64-QAM
   * - 0
     - pulls in, lock bit by symbol 202 (168)
     - pulls in, lock bit by symbol 694 (736)
   * - 12.5 kHz (half a step)
     - pulls in, lock bit by symbol 531 (476)
     - pulls in, lock bit by symbol 1,999 (1,791)
   * - 25 kHz (one step)
     - pulls in, lock bit by symbol 810 (686)
     - pulls in, lock bit by symbol 6,805 (3,479)
   * - 50 kHz
     - pulls in in 74% (99%); lock bit in 22% (84%), by symbol 2,480, only
       after pulling in
     - never pulls in; ``|ec|`` median 524 LSB, 18% under 200; no lock bit
   * - 150 kHz
     - never pulls in; ``|ec|`` median 507 LSB, 19% under 200; no lock bit
     - never pulls in; ``|ec|`` median 493 LSB, 20% under 200; no lock bit

At a seed where the loop does not pull in, the corner points rotate through
every phase, and about a fifth of their errors lie under 200 LSB, so the lock
count falls. The lock bit stays 0 at a wrong seed only when ``LOCK_ERR`` lies
well under the corner errors there. With ``LOCK_ERR`` = 1000, above every
corner error, it rose in every trial at 150 kHz, and at 400, 300 or 200 in
none that ended more than half a step from the carrier. After pull-in almost
every corner error lies under 200 LSB. The QAM programming is therefore
``P`` = 4, ``D`` = 64, ``LOCK_ERR`` = 200 with ``LOCK_ON``, ``LOCK_OFF`` =
24, 8, as in the ``acquisition`` run. With white noise at 18 dB (16-QAM) and
24 dB (64-QAM), 200 trials from a seed two steps off at 142 MHz gave no
false lock.

Restart allowance
~~~~~~~~~~~~~~~~~

The loop locks last from the farthest seed within one step. The allowance
``A`` of a constellation is the 99.9th percentile of its first locks from a
seed one step off, 1,000 trials on each side of the carrier at each grade,
the larger grade's figure rounded up to 500 symbols:

.. list-table:: First lock from a seed 25 kHz off, LOCK_ERR = 200, ideal symbols, in symbols of TRACK
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - QAM, grade
     - median
     - 99%
     - 99.9%
     - latest
     - ``A``
   * - 16, 142 MHz
     - 565
     - 736
     - 773
     - 784
     - 1,000
   * - 16, 160 MHz
     - 519
     - 630
     - 667
     - 691
     - 1,000
   * - 64, 142 MHz
     - 3,013
     - 6,077
     - 8,834
     - 9,471
     - 9,000
   * - 64, 160 MHz
     - 2,190
     - 3,502
     - 5,654
     - 6,630
     - 9,000

Every trial pulled in and locked within 2,500 (16-QAM) and 10,000 (64-QAM)
symbols. A seed within half a step locks far sooner (table above). With white
noise, 200 trials on each side at 142 MHz, a seed one step off locked within
``A`` in 84.75% of trials at 18 dB for 16-QAM (latest 1,362 symbols) and in
99.75% at 24 dB for 64-QAM (one trial not locked by symbol 10,000). A late
lock costs one restart, as a far seed does. A plan that expects 16-QAM near
18 dB takes ``A`` = 1,500 symbols for it.

The acquisition time. The sweep of 16 x 4 x 64 = 4,096 symbols takes 591 us
at 6.952 Msym/s at both grades, ``CLEAR`` and ``PEAK`` included (83,862
``clk_dsp`` cycles at 142 MHz, 94,467 at 160 MHz). From a seed within half a
step a 16- or 64-QAM channel then shows lock within 1,999 symbols on ideal
symbols, so it acquires within 6,095 symbol periods (877 us). From a seed
up to one step off it shows lock within ``K`` x ``P`` x ``D`` + ``A``: 5,096
symbol periods for 16-QAM (733 us) and 13,096 for 64-QAM (1,884 us). In the
``acquisition`` run the lock bits of its QAM channels rise 603 to 657 us
after the ``APPLY`` at 142 MHz and 604 to 677 us at 160 MHz.

Software restart of a QAM channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules apply to 16- and 64-QAM channels. Each restart uses the same
sequence. Software reads ``CTRL`` until bit 0 reads 0, sets the channel's
restart bit in ``MODE``, and writes 1 to ``CTRL.APPLY`` (see Restart). A
``CTRL`` write while a transfer is pending completes with ``apb_pslverr`` =
1 and starts nothing, and the restart bit then stays set for the next
``APPLY``. That ``APPLY`` also restarts every other channel still in
``START``, ``CLEAR``, ``SWEEP`` or ``PEAK``, so software waits for their
sweeps to end or restarts them together, and their allowances count from
it.

After a sweep. Software restarts a channel whose lock bit is not 1 at
``K`` x ``P`` x ``D`` + ``A`` symbol periods after the ``APPLY`` that
started its sweep: 5,096 (733 us at 6.952 Msym/s) for 16-QAM and 13,096
(1,884 us) for 64-QAM with this programming. The new sweep accumulates new
symbols, so it seeds wrongly at the same rate as the first.

Lock lost in ``TRACK``. The lock bit of a channel in ``TRACK`` falls when its
lock count reaches ``LOCK_OFF``, at least 16 more corner errors of
``LOCK_ERR`` or more than under it. The block does not restart the channel,
and its loop keeps its frequency. If the carrier has moved by less than one
step, the loop is within one step of it and locks again as from such a
seed. Software therefore waits ``A`` symbol periods of the constellation
from the first ``STATUS`` read that shows the bit at 0. If the bit is still
0 then, software restarts the channel, and this starts a new acquisition.
The model has no run of a lock lost in ``TRACK``.

Bound on restarts. An acquisition has at most three sweeps, the first and
two restarts. If the lock bit is not 1 at the end of the third sweep's
allowance, software stops restarting the channel and reports it to the host
as not acquired, with its constellation and the ``PEAK[c]`` index of each
sweep. At the rates above, a channel with a carrier in the sweep range and
an Es/N0 at or above the levels given misses three sweeps in a row in fewer
than 8 of a million acquisitions. Such a report therefore points to a
carrier outside the sweep range, a lower Es/N0, or another constellation.
Software restarts the channel again only on a new request from the host.

256-QAM
~~~~~~~

256-QAM acquisition by a sweep of 25 kHz steps is not supported. The sweep
seeds a 256-QAM channel one step or more off in 2.48% of sweeps at the
worst place (``P`` = 5 gives 1.07%), but no setting tried locks its loop
from a seed up to one step off. The script ran 100 trials of 10,000
symbols from each seed distance:

.. list-table:: 256-QAM loop from a seed, share locked (latest first lock), 142 MHz
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``KPC``, ``KIC``; ``LOCK``
     - 2.5 kHz
     - 5 kHz
     - 12.5 kHz
     - 25 kHz
   * - 6, 12; 100, 31, 16
     - 100% (9,890)
     - 19% (9,987)
     - none; 40% pull in
     - none; none pull in
   * - 6, 12; 200, 24, 8
     - 100% (6,261)
     - 100% (9,552)
     - none; 40% pull in
     - none; none pull in
   * - 4, 10; 200, 24, 8
     - 100% (4,314)
     - 100% (5,964)
     - 100% (9,233)
     - none; 24% pull in

At 160 MHz the shares are alike: with 6, 12 and 100, 31, 16 the loop locks
from 2.5 kHz in every trial (by symbol 9,603) and from 5 kHz in 34%. With
4, 10 the 99th percentile of ``|ec|`` at the carrier is 83 LSB at 142 MHz
and 418 LSB at 160 MHz, against 8 LSB with 6, 12. A 256-QAM channel is
therefore started at a carrier known within 2.5 kHz, with a sweep of one
step there and ``KPC``, ``KIC`` = 6, 12 and ``LOCK`` = 100, 31, 16, as in
``qam256_offset``. ``CGAIN``, ``LOCK`` and the sweep registers serve every
QAM channel, so no programming is derived for a plan that carries 256-QAM
beside swept 16- or 64-QAM channels. The restart rules above do not apply to
256-QAM (Design review findings, Other weaknesses).

Configuration transfer
======================

Software writes the configuration registers, then writes 1 to
``CTRL.APPLY``. The configuration moves into the ``clk_dsp`` domain as a
whole, at one edge (edge *A*).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - clock
     - edge
     - action
   * - ``pclk``
     - *P*, completes the ``CTRL`` or ``MBIST_CTRL`` write
     - configuration registers copied into the holding register; request
       toggles; ``CTRL[0]`` reads 1; with ``APPLY``, the ``MODE`` restart
       bits clear; with ``MEMTEST``, the start flag is set
   * - ``clk_dsp``
     - first edge after *P*
     - request enters the first synchronizer stage
   * - ``clk_dsp``
     - second edge after *P*
     - request enters the second stage
   * - ``clk_dsp``
     - third edge after *P* (edge *A*)
     - with ``APPLY``: active configuration loaded, channels restarted; with
       ``CLEAR_ERR``: tag-error count and sticky bit cleared; with
       ``MEMTEST``: memory test started, or ``IGNORED`` set if a test runs;
       acknowledge toggles
   * - ``pclk``
     - second edge after *A*
     - acknowledge has passed two stages; the transfer is no longer pending
       and ``CTRL[0]`` reads 0 from the next setup phase

Edge *A* therefore lies 2 to 3 ``clk_dsp`` periods after *P* (14.08 to
21.12 ns at 142 MHz, 12.5 to 18.75 ns at 160 MHz), and the transfer is
pending for 2 or 3 ``pclk`` cycles after *P*. A synchronizer whose input
changes close to its sampling edge can resolve one edge later in silicon.
Edge *A* is then the fourth ``clk_dsp`` edge after *P*, and pending can last
one ``pclk`` cycle more. A zero-delay simulation always shows the first
count.

A write of 1 to ``CLEAR_ERR`` alone starts a transfer with the same timing.
It loads no configuration, restarts no channel and leaves the ``MODE``
restart bits as they are. A write of 1 to ``MBIST_CTRL.START`` starts a
transfer with the command ``MEMTEST`` alone, with the same timing and the
same rules. It too loads no configuration, restarts no channel and leaves
the restart bits as they are (see Memory test).

Every stage reads the active configuration directly. Stage *k* of a sample
with edge 0 at *a* uses the new configuration if *a* + *k* - 1 >= *A*.
``W`` is read in stage 1, ``T`` and the mode in stage 6, and the mode again
and every other field in stage 7. A channel in ``TRACK`` or ``VSB`` that does
not restart keeps its state and works on with the new fields from those
stages on.

Configuration before traffic
----------------------------

After reset the active configuration holds the reset values of the Fields
table. The timing loop runs in every acquisition state. A channel that takes
samples before the first ``APPLY`` therefore runs its timing loop with
``W`` = 0x10000 and at the reset gains ``KPT`` = ``KIT`` = 0, the highest.
A restart keeps the timing fields (see Restart), so the first ``APPLY`` does
not undo the state that loop reached. Before the channelizer sends traffic,
software writes ``MODE``, ``TSTEP[c]``, ``TGAIN[c]``, ``VSTART[c]`` of each
VSB channel, ``CGAIN``, ``SWEEP_START``, ``SWEEP_STEP``, ``SWEEP_SIZE``,
``CORNER`` and ``LOCK``, writes 1 to ``CTRL.APPLY``, and waits until
``CTRL[0]`` reads 0.
A QAM channel can also reach ``TRACK`` under the reset configuration, and an
``APPLY`` restarts a channel in ``TRACK`` only on its restart bit or a mode
change. The ``MODE`` write before the first ``APPLY`` therefore sets the
restart bit of every channel.

Restart
=======

At edge *A* of an ``APPLY``, channel c restarts if any of these holds:

* its mode in the holding register differs from its active mode;
* its restart bit was set when the ``CTRL`` write completed;
* its stored ``acq_state`` just before edge *A* is ``START``, ``CLEAR``,
  ``SWEEP`` or ``PEAK`` (codes 0 to 3, and 6 and 7).

A restart is a carrier restart. A restarting channel's carrier fields
(``cphase``, ``cfreq``, ``cint``, ``fd_i``, ``fd_q``, ``acq_state``,
``acq_step``, ``acq_pass``, ``acq_dwell``, ``lock``) and its status (state,
lock bit, peak index) become 0 at edge *A*. Its timing fields (the window,
``tacc``, ``onflag``, ``tctl``, ``tint`` and the Gardner state) keep their
values, so the timing loop stays where it was.

The channel's samples with edge 0 from *A* - 7 to *A* are stale. A stale
sample still leaves its interpolant on the out ports as computed. It writes
its timing fields as usual, writes 0 to every carrier field after edge *A*,
starts no SRAM operation and changes no status. The sample with edge 0 at
*A* - 8 writes its fields at edge *A* itself: its timing fields are written.
At edge *A* the restart's zeros take precedence over every carrier field and
status written at that edge: the fields and status of the sample with edge 0
at *A* - 8, and the ``cphase`` of the sample with edge 0 at *A* - 3. Samples with
edge 0 after *A* start from the carrier reset values: the channel begins in
``START`` and then acquires (QAM) or tracks the pilot (VSB), while its timing
loop goes on from its kept state.

A VSB channel leaves ``START`` with ``cfreq`` = ``f_vsb`` and ``cint`` =
16 ``f_vsb`` of its own ``VSTART[c]``, so QAM and VSB channels start in one
``APPLY``. The pilot loop pulls in only from near the pilot, so software sets
``VSTART[c]`` to the expected pilot offset of the channel. A QAM channel
starts its sweep at ``SWEEP_START``, which does not move a VSB channel.

An SRAM operation registered at or before edge *A* runs to its end, so a
read-add-write of the restarted channel can still write its SRAM up to edge
*A* + 4. The channel's ``CLEAR`` pass writes 0 into every word of the new
sweep before the sweep reads it, so such a write never reaches a metric.

Status crossing
===============

``STATUS``, ``ERRCOUNT``, ``ACQ``, ``PEAK[c]``, ``MBIST_STATUS`` and
``MBIST_RESULT[m]`` read a ``pclk`` copy of the status. The ``clk_dsp``
domain updates a channel's state, lock bit and peak index at edge 8 of each
sample that is not stale, the tag-error count and sticky bit at edge 1 of a
tag error, and the memory test's status and results at the edges that
Memory test gives. A free-running request and
acknowledge pair, each through a two-stage synchronizer, snapshots all of
them into a holding register at one ``clk_dsp`` edge and then loads the
whole ``pclk`` copy at one ``pclk`` edge. One round takes 3 or 4 ``pclk``
cycles.

A status change at a ``clk_dsp`` edge reaches the ``pclk`` copy within 7
``pclk`` cycles (140 ns) while every synchronizer resolves at its first
edge. A read then returns it if its setup phase ends after the copy's edge.
Each synchronizer that resolves one edge later adds up to one ``pclk``
cycle. The figures measured are under Measured figures.

Memory test
===========

From release 1.7 the block tests its SRAM arrays with a memory built-in
self-test (MBIST) through each macro's BIST port. Software starts it with
``MBIST_CTRL`` and reads its outcome in ``MBIST_STATUS`` and
``MBIST_RESULT[m]``. The test adds no port and no mode. It runs in mode
``func`` on every macro side by side, at the ``clk_dsp`` rate of the grade,
while the function goes on as The function during the test gives. The
algorithm, its coverage and the timing inside the block are in
Callirrhoe-CTR carrier and timing recovery: plan, section Memory test. This
section was written from that section before the test's RTL. No run has
measured the test, and no bench part of release 1.6 drives it.

Start
-----

A write of 1 to ``MBIST_CTRL.START`` starts a configuration transfer with
the command ``MEMTEST`` alone, under the rules of Configuration transfer.
The transfer loads no configuration, restarts no channel and leaves the
``MODE`` restart bits set. It is pending from its completing edge *P* until
its acknowledge returns, and ``CTRL[0]`` reads 1 while it is pending.
``MBIST_CTRL`` always reads 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - write
     - outcome
   * - ``MBIST_CTRL`` with bit [0] 1, no transfer pending
     - accepted: ``apb_pslverr`` 0; a ``MEMTEST`` transfer starts at *P*;
       the start flag is set at *P*
   * - ``MBIST_CTRL`` with any data while a transfer is pending (``APPLY``,
       ``CLEAR_ERR`` or ``MEMTEST``)
     - refused: ``apb_pslverr`` 1; no effect on the pending transfer or the
       start flag
   * - ``MBIST_CTRL`` with bit [0] 0, no transfer pending
     - ``apb_pslverr`` 0; nothing happens
   * - ``CTRL`` with any data while a ``MEMTEST`` transfer is pending
     - refused: ``apb_pslverr`` 1; no effect
   * - ``MBIST_STATUS`` or ``MBIST_RESULT[m]``
     - write to a read-only register: ``apb_pslverr`` 1; no effect

At edge *A* of the transfer the ``clk_dsp`` domain starts the test if
``BUSY`` is 0 just before that edge. Otherwise it sets ``IGNORED``, and the
running test, its timing and its results go on unchanged. A start whose edge
*A* is the edge *E* at which a running test ends is therefore ignored.

The start flag is a ``pclk`` register. It is set at the edge that completes
an accepted ``START`` write, and cleared at the first load of the ``pclk``
copy of the status whose snapshot was requested after that transfer's
acknowledge arrived. That copy was taken after edge *A*. While the flag is
set, ``MBIST_STATUS`` reads ``BUSY`` 1 and ``DONE`` 0, and its other bits as
the copy gives them. A read of ``MBIST_STATUS`` after a ``START`` write
therefore never returns the previous test's ``DONE``. ``FAIL``, ``IGNORED``,
the bits ``FAIL`` of macro m and ``MBIST_RESULT[m]`` can still return the
previous test's values while the flag is set. A read of ``MBIST_STATUS``
with ``DONE`` 1 comes from a copy taken after edge *E*.

Status and results
------------------

Every read of ``MBIST_STATUS`` and ``MBIST_RESULT[m]`` comes from the
``pclk`` copy of the status crossing (see Status crossing).

At edge *A* of a start that begins a test, ``BUSY`` becomes 1 and
``DONE``, ``FAIL``, ``IGNORED``, the bits ``FAIL`` of macro m and every
``MBIST_RESULT[m]`` become 0. At edge *E*, ``BUSY`` becomes 0 and ``DONE``
1. The first failure of macro m is its first read, in the order of the
test, whose word differs from the expected word. At it, ``MBIST_RESULT[m]``
takes the read's address, the lowest bit index at which the word differs,
bit [14] = 1 if it differs in more than one bit, and bit [15] = 1, and
``MBIST_STATUS`` sets ``FAIL`` and ``FAIL`` of macro m. Later failures of
that macro change nothing. The fields of a failure can appear while
``BUSY`` is 1. After edge *E* they do not change until the next start that
begins a test, or reset, so they are final in every read that follows a
read of ``DONE`` 1.

A test that passes leaves every ``MBIST_RESULT[m]`` at 0 and
``MBIST_STATUS`` at its reset value with ``DONE`` set: 0x00060002 in
``ctr`` and ``ctr_compact`` and 0x00130002 in ``ctr_pair``, at ``NUM_CH`` =
6. ``IGNORED`` 1 with ``DONE`` 1 means that the last start found a test
running: the results are that test's, and the ignored start began none.

Macro m is the SRAM of channel m in ``ctr`` and ``ctr_compact``. In
``ctr_pair`` it is the macro that holds channels 2m (bits 31:0) and 2m + 1
(bits 63:32) at ``NUM_CH`` 6 and 5, and channels m and m + 2 at 4; at
``NUM_CH`` 5 only bits 31:0 of macro 2 are compared. The address is the
macro's word address, 0 to 255, and the bit index the bit of its data word.

Timing at the ports
-------------------

Edges *A* and *E* are ``clk_dsp`` edges. *P* is the ``pclk`` edge that
completes the ``START`` write.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - edge
     - seen at the ports and registers
   * - *P*
     - the write completes; ``CTRL[0]`` reads 1 and ``MBIST_STATUS`` reads
       ``BUSY`` 1 and ``DONE`` 0 from the next transfer on
   * - *A*, the third ``clk_dsp`` edge after *P*
     - the test begins; QAM channels in acquisition are held from the
       samples whose stage 7 lies at or after *A* (The function during the
       test)
   * - second ``pclk`` edge after *A*
     - the transfer is no longer pending; ``CTRL[0]`` reads 0 from the next
       setup phase
   * - *A* + 10 to *A* + 7177
     - the 7,168 test operations at the macros, one a cycle
   * - *E* = *A* + 7179
     - the test ends: ``BUSY`` 0, ``DONE`` 1, the last read's compare
       registered; the hold of the QAM channels ends
   * - within about 10 ``pclk`` cycles after *E*
     - ``MBIST_STATUS`` reads ``BUSY`` 0 and ``DONE`` 1

The test takes 7,179 ``clk_dsp`` cycles from edge *A* to edge *E*: 50.54 us
at 7.04 ns (142 MHz grade) and 44.87 us at 6.25 ns (160 MHz grade), in both
memory organizations. Edge *A* lies 2 to 3 ``clk_dsp`` periods after *P*,
or 4 where the request's synchronizer resolves one edge late (see
Configuration transfer). A status change at *E* reaches the ``pclk`` copy
within 7 ``pclk`` cycles (140 ns) while every synchronizer resolves at its
first edge, and each synchronizer that resolves one edge later adds up to
one ``pclk`` cycle (see Status crossing). A read then returns it if its
setup phase ends after the copy's edge, about 10 ``pclk`` cycles (200 ns)
after *E* at the latest. A read of ``MBIST_STATUS`` that starts 50.8 us
(142 MHz grade) or 45.1 us (160 MHz grade) after *P* thus returns ``DONE``
1: 7,183 ``clk_dsp`` periods at most from *P* to *E*, and 10 ``pclk``
cycles.

The function during the test
----------------------------

A sample with edge 0 at *a* is held if *A* <= *a* + 6 < *E*, that is with
edge 0 from *A* - 6 to *E* - 7, and if it belongs to a QAM channel whose
``acq_state`` is ``START``, ``CLEAR``, ``SWEEP`` or ``PEAK`` (codes 0 to 3),
or code 6 or 7. A held sample writes 0 to every carrier field but
``cphase``, starts no SRAM operation, and sets its channel's status state to
``START`` and lock bit to 0. Its peak index keeps its value. Stage 3 writes
``cphase`` advanced by the ``cfreq`` that stage 2 reads. Once a held
sample's ``cfreq`` of 0 is in the context, ``cphase`` keeps its value until
the test ends.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port or register
     - during the test
   * - ``out_i``, ``out_q``, ``out_tag``, ``out_valid``, ``out_sym``
     - every interpolant of every channel, with its usual latency, order
       and on-time alternation. Once a held sample's ``cfreq`` of 0 is in
       the context, a held channel's interpolants are derotated by the
       ``cphase`` it holds.
   * - ``ACQ``
     - 0 (``START``) for each held channel; the state as usual for every
       other channel
   * - ``STATUS``
     - lock bit 0 for each held channel; as usual for every other channel
       and for the tag-error sticky bit
   * - ``PEAK[c]``
     - unchanged for a held channel; as usual for every other channel
   * - ``ERRCOUNT``
     - as usual

QAM channels in ``TRACK`` and VSB channels keep tracking, and every
channel's timing loop runs. A held channel waits in ``START`` with its
carrier frequency at 0 until the test ends. Its first sample with edge 0 at *E* - 6 or
later starts a new acquisition, as after a restart: ``CLEAR`` writes 0 to
words 0 to ``KM1`` before the sweep adds into them, so the test's patterns
never reach a metric. The sweep and the restart allowance of such a channel
(see Software restart of a QAM channel) count from the end of the test;
software counts them from the first read of ``MBIST_STATUS`` with ``DONE``
1. An ``APPLY`` during the test takes effect at its edge *A* as usual. A QAM
channel that it restarts enters ``START`` and waits there until the test
ends.

The last SRAM operation of the function before the test is at edge *A* + 5,
and the first after it at edge *E* + 3. The macros take their BIST port from
edge *A* + 7 to edge *E*.

Edge cases
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - a start while a test runs
     - the write is accepted and the transfer completes as usual; at its
       edge *A*, ``IGNORED`` is set and the running test and its timing go
       on unchanged. ``MBIST_STATUS`` reads ``BUSY`` 1 and ``DONE`` 0 until
       that test ends, then ``DONE`` 1 and ``IGNORED`` 1 with that test's
       results.
   * - a start while a transfer is pending
     - ``apb_pslverr`` 1; no effect
   * - an ``APPLY`` or ``CLEAR_ERR`` while a test runs
     - takes effect at its edge *A* as usual; the test goes on
   * - ``rst_n`` falls during a test
     - both domains reset at once: the test stops, the macros return to
       their function port, and the status and results return to their
       reset values (``MBIST_STATUS`` 0x00060000, 0x00130000 in
       ``ctr_pair``; ``DONE`` 0). The word accessed at that edge can be left
       corrupted; a later sweep's ``CLEAR`` overwrites it before the sweep
       reads it. The test must be started again.
   * - the ``pclk`` domain alone in reset during a test
     - cannot occur: one domain is in reset alone only in the release
       window (see Resets), and the ``rst_n`` before it stopped the test
   * - a ``START`` write while the ``clk_dsp`` domain alone is in reset
     - the transfer stays pending; the test begins at edge *A*, the third
       active ``clk_dsp`` edge after both the write and the release
   * - ``test_mode`` 1 during a test, with ``rst_n`` 1
     - each macro's ``A_BIST_EN`` is held at 0, so the macros perform no
       test operation while it lasts; the sequencer goes on, and a read in
       that time compares the word that the macro last put out. The test
       ends at *E*. Its result is void, whatever ``FAIL`` reads, and the
       test must be started again in mode ``func``.
   * - ``scan_en`` 1 during a test
     - the flip-flops shift: the test's state, the macros' BIST inputs and
       the status are lost. ``MBIST_STATUS`` and ``MBIST_RESULT[m]`` read
       what the chains left. The result is void; after a reset the test
       must be started again in mode ``func``.
   * - scan shift and capture
     - ``A_BIST_EN`` is held at 0 by ``test_mode``, so the macros stay on
       their function port, whose inputs follow the chain data as in
       release 1.6. The array content after scan is undefined; the test's
       first element writes every word. A result read after scan is void.
   * - a function SRAM operation and a test operation at one macro
     - cannot meet: the function's last operation before the test is at
       *A* + 5, the test's lie from *A* + 10 to *E* - 2, and the function's
       next at *E* + 3
   * - reads of ``MBIST_STATUS`` and ``MBIST_RESULT[m]`` in turn
     - each read returns one whole copy, and two reads can come from
       different copies (see Requests that meet). After a read of ``DONE``
       1 the results are final.

Resets
======

``rst_n`` is asserted asynchronously and clears both domains at once. The
out ports, ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` go to 0 without
waiting for a clock edge. A pending configuration transfer is lost, a
running memory test stops, and the configuration registers, the active
configuration and the status return to their reset values. The SRAM
contents are not reset. A channel's sweep clears the words it uses before it
reads them, and the memory test writes every word before it reads it.

Each domain releases the reset through its own two-stage synchronizer. Its
first active edge is the third rising edge of its clock after ``rst_n``
rises: 14.08 to 21.12 ns (12.5 to 18.75 ns at 160 MHz) for ``clk_dsp`` and
40 to 60 ns for ``pclk`` at the nominal periods.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - domain in reset
     - what its ports do
     - what the other domain sees
   * - ``clk_dsp``
     - no sample is accepted; ``out_valid`` and the other out ports are 0
     - APB transfers complete. A ``CTRL`` or ``MBIST_CTRL`` write starts a
       transfer that stays pending. Edge *A* is the third active ``clk_dsp`` edge after
       both the write and the release. Status reads return the last copy,
       0 after a full reset.
   * - ``pclk``
     - ``apb_pready`` is 0, so no APB transfer completes
     - The ``clk_dsp`` domain runs with the reset configuration and accepts
       samples. Status snapshots start after the ``pclk`` domain leaves
       reset.

Because both domains share ``rst_n``, one domain is in reset alone only in
the release window. At the nominal periods the ``clk_dsp`` domain leaves
first, so the window has ``pclk`` in reset. The other order arises where
``clk_dsp`` starts later than ``pclk``. The part ``apb_reset`` of the run
``apb`` drives the first order (case c), and the part ``dsp_late`` of the run
``reset_restart`` the second, with ``clk_dsp`` held after ``rst_n`` rises
(case b); every reset of both parts has a sample with tag 0 at the first
active ``clk_dsp`` edge (Bench runs of these cases).

First access after each reset:

* ``clk_dsp``: the sample present at the first active edge is registered as
  edge 0 and accepted if ``in_valid`` is 1 and its tag is 0. Earlier samples
  are ignored and are not tag errors.
* ``pclk``: see APB3 slave. The first transfer after reset reads the reset
  values. The first status copy after reset holds the status's reset values
  (0, and ``MBIST_STATUS`` 0x00060000, 0x00130000 in ``ctr_pair``), and real
  status follows within the crossing's latency.

With ``test_mode`` 1 the reset synchronizers are bypassed. ``rst_n`` then
acts on both domains directly, at assertion and release: each domain's first
active edge is its first rising edge after ``rst_n`` rises, and neither
domain is in reset alone. The bench run ``tag_errors`` pulses ``rst_n`` for 2
``clk_dsp`` cycles in test mode between two ``pclk`` edges and reads
``STATUS`` in the first active ``pclk`` cycle after it.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - ``CTRL`` or ``MBIST_CTRL`` write while a transfer is pending
     - ``apb_pslverr`` 1, whatever the data; no effect on the pending
       transfer, the holding register, the ``MODE`` restart bits or the
       start flag. Pending is taken as it stands at the end of the write's
       setup phase. A ``MEMTEST`` transfer is pending as the others are.
   * - ``START`` while a memory test runs, or at the edge at which it ends
     - the start is ignored and ``IGNORED`` is set; the running test goes on
       (see Memory test, Edge cases)
   * - ``APPLY`` or ``CLEAR_ERR`` while a memory test runs
     - takes effect at its edge *A* as usual; the test goes on
   * - ``APPLY`` and ``CLEAR_ERR`` in one write
     - one transfer; both act at the same edge *A*; the restart bits clear
   * - ``CLEAR_ERR`` alone while restart bits wait for an ``APPLY``
     - the restart bits stay set; the transfer loads no configuration and
       restarts no channel
   * - ``CLEAR_ERR`` and a tag error at the same edge
     - count and sticky bit both end at 0; that error is not counted
   * - wrong tag or tag ``NUM_CH`` or more in the blanking after a mismatch
     - dropped; not a tag error
   * - write to a configuration register while a transfer is pending
     - goes to the register read over APB, not to the holding register. The
       pending transfer carries the values of its own ``CTRL`` write. The
       next ``APPLY`` carries the new value.
   * - ``MODE`` write while restart bits wait for an ``APPLY``
     - the new write replaces them; a 0 cancels a restart request
   * - restart of a channel while its samples are in flight
     - as under Restart: stale samples leave their interpolants, write their
       timing fields as usual and write zeros to the carrier fields; other
       channels are not affected
   * - ``APPLY`` landing while a channel is in ``PEAK``
     - the channel restarts. The decision uses the state stored before edge
       *A*, so a ``PEAK`` to ``TRACK`` write at edge *A* itself is
       overridden and the channel restarts.
   * - ``APPLY`` landing on a channel in ``TRACK`` or ``VSB``, mode
       unchanged, no restart bit
     - no restart; the loops take the new fields by the stage rule
   * - two channels' SRAM operations in one cycle
     - cannot start: at most one operation starts per cycle, on the SRAM of
       the channel in stage 7. In one cycle, one channel's operation can start
       while another channel's read-add-write writes back. Each SRAM has its
       own address, data and enable registers, and the shared adder serves one
       channel per cycle.
   * - status read during a snapshot
     - the ``pclk`` copy loads whole at one ``pclk`` edge, and a read's data
       is registered at one edge, so a read returns either the old copy or the
       new one, never a mix. Two reads in turn (for example ``STATUS`` then
       ``ERRCOUNT``) can come from different copies.
   * - write then read of one register in back-to-back transfers
     - the read returns the written value
   * - sample accepted in the cycle of edge *A*
     - uses the old or new configuration by the stage rule above

Bench runs of these cases
=========================

Release 1.6 drives each case of the sections APB3 slave, Transfers and reset
and Resets below in a bench run. The bench's list holds twelve runs, the
most that the sign-off takes, so the new cases run as parts: a part continues
a host run in the same simulation after the host's last word
(``+test=HOST +part=PART``), and the host's own vectors are unchanged. The
model gives every expected value. Within a part the bench drives the APB bus
from a trace, one word per ``pclk`` edge, and compares ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` at every ``pclk`` edge; it compares the
out ports at every ``clk_dsp`` edge, and at every ``pclk`` edge while the
``clk_dsp`` domain is in reset. A stimulus word can hold ``clk_dsp``, which
then has no rising edge, while that domain is in reset. The file format and
each case's edges are in ``tests/cases/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - case
     - run and part
     - what the part shows
   * - ``rst_n`` falls in the setup phase of a write and of a read, and in
       the access phase of each; the master holds the transfer
     - ``apb`` with ``apb_reset``, cases a1 to a4
     - ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` 0 from the fall
       to the first active edge; out ports 0 from the fall to the first
       active ``clk_dsp`` edge; capture at the first active ``pclk`` edge
       and completion at the next; the held write lands; the held read
       returns the reset value; a write completed before the fall is undone
   * - the master drops ``apb_psel`` in the reset
     - ``apb_reset``, a5
     - nothing completes or is written
   * - a held ``CTRL`` write while a transfer is pending
     - ``apb_reset``, a6
     - finds nothing pending, starts a transfer; edge *A* restarts the
       channels
   * - the held write's address moves before the first active edge, or
       between it and the completing edge
     - ``apb_reset``, a7 to a9
     - the moved-to register is written; nothing is written, with the
       response captured at the first active edge
   * - the ``pclk`` domain alone in reset, release window at the nominal
       periods
     - ``apb_reset``, c
     - samples accepted on the reset configuration; APB outputs 0; a
       transfer presented then is held and lands
   * - first access after the full reset and after the ``pclk`` domain's
       reset: a write and a read with and without a setup phase, and a
       sample with tag 0 at the first active ``clk_dsp`` edge
     - ``apb_reset``, d1 to d4, and every reset of the part
     - capture at the first active ``pclk`` edge, completion at the next;
       the sample is edge 0; the sample with tag 0 one edge earlier is
       ignored and is no tag error
   * - back-to-back transfers; ``CTRL`` write then ``CTRL`` read;
       writes set up as reads; ``apb_pwrite`` falling; ``apb_psel``
       falling
     - ``apb_reset``, e1 to e5
     - as in APB3 slave and Other moves, the pending case included (e3:
       a second transfer, edge *A* restarts the channel of its restart
       bit)
   * - the ``clk_dsp`` domain alone in reset: ``clk_dsp`` starts later
       than ``pclk``
     - ``reset_restart`` with ``dsp_late``, case b
     - APB writes and reads complete; a ``CTRL`` write starts a transfer
       that stays pending (``CTRL`` reads 1); status reads return 0; no
       sample accepted; out ports 0; edge *A* at the third active
       ``clk_dsp`` edge after both the write and the release
   * - first access after the ``clk_dsp`` domain's reset
     - ``dsp_late``, b and w
     - the sample with tag 0 at the first active ``clk_dsp`` edge is edge
       0; a write and a read at the first active ``pclk`` edge, with a
       setup phase (b) and without one (w)
   * - a ``CTRL`` write set up as a read while a transfer is pending and
       the ``clk_dsp`` domain is in reset
     - ``dsp_late``, w
     - the two toggles cancel; no edge *A*; ``CTRL`` reads 0

The faults planted for these runs are listed in the design review (Release
1.6: reset and APB cases).

Measured figures
================

The figures below come from unit simulations of ``u_apb`` (``ctr_apb`` with
``ctr_reset_sync``) on the simulator, zero delay, ``clk_dsp`` 7.04 ns,
``pclk`` 20 ns, seed 1, run on 2026-12-19 against the register bank before
the per-channel ``TGAIN[c]``, the 16-bit ``CORNER`` (Design review
findings, Later findings, LR-3 and LR-5) and ``VSTART[c]`` (Design review
findings, Second plan review, SR-4). Since then the register bank has
changed only in those register fields and the widths that carry them; the
request, acknowledge and synchronizer logic the figures measure is
unchanged. The runs were not repeated. Their harnesses are
not part of the repository. The bench parts of release 1.6 (Bench runs of
these cases, above) drive the first access after reset, the transfer held
over reset and the ``CTRL`` write while pending against the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - run
   * - edge *A* after the completing ``pclk`` edge
     - 3rd ``clk_dsp`` edge in 1,000 of 1,000
     - 1,000 ``APPLY`` writes at varying phase
   * - end of pending after the completing edge
     - 2nd ``pclk`` edge in 830, 3rd in 170
     - same run
   * - status change to the ``pclk`` copy
     - 4 to 7 ``pclk`` cycles
     - 2,000 status changes at varying phase
   * - status change to the completing edge of the first read that
       returns it, reading continuously
     - 5 to 9 ``pclk`` cycles
     - same run
   * - first access after reset, transfer held over reset, ``CTRL`` write
       while pending, restart rule, unmapped and read-only accesses
     - pass
     - the register bank's directed harness

The bench of sign-off run 15 (SIGNOFF PASS, RTL of dde4138, ``clk_dsp``
7.04 ns, ``pclk`` 20 ns) measured an output latency of 7 cycles at the ports
in its ``workload`` run. Its runs ``apb``, ``tag_errors``, ``restart``,
``acquisition`` and ``reset_traffic`` cover the register map, the blanking,
the carrier restart, the VSB start frequency and the first access after
reset against the reference model.

Open point
==========

The model test of VSB timing lock fails on channels 0, 2, 4 and 5 (Design
review findings, Later findings, LR-2, and Second plan review, SR-1). With
the 160 MHz settings it fails on all six channels. The bench run ``vsb``
matches the reference model bit for bit. Whether the
timing loop of a VSB channel locks is open.
