=====================================
Callirrhoe-CTR integration notes
=====================================

Block ``ctr`` is one flat IHP SG13G2 macro with top module ``ctr_top``. It
sits between the channelizer on its west edge and the six equalizers on its
east edge. It is planned at about 31,000 standard cells, an estimate that
synthesis replaces, and holds six ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs,
one per channel.
It runs on ``clk_dsp`` at 142 MHz and on ``pclk`` at 50 MHz. This document
gives what the chip needs to place, connect, constrain and test it. The ports
and registers are in Callirrhoe-CTR ports and registers.

Hand-off views
==============

``make handoff`` builds the views from the routed block and writes them to
``build/ctr/handoff/``. Each view is read back by the check named in the
table. A check fails on a missing pin, a wrong direction or use, a missing
clock pin, or any warning in its log.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - file
     - content
     - checked against
   * - ``ctr_top.gds``
     - the routed block, each cell and SRAM taken from the kit's layouts
       (``flow/gds.py``)
     - every placed cell has a layout in the kit's GDS; no DRC or LVS in
       ``make handoff``
   * - ``ctr_top.lef``
     - abstract: outline, signal pins on Metal2, Metal3 and Metal4, ``VDD``
       and ``VSS`` as pins on their TopMetal1 stripes, obstructions on
       Metal1 to TopMetal1, none on TopMetal2
     - read by ``openroad`` with the technology LEF; outline, and each
       port's direction, use and pin layers, equal to the final DEF's
   * - ``ctr_top_slow.lib``, ``ctr_top_fast.lib``, ``ctr_top_typ.lib``
     - timing view at slow (1.08 V, 125 C), fast (1.32 V, -40 C; SRAM
       -55 C) and typical (1.20 V, 25 C), in ``func``, with propagated
       clocks, on ``ctr_top.spef``; one corner in each session
     - read by ``sta``; every port of ``ctr_top.v`` has a pin of the same
       direction; ``clk_dsp`` and ``pclk`` are the only clock pins
   * - ``ctr_top.v``
     - final netlist with the stitched scan chains and the fill cells,
       without supply connections
     - the netlist that the views above are checked against
   * - ``ctr_top.spef``
     - extraction of the routed block with the platform's
       ``rcx_patterns.rules``, which holds one model; the one file serves
       every corner
     - read by the timing views' sessions; no check of its own
   * - ``ctr_top_func.sdc``, ``ctr_top_shift.sdc``
     - ``constraints/ctr_func.sdc`` and ``constraints/ctr_shift.sdc``
       flattened on the routed block; each port budget names the register
       clock pin nearest the clock's mean arrival
     - read by ``sta`` on ``ctr_top.v``; two clocks at the mode's periods;
       no unclocked register, unconstrained endpoint or loop

The timing views leave out the exceptions with ``-to`` of
``constraints/ctr_crossings.sdc``. These bound paths inside the block and have
no arc in a view. The timing views hold the ``func`` mode only.

Layout figures below come from the layout that ``make finish`` builds from
the RTL of 7e28222, judged by sign-off run 12 and measured by
``make measure`` (records in ``runs/``).

Outline
=======

The die is a rectangle with a 2:1 aspect ratio, long side west to east. The
core area is the synthesized cell area with scan flip-flops plus the six SRAMs,
divided by a starting utilization of 53%. The core sits three cell rows
(11.34 um) inside the die at the north and south edges. The outline is fixed
at RTL freeze: the die is 1844.64 x 922.32 um (1,701,348 um2) and the core
1810.08 x 899.64 um, at 52.98% starting utilization. ``VSTART``, added
after the freeze, raised the starting utilization to 54.99% in the same
outline.

The SRAMs stand in two rows of three, flush with the east core edge. Channels 0
to 2 are in the north row (orientation R0, pins facing south) and channels 3
to 5 in the south row (MX, pins facing north). Columns are aligned and 20.16 um
apart. No cell row lies within 10.08 um of an SRAM.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 42

   * - edge
     - ports
     - layer
     - placement
   * - west
     - ``in_i``, ``in_q``, ``in_tag``, ``in_valid`` (28 pins)
     - Metal3
     - one column centred on the edge, 1.68 um pitch, south to north in
       name order (``in_i[0]`` southmost, ``in_valid`` northmost)
   * - east
     - ``out_i``, ``out_q``, ``out_sym``, ``out_tag``, ``out_valid``
       (29 pins)
     - Metal3
     - one column centred on the edge, 1.68 um pitch, south to north in
       name order (``out_i[0]`` southmost, ``out_valid`` northmost)
   * - south
     - APB, scan, ``scan_en``, ``test_mode``, ``rst_n``, ``pclk``,
       ``clk_dsp`` (104 pins)
     - Metal2 and Metal4, alternating
     - one row ending 20 um west of the south SRAM row, at most 3.84 um
       pitch on the 0.48 um site grid
   * - north
     - none
     - --
     - --

The south row runs west to east in this order: ``apb_pwdata[0:31]``,
``apb_paddr[0:11]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_pready``, ``apb_pslverr``, ``apb_prdata[0:31]``, ``scan_in[0:8]``,
``scan_out[0:8]``, ``scan_en``, ``test_mode``, ``rst_n``, ``pclk``,
``clk_dsp``. The clock pins are therefore nearest the centre of the block.
The first pin of the row is on Metal2. Pin coordinates are in the abstract
LEF that ``make handoff`` writes.

Each input port's net has one antenna diode (``sg13g2_antennanp``, cells
``port_diode_*``) beside its pin, 89 in all. The abstract LEF carries no
antenna values, so the chip's own antenna check cannot see the block's gates
behind a pin; the diode gives the chip's wire to that pin a diffusion inside
the block. Output ports are driven by cells of the block and need none.

Signals inside the block use Metal1 to Metal5. TopMetal1 carries the block's
power grid. TopMetal2 belongs to the chip and is free over the whole block.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDDARRAY!``
joins ``VDD`` inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - cell rails, 0.44 um wide
   * - Metal5
     - horizontal
     - core stripes 2.2 um wide at a 37.8 um pitch, each midway between two
       rails; over each SRAM, stripes 2.2 um wide at an 11.34 um pitch across
       its Metal4 supply pins
   * - TopMetal1
     - vertical
     - ``VDD`` and ``VSS`` stripes 4.0 um wide, 4.0 um apart, at a 75.6 um
       pitch; these stripes are the block's supply pins
   * - TopMetal2
     - --
     - not used by the block

The chip connects its TopMetal2 grid to the block's TopMetal1 stripes by vias
over the block. Every TopMetal1 stripe is a pin. The block's drop figure
assumes that at least three horizontal TopMetal2 straps cross every stripe,
at 1/6, 1/2 and 5/6 of the die height (y = 153.72, 461.16 and 768.60 um),
with vias at each crossing: 72 feed points a rail.

IR drop
=======

The block's limit is a static drop of 3% of the supply per rail (the
specification's). Sign-off run 12 judges it at the workload's power,
45.9 mW at the typical corner, with each rail fed at the 72 points above
(``signoff/ctr_power.toml``): the worst drop is 0.068% (0.82 mV). Fed over
every pin shape, as in run 09, it was 0.05% at 44.0 mW. The chip's drop up
to those points adds to the block's drop, so the chip's share is its own
limit for the whole path less the block's figure.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - clock
     - ``func``
     - ``shift``
     - clocks
   * - ``clk_dsp``
     - 7.04 ns (142 MHz)
     - 20 ns (50 MHz)
     - everything but the register bank; chains 0 to 7
   * - ``pclk``
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)
     - the register bank ``u_apb``; chain 8

The two clocks are asynchronous in ``func``. The chip need not align them or
keep any phase between them. Every crossing inside the block goes through a
two-stage synchronizer or a holding register qualified by one. The block's
constraints bound each crossing by ``set_max_delay`` 7.04 ns with
``set_false_path -hold``, in every mode. They use no clock groups. The
chip's constraints must keep these bounds. A ``set_clock_groups`` between the
two clocks would remove them, so the chip must not declare one that reaches
the block's paths.

Each clock has its own tree inside the block, built from the pin. The block's
registers of one clock are balanced to a target skew of 0.15 ns. Measured by
``make measure`` on the routed layout (mode ``func``, flow extraction):

=========  ======  ==================  ==================
clock      corner  insertion mean, ns  skew, ns
=========  ======  ==================  ==================
clk_dsp    slow    1.341               0.139
clk_dsp    fast    0.591               0.054
pclk       slow    0.843               0.032
pclk       fast    0.364               0.013
=========  ======  ==================  ==================

The six SRAM clock pins arrive between 0.045 ns before and 0.011 ns after
the mean of the ``clk_dsp`` flip-flops at the slow corner. The Liberty views carry the
insertion delay in their arcs.

Constraints by mode
===================

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - file
     - mode
     - content
   * - ``constraints/ctr_func.sdc``
     - ``func``
     - clocks at 7.04 and 20 ns; ``scan_en`` and ``test_mode`` held at 0
   * - ``constraints/ctr_shift.sdc``
     - ``shift``
     - both clocks at 20 ns; ``scan_en`` and ``test_mode`` held at 1
   * - ``constraints/ctr_flow.sdc``
     - layout
     - both clocks at their ``func`` periods, ``scan_en`` and ``test_mode``
       left free, so that placement and repair see every path of both modes

All three read the same clock, port, budget and crossing constraints. The
clocks carry 0.2 ns setup and 0.05 ns hold uncertainty and 5% on-chip
variation on cells and nets.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's own
registers of that clock, after the tree. The chip must therefore time its
side of each interface against the block's insertion delay from the Liberty
view.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 14 34

   * - ports
     - clock
     - input delay
     - output delay
     - what the chip gives
   * - ``in_i``, ``in_q``, ``in_tag``, ``in_valid``
     - ``clk_dsp``
     - 0 to 2.8 ns
     - --
     - new data at the pin no earlier than the edge and no later than
       2.8 ns after it
   * - ``out_i``, ``out_q``, ``out_tag``, ``out_valid``, ``out_sym``
     - ``clk_dsp``
     - --
     - 0 to 3.2 ns
     - up to 3.2 ns from the pin to the equalizers' registers, their setup
       included; the outputs change no earlier than the edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 0 to 9.0 ns
     - --
     - new data at the pin no earlier than the edge and no later than
       9.0 ns after it
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - --
     - 0 to 9.0 ns
     - up to 9.0 ns from the pin to the master's registers, setup
       included; the outputs change no earlier than the edge
   * - ``scan_in[0:7]``, ``scan_out[0:7]``
     - ``clk_dsp``
     - 0 to 40% of the period
     - 0 to 45% of the period
     - 2.816 and 3.168 ns in ``func``; 8.0 and 9.0 ns in ``shift``
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 0 to 40% of the period
     - 0 to 45% of the period
     - 8.0 and 9.0 ns in both modes

The channelizer, equalizer and APB budgets hold in ``shift`` as in ``func``,
against the 20 ns clocks. ``rst_n`` is bounded by ``set_max_delay`` 7.04 ns
from the pin to every register, with no hold check. ``scan_en`` and
``test_mode`` carry no delay. They are held constant in each mode.

Drivers and loads
-----------------

The block is timed with an ``sg13g2_buf_2`` driving every input and a 20 fF
load on every output (the specification's limits). The chip must drive each
input at least as strongly as ``sg13g2_buf_2``. It must load each output with
no more than 20 fF, wire and receiver together. A stronger load needs the
output timing re-checked with the Liberty view at the chip.

Reset
=====

``rst_n`` is active low and is asserted asynchronously. The chip can release
it at any time in ``func``. Each clock domain releases it through its own
two-stage synchronizer, so the release needs no timing relation to either
clock. Each domain's first active edge is the third rising edge of its clock
after ``rst_n`` rises, so a domain leaves reset only while its clock runs. What
each domain does while the other is still in reset is in Callirrhoe-CTR ports
and registers, section Resets.

The SRAM contents are not reset. The block clears the words it uses before it
reads them.

Test
====

The block is full scan with muxed-D flip-flops in nine chains, stitched by
placement after the floorplan. Chains 0 to 7 hold the ``clk_dsp`` flip-flops
and chain 8 the ``pclk`` flip-flops. No chain crosses a clock domain, and no
chain ends on the first stage of a synchronizer. In the routed layout chains
0 to 6 hold 472 flip-flops each, chain 7 holds 466 and chain 8 holds 693.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - use
   * - ``scan_en``
     - 1 shifts every chain. It also drives the test enable of every clock
       gate, so every gated clock runs during shift.
   * - ``test_mode``
     - 1 bypasses both reset synchronizers, so ``rst_n`` reaches the
       flip-flops directly. Set to 1 in ``shift``.
   * - ``rst_n``
     - held at 1 while the chains shift
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - chain c from ``scan_in[c]`` to ``scan_out[c]``; the RTL ties
       ``scan_out`` to 0 and the stitched netlist drives it
   * - ``clk_dsp``, ``pclk``
     - 20 ns (50 MHz) in ``shift``

In ``func``, ``scan_en`` and ``test_mode`` must be 0.

SRAM BIST
---------

Each SRAM sits behind the wrapper ``ctr_sram`` (instance
``g_sram[c].u_sram.u_macro``). Its built-in self-test port is tied off inside
the block and does not reach the boundary.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - SRAM pin
     - tie
     - note
   * - ``A_BIST_EN``
     - 0
     - functional port selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
     -
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     -
   * - ``A_DLY``
     - 1
     - required by the macro
   * - ``A_BM``
     - all ones
     - every bit written

The chip therefore has no BIST access to these SRAMs through the block's pins.
The scan chains cover the registers around each SRAM, not its array.

Latencies
=========

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - figure
     - definition
     - value
   * - output latency
     - edge 0 (the ``clk_dsp`` edge that registers a sample) to the edge at
       which the equalizers register its interpolant
     - 7 cycles, 49.28 ns, fixed
   * - loop latency
     - edge 0 of a sample to edge 0 of the first same-channel sample that
       uses its NCO update
     - 2 x ``NUM_CH`` cycles, 12 at 6
   * - limits
     - the specification's
     - 10 and 12 cycles

These are the specification's values. The equalizers' slot schedule can take
the interpolant of the sample registered at edge *e* at edge *e* + 7, with
the sample's tag. Both latencies are measured by the testbench's workload run
on the signed-off netlist. That run has not been made.
