=====================================
Callirrhoe-CTR integration notes
=====================================

Block ``ctr`` is one flat IHP SG13G2 macro with top module ``ctr_top``. It
sits between the channelizer on its west edge and the six equalizers on its
east edge. It is planned at about 31,000 standard cells, an estimate that
synthesis replaces, and holds six ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs,
one per channel.
It runs on ``clk_dsp`` and on ``pclk`` at 50 MHz. Release 1.3 has two speed
grades on one layout: ``clk_dsp`` at 142 MHz (7.04 ns) and at 160 MHz
(6.25 ns). Release 1.4 adds the derivative ``ctr_compact``, the same
block in a smaller outline (section Compact derivative ctr_compact).
Release 1.5 adds the memory derivative ``ctr_pair``, the same function on
three ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (section Memory derivative
ctr_pair). This
document gives what the chip needs to place, connect, constrain and test
it. The ports and registers are in Callirrhoe-CTR ports and registers.

Hand-off views
==============

``make handoff`` writes the hand-off views of the layout that the tree
builds to ``build/ctr/handoff/``, on the parasitics of a sign-off run of that
layout (``SIGNOFF_OUT``). ``make signoff`` writes them in its own build
(``build/ctr/signoff-build/handoff/``), on the parasitics of its own sign-off
run. Release 1.3, as release 1.2, has one full-layer layout, and no ECO
layout follows it.

The views of release 1.3 are those of runs 29 and 32. Run 32 is ``make
signoff THREADS=8 SIGNOFF_RUN=r32`` in a clean clone at b73b500, the
release commit; it gave SIGNOFF PASS at both grades (30 checks passed
each), every project script passing, and wrote the same views and
register-file reports as run 29, save the dates in the SPEF and GDS headers
and the paths in the reports' headers. The figures below name run 29, which
is the same at 8ebdcbf. Run 29
rebuilt the layout from the commit into ``build/ctr/signoff-build`` and
wrote the views to ``build/ctr/signoff-build/handoff/``, on the parasitics
of its own 142 MHz sign-off run (``build/signoff/r29``). Its final DEF,
final netlist and flow SPEF are those of run 27 byte for byte. Its GDS
differs from run 27's in the dates of the library and structure records
alone. The views serve both grades. Only the constraint files differ
between the grades, two for each.

Run 29's two sign-off runs, ``signoff/ctr.toml`` into ``build/signoff/r29``
and ``signoff/ctr_g160.toml`` into ``build/signoff/r29_g160``, each gave
SIGNOFF FAIL: 29 checks passed, the check ``record`` failed, and ``lock``,
``frozen``, ``rebuilt`` and ``levels`` were not applicable. ``record``
compares a run's figures with the committed ``runs/signoff.csv``, and
8ebdcbf's copy holds release 1.2's rows (runs 23 and 23g). There
``power_mw``, ``wire_length_um`` and ``excepted_endpoints`` differ beyond
their tolerances. Runs 28 and 28g recorded release 1.3's rows in a later
commit (1a22f82). Every other figure of run 29's two ``report.json`` files
equals that of run 28 or 28g, the time of the RTL simulation aside. Every
project script of run 29 passed, and ``make signoff`` ended with exit
status 2 on the two verdicts alone.

The views of release 1.2 were those of run 22, written by ``make handoff
SIGNOFF_OUT=build/signoff/r23-142`` on the parasitics of sign-off run 23.

The hand-off views of release 1.1 were those of its ECO layout, built from
08e76ce. There, ``make eco_handoff SIGNOFF_OUT=build/signoff/r19`` built them
from the routed ECO layout into ``build/ctr_eco/handoff/``, on the parasitics
of the ECO's sign-off run 19.

The views take each corner's parasitics from a sign-off run of the same
layout, because the flow's own extraction has one rule set. Sign-off's
corners take its capacitance times 1.12 (slow) and 0.88 (fast). The flow
scales it by 1.12 at the slow corner as sign-off does, but reads it
unscaled at the fast corner (``flow/extraction.tcl``).
Each view is read back by the check named in the table. A check fails on a
missing pin, a wrong direction or use, a missing clock pin, or any warning in
its log.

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
     - abstract: outline, signal pins on Metal2, Metal3 and Metal4 with
       their antenna areas, ``VDD`` and ``VSS`` as pins on their TopMetal1
       stripes, obstructions on Metal1 to TopMetal1, none on TopMetal2
     - read by ``openroad`` with the technology LEF; outline, and each
       port's direction, use and pin layers, equal to the final DEF's
   * - ``ctr_top_slow.lib``, ``ctr_top_fast.lib``, ``ctr_top_typ.lib``
     - timing view at slow (1.08 V, 125 C), fast (1.32 V, -40 C; SRAM
       -55 C) and typical (1.20 V, 25 C), in ``func``, with propagated
       clocks, each on its corner's SPEF; one corner in each session, so the
       fast view carries the fast clock-to-output
     - read by ``sta``; every port of ``ctr_top.v`` has a pin of the same
       direction; ``clk_dsp`` and ``pclk`` are the only clock pins
   * - ``ctr_top.v``
     - final netlist with the stitched scan chains, the spare cells and the
       fill cells, without supply connections
     - the netlist that the views above are checked against
   * - ``ctr_top_slow.spef``, ``ctr_top_fast.spef``, ``ctr_top_typ.spef``
     - the sign-off run's extraction of the routed block at each corner:
       maximum RC (1.12 of the capacitance) at slow, minimum (0.88) at fast,
       nominal at typical
     - names ``ctr_top``, annotates every driver of ``ctr_top.v`` in full
       but the open outputs of unused spare cells, and reads in ``sta``
       without a warning
   * - ``ctr_top_func.sdc``, ``ctr_top_shift.sdc``
     - 142 MHz grade: ``constraints/ctr_func.sdc`` and
       ``constraints/ctr_shift.sdc`` flattened on the routed block; each port
       budget names the register clock pin nearest the clock's mean arrival
     - read by ``sta`` on ``ctr_top.v``; two clocks at the mode's periods;
       no unclocked register, unconstrained endpoint or loop
   * - ``ctr_top_func_g160.sdc``, ``ctr_top_shift_g160.sdc``
     - 160 MHz grade: ``constraints/ctr_func_g160.sdc`` and
       ``constraints/ctr_shift_g160.sdc``, flattened in the same way
     - as for the 142 MHz grade

The four constraint files differ in the ``clk_dsp`` period of ``func``
(7.04 and 6.25 ns), in the crossing bound (7.04 and 6.25 ns, section Timing
exceptions) and in the scan port budgets of ``func`` (section Port budgets).
The read-back check of run 29's views gives ``clk_dsp`` at 7.04 ns in
``ctr_top_func.sdc``, 6.25 ns in ``ctr_top_func_g160.sdc`` and 20 ns in both
``shift`` files, with ``pclk`` at 20 ns in all four.

The timing views leave out the exceptions with ``-to`` of
``constraints/ctr_crossings.sdc``. These bound paths inside the block and have
no arc in a view. The timing views hold the ``func`` mode only.
``flow/handoff_timing.tcl`` writes them under ``constraints/ctr_func.sdc``.
Their arcs do not depend on the ``clk_dsp`` period, so one set serves both
grades. On run 27's layout with the parasitics of sign-off run 28, the slow
and fast views written by ``flow/handoff_timing.tcl`` and by a copy of it
that reads ``constraints/ctr_func_g160.sdc`` (run outside the repository)
were the same byte for byte. The same held on run 22's layout with run 23's
parasitics in release 1.2.

The timing views assume no driving cell at ``clk_dsp`` and ``pclk``. Each arc
from a clock port is a table over the transition at that port, from 0 ns up.
The chip's delay up to the clock port belongs to the chip's own clock timing.
The transition that the chip's clock driver gives at the port selects the
table row. The block's own timing puts an ``sg13g2_buf_2`` on the clock ports
as on every other input (section Drivers and loads). That driver is not in the
views. The figures of this paragraph are release 1.1's and were not taken
again on the views of release 1.2 or 1.3. On the ECO's layout with the
parasitics of run 19, with the flow at 7295eb9, the views were written twice
at each of slow, fast and typical: with the ``sg13g2_buf_2`` on the clock
ports and without it. Each pair was the same byte for byte, and the same as the views
of release 1.1's ``make eco_handoff SIGNOFF_OUT=build/signoff/r19``. The arc
from ``clk_dsp`` to ``out_i[0]``, at 0 ns clock transition and 0.0234 pF, was
1890.0 ps at slow and 811.8 ps at fast in both. In the block's own timing the
same driver delayed the clock at a ``clk_dsp`` register by 105 ps early and
116 ps late at slow, and by 37 ps and 41 ps at fast. At a ``pclk`` register
the delays were 54 ps and 59 ps at slow, and 19 ps and 21 ps at fast. Tools,
section Hand-off views, gives the registers and more arcs.

In run 29, on the parasitics of its 142 MHz sign-off run, every view was
written and all eleven read-back checks passed: the LEF, three SPEF, three
Liberty and four SDC checks. The LEF check found 163 pins for the 163 ports
with ``VDD`` and ``VSS``, and the Liberty checks 161 signal ports. Each SPEF
holds 44,222 nets. In each SPEF, 588 drivers of ``ctr_top.v`` have no
parasitics. They are the open outputs of the 588 spare cells that are not
ties, all free in release 1.3, and they drive no wire. Release 1.2's views
(run 22, parasitics of run 23) passed the same eleven checks, with 163 pins,
161 signal ports and 588 open spare outputs.
f9d1e82 allows exactly those drivers, as the register-file report does. The
check still fails when any other driver has none. In release 1.1 the ECO's
views had 531 such drivers, the free spares that the ECO left. The SPEF rows
above count every driver but the open spare outputs.

Layout figures below are those of release 1.3, the layout of run 27, which
``make finish THREADS=8`` built at fafebe2. No commit from fafebe2 to
b73b500, the release commit, changes ``rtl/``, ``flow/``,
``constraints/``, the synthesis script or ``tools/tools.mk``. Two sign-off runs judged it. Run 28 is ``signoff run
signoff/ctr.toml -j 4 --record`` at 142 MHz, with its output in
``build/signoff/r28-ctr``. Run 28g is ``signoff run signoff/ctr_g160.toml
-j 4 --record`` at 160 MHz, with its output in
``build/signoff/r28-ctr_g160``. Both ran at fafebe2. Each report lists 42
input files: run 27's final DEF, GDS and synthesis netlist, and 39 files of
the repository. 38 of these are those of fafebe2. The listed
``design.json`` is that of fef2e1c and later, whereas the bench runs of both
reports are fafebe2's list (``reset_traffic`` and ``restart``, not
``reset_restart`` and ``acquisition``). Both runs gave SIGNOFF PASS, with
30 checks passed and ``frozen``, ``rebuilt``, ``levels`` and ``record`` not
applicable.
``record`` wrote their figures to ``runs/signoff.csv`` (rows ``ctr`` and
``ctr_g160``). Figures of runs 28 and 28g are read from their
``report.json``.

Release 1.2's layout was run 22, built by ``make finish THREADS=8`` at
083a6b0. Sign-off runs 23 (``signoff/ctr.toml``, 142 MHz, output in
``build/signoff/r23-142``) and 23g (``signoff/ctr_g160.toml``, 160 MHz,
``build/signoff/r23-160``) judged it, both with SIGNOFF PASS and 30 checks
passed.

=====================================  ===========  ===========  ===========  ===========
figure                                 run 28,      run 28g,     run 23,      run 23g,
                                       142 MHz      160 MHz      142 MHz      160 MHz
=====================================  ===========  ===========  ===========  ===========
setup WNS, ``func``, slow corner       +0.863 ns    +0.073 ns    +0.856 ns    +0.066 ns
hold WNS, ``func``, fast corner        +0.118 ns    +0.118 ns    +0.119 ns    +0.119 ns
=====================================  ===========  ===========  ===========  ===========

Runs 28 and 28g are release 1.3; runs 23 and 23g are release 1.2.

The context register file ``u_ctx`` is timed port by port by ``make
regfile`` (mode ``func`` at 142 MHz) and ``make regfile_g160`` (160 MHz).
Run 29 ran both on its final netlist, with the parasitics of its own
sign-off run of each grade, setup at the slow corner and hold at the fast
corner (``reports/regfile_*.rpt``). Hold is the same at both grades. In
each session the block's worst slack equals the sign-off's ``report.json``
(difference 0.0000 ns).

==========  ==================  ==================  ==================
port        setup, 142 MHz, ns  setup, 160 MHz, ns  hold, fast, ns
==========  ==================  ==================  ==================
RA          0.863               0.073               0.189
RB          0.944               0.154               0.224
RC          3.068               2.278               0.208
RD          0.902               0.112               0.173
WA          5.257               4.467               0.155
WB          2.491               1.701               0.228
WC          2.006               1.216               0.171
WA gate     3.333               2.543               0.641
WB gate     3.112               2.322               0.380
WC gate     2.011               1.221               0.755
==========  ==================  ==================  ==================

Read port RA holds the block's worst setup slack at both grades. In release
1.2 (run 24) RA was also the worst port, at 0.909 ns and 0.119 ns.

Outline
=======

The die is a rectangle of 1844.64 x 922.32 um (1,701,348 um2), with its long
side west to east and its origin at the south-west corner. The core is
1810.08 x 899.64 um (1,628,420 um2). The outline is fixed at RTL freeze, and
release 1.3 keeps it. Run 27's floorplan report
(``reports/floorplan_outline.rpt`` of ``make finish``) gives this die and
core, and sign-off runs 28 and 28g measured the same die and core. The LEF
check of run 29's hand-off views reads the same die. Cells and SRAMs fill
55.99% of the core at the floorplan and 59.81% in the final layout (``make
measure`` on run 27), against 55.80% and 59.44% in release 1.2 (run 22).
Its derivation, the SRAM rows and the
keep-outs are in Callirrhoe-CTR carrier and timing recovery: plan, sections
Floorplan and RTL freeze and outline.

Pins
====

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge, its long
side perpendicular to the edge. The west pins are centred at x = 0.36 um, the
east pins at x = 1844.28 um and the south pins at y = 0.36 um. The bits of a bus are
consecutive from bit 0, at a 1.68 um pitch on the west and east edges and a
3.84 um pitch on the south edge. The north edge has no pin. The table gives
the centre of the first and the last bit. The pins hold for release 1.3.
They are read from the pins of run 27's final DEF, and the LEF check of run
29's hand-off views finds the same layers and directions in the abstract
LEF. Every pin has the place, layer, shape and direction that it had in
release 1.2 (run 22's final DEF).

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 8 21 16 24

   * - port
     - width
     - dir
     - edge
     - layer
     - clock
     - pin centres, um
   * - ``in_i``
     - 12
     - in
     - west
     - Metal3
     - ``clk_dsp``
     - y 438.48 to 456.96
   * - ``in_q``
     - 12
     - in
     - west
     - Metal3
     - ``clk_dsp``
     - y 458.64 to 477.12
   * - ``in_tag``
     - 3
     - in
     - west
     - Metal3
     - ``clk_dsp``
     - y 478.80 to 482.16
   * - ``in_valid``
     - 1
     - in
     - west
     - Metal3
     - ``clk_dsp``
     - y 483.84
   * - ``out_i``
     - 12
     - out
     - east
     - Metal3
     - ``clk_dsp``
     - y 437.64 to 456.12
   * - ``out_q``
     - 12
     - out
     - east
     - Metal3
     - ``clk_dsp``
     - y 457.80 to 476.28
   * - ``out_sym``
     - 1
     - out
     - east
     - Metal3
     - ``clk_dsp``
     - y 477.96
   * - ``out_tag``
     - 3
     - out
     - east
     - Metal3
     - ``clk_dsp``
     - y 479.64 to 483.00
   * - ``out_valid``
     - 1
     - out
     - east
     - Metal3
     - ``clk_dsp``
     - y 484.68
   * - ``apb_pwdata``
     - 32
     - in
     - south
     - Metal2 even bits, Metal4 odd bits
     - ``pclk``
     - x 121.44 to 240.48
   * - ``apb_paddr``
     - 12
     - in
     - south
     - Metal2 even bits, Metal4 odd bits
     - ``pclk``
     - x 244.32 to 286.56
   * - ``apb_psel``
     - 1
     - in
     - south
     - Metal2
     - ``pclk``
     - x 290.40
   * - ``apb_penable``
     - 1
     - in
     - south
     - Metal4
     - ``pclk``
     - x 294.24
   * - ``apb_pwrite``
     - 1
     - in
     - south
     - Metal2
     - ``pclk``
     - x 298.08
   * - ``apb_pready``
     - 1
     - out
     - south
     - Metal4
     - ``pclk``
     - x 301.92
   * - ``apb_pslverr``
     - 1
     - out
     - south
     - Metal2
     - ``pclk``
     - x 305.76
   * - ``apb_prdata``
     - 32
     - out
     - south
     - Metal4 even bits, Metal2 odd bits
     - ``pclk``
     - x 309.60 to 428.64
   * - ``scan_in``
     - 9
     - in
     - south
     - Metal4 even bits, Metal2 odd bits
     - ``clk_dsp`` (bits 0 to 7), ``pclk`` (bit 8)
     - x 432.48 to 463.20
   * - ``scan_out``
     - 9
     - out
     - south
     - Metal2 even bits, Metal4 odd bits
     - ``clk_dsp`` (bits 0 to 7), ``pclk`` (bit 8)
     - x 467.04 to 497.76
   * - ``scan_en``
     - 1
     - in
     - south
     - Metal4
     - none, constant in each mode
     - x 501.60
   * - ``test_mode``
     - 1
     - in
     - south
     - Metal2
     - none, constant in each mode
     - x 505.44
   * - ``rst_n``
     - 1
     - in
     - south
     - Metal4
     - asynchronous
     - x 509.28
   * - ``pclk``
     - 1
     - in
     - south
     - Metal2
     - clock pin
     - x 513.12
   * - ``clk_dsp``
     - 1
     - in
     - south
     - Metal4
     - clock pin
     - x 516.96

The pin plan behind these positions is in Callirrhoe-CTR carrier and timing
recovery: plan, section Floorplan.

Each input port's net has one antenna diode (``sg13g2_antennanp``, cells
``port_diode_1`` to ``port_diode_89``) beside its pin, inserted by
``flow/port_diodes.tcl`` before global routing. The diode gives the chip's
wire to that pin a diffusion inside the block. Output ports are driven by
cells of the block and need none. Run 27's final DEF holds the 89 diodes.
The abstract LEF of run 29's hand-off views gives the antenna areas at each
signal pin below, the same as release 1.2's.

====================  =====  ====================  ============================
pins                  count  diffusion area, um2   gate area
====================  =====  ====================  ============================
inputs read by gates  84     2.0154                of the gates behind the pin
unread inputs         5      2.0154                none
outputs               72     0.7086                none
====================  =====  ====================  ============================

The five unread inputs are ``apb_paddr[1:0]`` and ``apb_pwdata[31:29]``
(Callirrhoe-CTR carrier and timing recovery: plan, section Registers).

Layers and fill left to the chip
--------------------------------

Signals inside the block are routed on Metal2 to Metal5, and Metal1 holds the
cells' pins and the supply rails. The block's power grid uses TopMetal1 across
the core and Metal5 over the six SRAMs only. TopMetal2 belongs to the chip and
is free over the whole block. The abstract LEF has obstructions on Metal1 to
TopMetal1 and none on TopMetal2.

The block's GDS holds no metal fill. Its rows hold the kit's filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``, 62,909 cells in run 27), and
nothing else fills it. The sign-off command does not judge metal density, so
sign-off runs 28 and 28g did not check it, nor did the runs of releases 1.0
to 1.2. The chip's fill step must run on the merged layout, so that its fill
keeps its spacing to the block's shapes, and the chip's density check must
cover the block's area.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDDARRAY!``
joins ``VDD`` inside the block. Each supply pin is a set of vertical
TopMetal1 stripes, 4.0 um wide, across the core. Each ``VSS`` stripe lies
4.0 um west of a ``VDD`` stripe. Each Metal1 rail joins the TopMetal1 stripes
of its net by via stacks. Metal5 carries supply stripes only over the six
SRAMs, where they join the memories' supply pins to TopMetal1. Over the
standard cells Metal5 carries no stripe and is left to signals. The grid
inside the block is described in Callirrhoe-CTR carrier and timing recovery:
plan, section Floorplan, Power grid.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 10 32 26

   * - pin
     - use
     - layer
     - stripes
     - stripe centres, x in um
     - stripe ends, y in um
   * - ``VDD``
     - power
     - TopMetal1
     - 24
     - 45.28 to 1784.08, every 75.6
     - 11.12 to 911.20
   * - ``VSS``
     - ground
     - TopMetal1
     - 24
     - 37.28 to 1776.08, every 75.6
     - 11.12 to 911.20 (the seven westmost 10.71 to 911.61)

The supply pins and stripes hold for release 1.3. They are read from the
supply pins of run 27's final DEF, the same 24 stripes a net at the same
places as in release 1.2 (run 22). The LEF check of run 29's hand-off views
finds 24 TopMetal1 shapes on each of ``VDD`` and ``VSS``, as in the DEF.

The chip connects its TopMetal2 grid to the block's TopMetal1 stripes by vias
over the block. The block's drop figure assumes that at least three horizontal
TopMetal2 straps cross every stripe, with vias at each crossing. Each crossing
is a feed point at the stripe's centre line, 72 a rail
(``signoff/ctr_power.toml``, generated by ``scripts/power_sources.py`` from
the final DEF). Both grades' sign-off configurations read this file.
``scripts/power_sources.py`` on run 27's final DEF writes the same 144
points as the committed file (its header line, which names the DEF read,
aside).

===========  ===========  ==========  ==========
strap        y, um        VDD points  VSS points
===========  ===========  ==========  ==========
1/6 height   153.72       24          24
1/2 height   461.16       24          24
5/6 height   768.60       24          24
===========  ===========  ==========  ==========

Power by group and unit
-----------------------

Each sign-off run reports the block's power at the typical corner
(1.20 V, 25 C), mode ``func``, on the activity of its own workload: the
bench's ``workload`` with ``clk_dsp`` at 7.04 ns at 142 MHz, and
``g160_workload`` with ``clk_dsp`` at 6.24 ns, the 160 MHz grade's bench
period, at 160 MHz. ``pclk`` runs at 20 ns in both. The activity comes from
a simulation without cell delays, so glitch power is left out. The groups
are those of each run's ``report.json``. Internal, switching and leakage
power add to the total, and so do clock, sequential, combinational and
macro power. The clock group holds the clock tree buffers and the clock
gates.

==============  ===========  ===========  ===========  ===========
group, mW       run 28,      run 28g,     run 23,      run 23g,
                142 MHz      160 MHz      142 MHz      160 MHz
==============  ===========  ===========  ===========  ===========
internal        22.91        25.77        29.46        32.89
switching       15.06        16.94        16.28        18.27
leakage         0.009        0.009        0.009        0.009
clock           5.69         6.40         7.14         7.96
sequential      15.89        17.88        21.96        24.50
combinational   16.40        18.44        16.65        18.72
macro (SRAMs)   0.001        0.001        0.001        0.001
total           37.98        42.72        45.75        51.18
==============  ===========  ===========  ===========  ===========

Release 1.3 (runs 28 and 28g) takes 17.0% less than release 1.2 (runs 23
and 23g) at 142 MHz and 16.5% less at 160 MHz. The largest units are below,
each with the repair and hold cells that ``make power_breakdown`` attributes
to it by their connections (``runs/r28-power.rst``). The ``clk_dsp`` tree
row holds the tree's buffers that no clock gate follows.

=============================  ===========  ===========  ===========  ===========
unit, mW                       run 28,      run 28g,     run 23,      run 23g,
                               142 MHz      160 MHz      142 MHz      160 MHz
=============================  ===========  ===========  ===========  ===========
``u_farrow``                   6.10         6.78         6.16         6.84
``clk_dsp`` tree, no gate      4.24         4.78         5.14         5.80
``u_acq``                      4.06         4.61         5.58         6.31
``u_ted``                      3.29         3.71         3.21         3.62
``u_derot``                    3.12         3.52         3.17         3.57
``u_cloop``                    1.60         1.80         1.59         1.79
``u_cnco``                     1.49         1.66         1.51         1.69
``u_tloop``                    1.32         1.54         1.36         1.59
=============================  ===========  ===========  ===========  ===========

``u_apb``'s 1,391 flip-flops take 0.28 mW in run 28 and 0.29 mW in run 28g,
against 4.87 and 5.24 mW in runs 23 and 23g. The causes and the fixes are
in Callirrhoe-CTR carrier and timing recovery: plan, section Power.

Clock gates
-----------

Release 1.3 adds 17 clock gates to the 24 of release 1.2, each an
``sg13g2_slgcp_1`` behind ``ctr_clock_gate`` on registers that change far
less often than their clock. Their enables are the registers' load enables:
a register write (``u_apb.u_regs.u_write_gate``, ``pclk``), a transfer
command (``u_apb.u_config.u_take_gate``, ``pclk``), an APPLY transfer
(``u_apb.u_config.u_apply_gate``, ``clk_dsp``), a status snapshot
(``u_apb.u_status.u_snapshot_gate``, ``clk_dsp``) and its copy
(``u_apb.u_status.u_copy_gate``, ``pclk``), a read of channel c's SRAM word
(``u_acq.g_channel[c].u_capture_gate``) and a peak load or restart of
channel c (``u_acq.g_channel[c].u_peak_gate``). Each enable also holds its
gate open while its domain's reset is asserted, and ``scan_en`` drives each
gate's test enable. In run 27's final netlist 867 of the 931 ``pclk``
flip-flops and 711 of the 3,905 ``clk_dsp`` flip-flops, spare flip-flops
included, hang behind the new gates. The mean ``pclk`` insertion delay at
the slow corner therefore rose from 0.788 ns (run 23) to 1.153 ns (run 28)
(section Clocks).

IR drop
=======

The block's limit is a static drop of 3% of the supply per rail (the
specification's). Each sign-off run judges it at the power of its own
workload at the typical corner (1.20 V, 25 C), with each rail held ideal at
the 72 feed points above, on the grid without Metal5 stripes over the
standard cells. Runs 28 and 23 take ``workload`` with ``clk_dsp`` at
7.04 ns. Runs 28g and 23g take ``g160_workload``, the workload generated at
160 MHz, with ``clk_dsp`` at 6.24 ns, the 160 MHz grade's bench period.
Runs 28 and 28g judge release 1.3's layout (run 27), runs 23 and 23g
release 1.2's (run 22).

==========  ================  ================  ================  ================  =====
figure      run 28, 142 MHz   run 28g, 160 MHz  run 23, 142 MHz   run 23g, 160 MHz  limit
==========  ================  ================  ================  ================  =====
power       38.0 mW           42.7 mW           45.7 mW           51.2 mW           --
VDD drop    0.058% (0.70 mV)  0.065% (0.78 mV)  0.062% (0.74 mV)  0.070% (0.84 mV)  3%
VSS drop    0.062% (0.75 mV)  0.070% (0.84 mV)  0.052% (0.62 mV)  0.057% (0.68 mV)  3%
==========  ================  ================  ================  ================  =====

The power is ``power_mw`` of each run's ``report.json``, and its
``ir_drop_pct`` and ``ir_drop_mv`` are the worse rail's drop: VSS in runs 28
(0.062%, 0.746 mV) and 28g (0.070%, 0.840 mV), VDD in runs 23 and 23g. The
drop of each rail is from the run's ``ir`` check. At 17% less power the
worse rail's drop is that of release 1.2: 0.062% in runs 28 and 23, and
0.070% in runs 28g and 23g. In runs 28 and 28g the worst drop of each rail
lies at a ``clk_dsp`` tree buffer (``clkbuf_5_4__f_clk_dsp`` on ``VDD``,
``clkbuf_5_7__f_clk_dsp`` on ``VSS``), in runs 23 and 23g at logic cells.
The power leaves out glitch power, since the activity comes from a
simulation without cell delays.

Fed over every pin shape, the layout of run 08, whose grid still had Metal5
stripes over the standard cells, read 0.05% at 44.0 mW (run 09). The chip's
drop up to the feed points adds to the block's drop, so the chip's
share is its own limit for the whole path less the block's figure.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 17 17 16 38

   * - clock
     - ``func``, 142 MHz grade
     - ``func``, 160 MHz grade
     - ``shift``
     - clocks
   * - ``clk_dsp``
     - 7.04 ns (142 MHz)
     - 6.25 ns (160 MHz)
     - 20 ns (50 MHz)
     - every register outside ``u_apb``, the ``clk_dsp`` side of the
       crossings and the six SRAMs; chains 0 to 7
   * - ``pclk``
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)
     - the APB register bank and the ``pclk`` side of the crossings; chain 8

The grade sets the ``clk_dsp`` period of ``func``, and with it the crossing
bound and the scan port budgets of ``func``. The chip takes one grade for
the block and constrains it with that grade's files.

The two clocks are asynchronous in ``func``. The chip need not align them or
keep any phase between them. Every crossing inside the block goes through a
two-stage synchronizer or a holding register qualified by one. The block's
constraints bound each crossing by ``set_max_delay`` with ``set_false_path
-hold``, in every mode. The bound is the grade's ``clk_dsp`` period of
``func``: 7.04 ns in the 142 MHz grade and 6.25 ns in the 160 MHz grade,
``shift`` included. The sign-off command holds every ``set_max_delay`` to
its bar of 7.04 ns, the specification's, at both grades. The 160 MHz
grade's limits file cannot lower that bar, because the command refuses a
second value for a limit that the locked limits set. The 160 MHz grade's
bound of 6.25 ns lies within the bar. The constraints use no clock groups.
The chip's constraints must keep the bounds of the grade that it takes. A
``set_clock_groups`` between the two clocks would remove them, so the chip
must not declare one that reaches the block's paths.

Each clock has its own tree inside the block, built from its pin. The
insertion delay that the chip sees is the mean clock arrival at the block's
registers of that clock. Sign-off runs 28 and 28g measured it on run 27's
layout, on their own extraction at each corner (``clock_arrival_*`` of their
``report.json``). The two runs give the same figures, in ``func`` and
``shift``, since the tree does not change with the grade. Runs 23 and 23g
measured release 1.2's layout (run 22) in the same way, with the same
figures in each.

=========  ============  ====================  ======================  ====================
clock      runs          slow (1.08 V, 125 C)  typical (1.20 V, 25 C)  fast (1.32 V, -40 C)
=========  ============  ====================  ======================  ====================
clk_dsp    28 and 28g    1.458 ns              0.936 ns                0.636 ns
pclk       28 and 28g    1.153 ns              0.731 ns                0.494 ns
clk_dsp    23 and 23g    1.437 ns              0.916 ns                0.618 ns
pclk       23 and 23g    0.788 ns              0.499 ns                0.340 ns
=========  ============  ====================  ======================  ====================

Release 1.3's layout was placed and its trees were built anew. Both trees
reach the sinks of release 1.2: 4,842 clock pins in the ``clocks`` check of
runs 28 and 23. In release 1.3, 867 of the 931 ``pclk`` flip-flops sit
behind one of the new clock gates (section Power, Clock gates), so the mean
``pclk`` arrival rose by 0.365 ns at the slow corner, from 0.788 to
1.153 ns. The mean ``clk_dsp`` arrival rose by 0.022 ns. The chip must take
release 1.3's insertion delays, not release 1.2's. The Liberty views carry
the insertion delay in their arcs.

The skew below is in ``func``. Sign-off runs 28 and 28g measured, at each
corner, the largest offset of a port register's clock from the mean arrival
of its clock, with the same figures. ``make measure`` on run 27 measured the
spread over all flip-flops of each clock on the flow's own extraction, at
the slow and fast corners only. ``make measure_g160`` in run 29 reads the
160 MHz grade's constraints on the same layout and gives the same figures.

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 26 18

   * - clock
     - corner
     - port registers, largest offset (runs 28 and 28g)
     - flip-flops, earliest to latest (flow)
     - flip-flop skew (flow)
   * - ``clk_dsp``
     - slow
     - 0.038 ns
     - 1.363 to 1.488 ns
     - 0.125 ns
   * - ``clk_dsp``
     - typical
     - 0.031 ns
     - --
     - --
   * - ``clk_dsp``
     - fast
     - 0.033 ns
     - 0.622 to 0.681 ns
     - 0.059 ns
   * - ``pclk``
     - slow
     - 0.021 ns
     - 1.149 to 1.188 ns
     - 0.039 ns
   * - ``pclk``
     - typical
     - 0.026 ns
     - --
     - --
   * - ``pclk``
     - fast
     - 0.026 ns
     - 0.488 to 0.515 ns
     - 0.027 ns

The flow counts 3,905 ``clk_dsp`` flip-flops and 931 ``pclk`` flip-flops,
spare flip-flops included, as in release 1.2. In run 27 the six SRAM clock
pins arrive between 0.103 ns and 0.008 ns before the mean of the ``clk_dsp``
flip-flops at the slow corner, and between 0.028 ns and 0.008 ns before it
at the fast corner (flow's extraction). On release 1.2's layout (run 22,
runs 23 and 23g) the largest port register offsets were 0.050, 0.032 and
0.024 ns on ``clk_dsp`` and 0.017, 0.014 and 0.011 ns on ``pclk`` at the
slow, typical and fast corners. Its flip-flop skew on the flow's extraction
was 0.142 ns (slow) and 0.055 ns (fast) on ``clk_dsp``, and 0.036 ns and
0.016 ns on ``pclk``. The flow's extraction differs between the two: from
release 1.3 on it takes each via's resistance from the technology LEF
(``flow/extraction.tcl``), and run 22's did not. The tree's structure and
release 1.0's spread of the arrivals are in Callirrhoe-CTR carrier and
timing recovery: plan, section Clocking.

Constraints by mode
===================

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - file
     - mode
     - content
   * - ``constraints/ctr_func.sdc``
     - ``func``, 142 MHz grade
     - clocks at 7.04 and 20 ns; crossings bounded by 7.04 ns; ``scan_en``
       and ``test_mode`` held at 0
   * - ``constraints/ctr_shift.sdc``
     - ``shift``, 142 MHz grade
     - both clocks at 20 ns; crossings bounded by 7.04 ns; ``scan_en`` and
       ``test_mode`` held at 1
   * - ``constraints/ctr_func_g160.sdc``
     - ``func``, 160 MHz grade
     - clocks at 6.25 and 20 ns; crossings bounded by 6.25 ns; ``scan_en``
       and ``test_mode`` held at 0
   * - ``constraints/ctr_shift_g160.sdc``
     - ``shift``, 160 MHz grade
     - both clocks at 20 ns; crossings bounded by 6.25 ns; ``scan_en`` and
       ``test_mode`` held at 1
   * - ``constraints/ctr_flow.sdc``
     - layout
     - ``clk_dsp`` at 6.25 ns, the 160 MHz grade's period, and ``pclk`` at
       20 ns; crossings bounded by 6.25 ns; ``scan_en`` and ``test_mode``
       left free, so that placement and repair see every path of both
       modes; 0.1 ns more hold uncertainty at the SRAM clock pins

Each file sets the grade's ``clk_dsp`` period of ``func`` (``grade_period``)
and reads the same clock, port, budget and crossing constraints. The mode
files of the two grades differ in that period alone. The clocks carry 0.2 ns
setup and 0.05 ns hold uncertainty and 5% on-chip variation on cells and
nets. ``signoff/ctr.toml`` signs off the 142 MHz grade's two modes and
``signoff/ctr_g160.toml`` the 160 MHz grade's. The four hand-off SDC files
are built from the four mode files alone, so the layout's extra hold
uncertainty does not reach them.

Timing exceptions
-----------------

Every path exception is in ``constraints/ctr_crossings.sdc`` and holds in both
modes of both grades. Each row below stands for one ``set_max_delay`` with
``-ignore_clock_latency`` and one ``set_false_path -hold`` on the same paths,
each with its reason written beside it. The ``set_max_delay`` is the grade's
crossing bound: 7.04 ns at 142 MHz and 6.25 ns at 160 MHz (section Clocks). No exception lies inside one clock.
There is no multicycle path, no full false path and no clock group.

.. list-table::
   :header-rows: 1
   :widths: 24 18 29 29

   * - from
     - to
     - reason for the ``set_max_delay``
     - reason for the ``set_false_path -hold``
   * - clock ``pclk``
     - first stage of ``u_apb.u_config.u_request_sync`` and
       ``u_apb.u_status.u_request_sync``
     - each request toggle is bounded into its synchronizer, whose second
       stage resolves metastability
     - a request toggle has no hold relation to ``clk_dsp``, as the clocks
       are asynchronous
   * - ``u_apb.u_config.hold_*``
     - clock ``clk_dsp``
     - the holding register is stable while its synchronized request is
       taken, so only its skew is bounded
     - the holding register is stable while it is read
   * - clock ``clk_dsp``
     - first stage of ``u_apb.u_config.u_acknowledge_sync`` and
       ``u_apb.u_status.u_acknowledge_sync``
     - each acknowledge toggle is bounded into its synchronizer, whose second
       stage resolves metastability
     - an acknowledge toggle has no hold relation to ``pclk``, as the clocks
       are asynchronous
   * - ``u_apb.u_status.hold_*``
     - clock ``pclk``
     - the status holding register is stable while its synchronized
       acknowledge is taken, so only its skew is bounded
     - the status holding register is stable while it is read
   * - port ``rst_n``
     - every path from the pin
     - ``rst_n`` is asserted asynchronously and released through each
       domain's synchronizer, or straight in test mode
     - ``rst_n`` has no hold relation to either clock, as its release is
       synchronized or comes only in test mode

Each mode also holds two ports constant by ``set_case_analysis``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - file
     - ``scan_en``
     - ``test_mode``
     - reason
   * - ``constraints/ctr_func.sdc``, ``constraints/ctr_func_g160.sdc``
     - 0
     - 0
     - scan shift is off, and the resets pass through their synchronizers
   * - ``constraints/ctr_shift.sdc``, ``constraints/ctr_shift_g160.sdc``
     - 1
     - 1
     - every flip-flop takes its scan input, and the resets bypass their
       synchronizers

The memory test of release 1.7 adds no exception. Its start is a
configuration transfer, and its status and results pass
``u_apb.u_status.hold_*`` with the rest of the status, so the rows above
cover both of its crossings. Its paths inside ``clk_dsp`` are timed in one
cycle at the grade's clock: from the sequencer's output register to every
port register, and from each check to the status holding register. Its
``A_BIST_*`` inputs are timed at ``A_BIST_CLK``. The macro's Liberty gives
``A_BIST_EN`` no check, so its path ends at the pin untimed. That is no
exception: ``A_BIST_EN`` is static for the whole test, with two quiet edges
each side, and the assertion in each SRAM wrapper is its check. In
``shift`` the case analysis of ``test_mode`` at 1 holds ``A_BIST_EN`` at 0.
In release 1.7 the sign-off counts 14 exceptions over 17,020 excepted
endpoints in ``ctr`` and ``ctr_compact`` and 16,024 in ``ctr_pair`` (runs
64, ``runs/signoff.csv``), against 14,738 in release 1.6: the test's
registers in the crossings' fan-out.

Sign-off runs 28 and 28g each counted 14 exceptions over the two modes of
their grade on run 27's layout, the ten above and the four case analyses, as
runs 23 and 23g did on release 1.2's. Each found a reason beside every
exception and none that matches no path. The largest ``set_max_delay`` that
they record (``max_delays_ns``) is 7.04 ns in run 28 and 6.25 ns in run 28g.
The exceptions cover 14,738 timed endpoints (``excepted_endpoints``) in
each, against 14,676 in runs 23 and 23g.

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
     - 2.816 and 3.168 ns in ``func`` at 142 MHz; 2.5 and 2.8125 ns in
       ``func`` at 160 MHz; 8.0 and 9.0 ns in ``shift``
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 0 to 40% of the period
     - 0 to 45% of the period
     - 8.0 and 9.0 ns in both modes

The channelizer, equalizer and APB budgets hold in ``shift`` as in ``func``,
against the 20 ns clocks, and they are the same in ns at both grades. A scan
port's budget is a share of its chain's clock period in every mode, so the
budgets of ``scan_in[0:7]`` and ``scan_out[0:7]`` in ``func`` follow the
grade. The scan ports carry no data in ``func``. The hand-off SDC files of
run 29 give these figures, as release 1.2's (run 22) did: 2.816 and
3.168 ns in ``ctr_top_func.sdc``, 2.5 and 2.8125 ns in
``ctr_top_func_g160.sdc``, and 8.0 and 9.0 ns in both ``shift`` files. ``rst_n`` is bounded by ``set_max_delay`` at the grade's
crossing bound (7.04 or 6.25 ns) from the pin to every register, with no
hold check. ``scan_en`` and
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
chain ends on the first stage of a synchronizer. In the layout of release 1.3
(run 27) chains 0 to 6 hold 485 flip-flops each, chain 7 holds 482 and
chain 8 holds 917, as in release 1.2 (run 22). ``make scan_flush
TEST_STAGE=final`` in run 29, on its final netlist (run 27's, byte for
byte), finds these nine chains, 4,794 scan flip-flops on them, no register
without scan and the 42 spare flip-flops off them, and shifts every chain at
20 ns with no mismatch (``SCAN PASS 9 chains, 949 shifts at 20.0 ns``). The
chains include the flip-flops of ``VLOCK`` (0x028), which came with the VSB
lock detector. The flip-flops behind the clock gates of release 1.3 shift
as the others do, since ``scan_en`` holds every gate open. From release 1.2
on, ``setup_word`` is ordinary logic of ``rtl/ctr_apb_regs.sv``. Its ten
flip-flops are ``sg13g2_sdfrbpq_1`` cells scanned on chain 8 with the other
``pclk`` flip-flops, so chain 8 holds ten more than release 1.1's 907
(Callirrhoe-CTR carrier and timing recovery: plan, section RTL freeze and
outline). In release 1.1, chains 0 to 7 were as above, and the ten spare
flip-flops that held ``setup_word`` were on no chain (release 1.1's ``make
eco_scan_flush``, 08e76ce).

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
       flip-flops directly, and holds ``A_BIST_EN`` of every SRAM at 0.
       Set to 1 in ``shift``.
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

From release 1.7 the block tests its SRAMs itself. A memory built-in
self-test (MBIST) drives each macro's BIST port, and the chip's test
controller starts it and reads its result over APB. The test adds no pin,
mode or constraint file: the ports, the pin order, the modes and the
constraint files of the sections above stay as they are. Callirrhoe-CTR
ports and registers, section Memory test, gives the registers and the
outcome of every request, and Callirrhoe-CTR carrier and timing recovery:
plan, section Memory test, the algorithm, the units and the timing inside
the block. This section was written from the plan before the test's RTL.

Up to release 1.6 the BIST inputs were tied to 0, ``A_BIST_EN`` among them,
and the chip had no BIST access to the SRAMs through the block's pins. The
layouts whose figures these notes give (runs 27, 37 and 48) are of that
kind.

Pins of each SRAM
~~~~~~~~~~~~~~~~~

Each SRAM sits behind the wrapper ``ctr_sram`` (instance
``g_sram[c].u_sram.u_macro``). The wrapper's port register ``u_port``
(``ctr_mbist_port``, ``WIDTH`` 32) drives the BIST port, on commands from
the sequencer ``u_mbist``. No BIST pin reaches the block's boundary.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - SRAM pin
     - driver
     - note
   * - ``A_CLK``
     - ``clk_dsp``
     - a sink of the ``clk_dsp`` tree
   * - ``A_BIST_CLK``
     - the net that drives ``A_CLK``
     - a second sink of the ``clk_dsp`` tree; the macro runs on one clock
       whichever port it takes
   * - ``A_BIST_EN``
     - a flip-flop of ``u_port``, through an AND gate with ``!test_mode``
     - 1 selects the BIST port. 1 only from edge *A* + 7 to edge *E* of a
       test; held at 0 while ``test_mode`` is 1
   * - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``
     - flip-flops of ``u_port``
     - ``A_BIST_WEN`` and ``A_BIST_REN`` are never 1 together
   * - ``A_BIST_DIN``, ``A_BIST_BM``
     - gates after flip-flops of ``u_port``
     - data and bit mask expanded from the command's even and odd bits
   * - ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``
     - the engine's input registers
     - the function's port
   * - ``A_DLY``
     - tie 1
     - required by the macro
   * - ``A_BM``
     - tie, all ones
     - every bit written by the function

The datasheet allows no read, write or write-through in the cycle before and
the cycle after a change of ``A_BIST_EN``. The sequencer keeps two quiet
edges on each side of each change, with ``A_MEN`` and ``A_BIST_MEN`` at 0.
An assertion in each SRAM wrapper checks this at every edge of every bench
run in which ``test_mode`` is 0. The test reads each word through the
engine's capture register ``u_acq.capture[c]``, so ``A_DOUT`` keeps its one
load.

Sequence
~~~~~~~~

The chip's test controller runs the test in mode ``func`` (``scan_en`` and
``test_mode`` 0), with ``clk_dsp`` at its grade's period, ``pclk`` running
and ``rst_n`` released. The channelizer may send traffic meanwhile.

1. Read ``CTRL`` (0x000) until bit 0 reads 0: no configuration transfer is
   pending.
2. Write 0x00000001 to ``MBIST_CTRL`` (0x300): ``START`` = 1. A response
   with ``apb_pslverr`` 1 means that a transfer was pending and nothing
   started; go back to step 1.
3. Wait for the test's duration (below).
4. Read ``MBIST_STATUS`` (0x304) until ``BUSY`` (bit 0) reads 0 and
   ``DONE`` (bit 1) reads 1. A read right after the start returns ``BUSY``
   1 and ``DONE`` 0, never the previous test's ``DONE``.
5. Check ``IGNORED`` (bit 3). A 1 means that the start found a test running
   and began none; the result is that earlier test's. Start again at step 1.
6. Read ``FAIL`` (bit 2) and ``FAIL`` of macro m (bit 8 + m), and read
   ``MBIST_RESULT[m]`` (0x340 + 4m) for m = 0 to ``NUM_MACROS`` - 1.

``NUM_MACROS`` (bits 19:16) and the word width (bit 20) tell the
organization: 6 and 0 in ``ctr`` and ``ctr_compact``, 3 and 1 in
``ctr_pair``. A passed test reads ``MBIST_STATUS`` = 0x00060002 in ``ctr``
and ``ctr_compact`` (0x00130002 in ``ctr_pair``) and every
``MBIST_RESULT[m]`` = 0.

Duration
~~~~~~~~

The test takes 7,179 ``clk_dsp`` cycles from edge *A* of its start to its
end: 50.54 us at 7.04 ns (142 MHz grade) and 44.87 us at 6.25 ns (160 MHz
grade), in every layout and whatever the traffic. The crossings add to it.
Edge *A* comes 2 to 3 ``clk_dsp`` periods after the ``pclk`` edge that
completes the ``START`` write, or 4 where a synchronizer resolves late. The
end reaches ``MBIST_STATUS`` within about 10 ``pclk`` cycles (200 ns). A
first read 50.8 us (142 MHz grade) or 45.1 us (160 MHz grade) after the
write returns ``DONE`` 1. The test runs only in mode ``func``.

Reading a failure
~~~~~~~~~~~~~~~~~

``FAIL`` of macro m and ``MBIST_RESULT[m]`` bit 15 say that macro m failed.
``MBIST_RESULT[m]`` gives its first failing read in the order of the test:

* bits 7:0, the word address of that read, 0 to 255;
* bits 13:8, the lowest bit of that read's word that differs from the
  expected word, 0 to 31 (0 to 63 in ``ctr_pair``);
* bit 14, 1 if more than one bit of that read differs.

Later failures of the macro are not recorded, and the result gives neither
the pass nor the element of the failing read, nor the expected word.
Address and bit are the macro's logical address and data bit (``A_ADDR``,
``A_DOUT``); these notes give no bit-cell map.

.. list-table::
   :header-rows: 1
   :widths: 8 18 37 37

   * - m
     - ``MBIST_RESULT[m]``
     - macro in ``ctr`` and ``ctr_compact``
     - macro in ``ctr_pair`` (channels in bits 31:0, 63:32)
   * - 0
     - 0x340
     - ``g_sram[0].u_sram.u_macro`` (channel 0)
     - ``g_pair.u_sram.g_macro[0].u_pair.u_macro`` (0, 1)
   * - 1
     - 0x344
     - ``g_sram[1].u_sram.u_macro`` (channel 1)
     - ``g_pair.u_sram.g_macro[1].u_pair.u_macro`` (2, 3)
   * - 2
     - 0x348
     - ``g_sram[2].u_sram.u_macro`` (channel 2)
     - ``g_pair.u_sram.g_macro[2].u_pair.u_macro`` (4, 5)
   * - 3
     - 0x34C
     - ``g_sram[3].u_sram.u_macro`` (channel 3)
     - none; unmapped
   * - 4
     - 0x350
     - ``g_sram[4].u_sram.u_macro`` (channel 4)
     - none; unmapped
   * - 5
     - 0x354
     - ``g_sram[5].u_sram.u_macro`` (channel 5)
     - none; unmapped

The table holds at ``NUM_CH`` 6, the layouts' channel count. The 256x32
macros stand as Callirrhoe-CTR carrier and timing recovery: plan, section
Floorplan, SRAM rows, places them, and the 256x64 macros as section SRAMs
of the memory derivative gives.

Coverage
~~~~~~~~

The test runs three passes over every word of every macro, 28 operations a
word: March C- on a checkerboard background, March C- on a solid background,
and a bit-mask pass. It covers the array and the BIST port:

* stuck-at cells, transition faults and address decoder faults (two
  addresses aliased, or an address that reaches no word);
* idempotent and inversion coupling between cells of different words;
* coupling between two bits of one word whose indices differ in parity
  (the checkerboard pass);
* the BIST port's bit mask: each bit is seen kept at 0 and at 1 by a masked
  write, and written to 0 and to 1 by an unmasked one.

It does not cover:

* the function's own macro inputs (``A_BM``, ``A_ADDR``, ``A_DIN``,
  ``A_MEN``, ``A_WEN``, ``A_REN``, and the derivative's merge gates before
  them). With ``A_BIST_EN`` at 1 the macro ignores them. The function's
  bench runs cover them; in production they are not tested;
* coupling between two bits of one word whose indices have equal parity
  (bits 0 and 2, for example): every pattern of the test gives them equal
  values;
* the physical layout of the array. The datasheet's address scrambling and
  bit translation do not fit the 256x32 organization (six row bits from
  ``ADDR[8:2]`` of an 8-bit address), so the test does not use them, and
  its checkerboard is a logical one;
* data retention: the operations follow one another every cycle with no
  pause;
* the macro's internal clock multiplexer between ``A_CLK`` and
  ``A_BIST_CLK``, for which the datasheet's statement that the BIST port
  has the function's timing stands in.

The macro has no repair or redundancy pin, so a chip's repair flow has
nothing to program for this block. The scan chains cover the registers
around each SRAM, not its array.

Scan and the test
~~~~~~~~~~~~~~~~~

``test_mode`` 1 holds ``A_BIST_EN`` at 0, so scan shift and capture never
switch a macro to its BIST port. The function port sees the chain data
there, as up to release 1.6, and the array content after scan is undefined.
The test's first element writes every word, and the function clears every
word before it reads it. The test's flip-flops are on the ``clk_dsp``
chains, and the shift overwrites the test's state and status. A result read
after scan is therefore void, and so is a test during which ``scan_en`` or
``test_mode`` was 1. The controller releases ``rst_n`` after scan and runs
the test again in mode ``func``. In layout ``ctr`` of release 1.7 (run 60)
chains 0 to 6 hold 552 flip-flops, chain 7 545 and chain 8 (``pclk``)
1,019, so a load takes 1,051 shifts at 20 ns.

The function during the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps working during the test. Every interpolant leaves with its
usual latency. QAM channels in ``TRACK`` and VSB channels keep tracking.
QAM channels that are acquiring (``START``, ``CLEAR``, ``SWEEP``, ``PEAK``)
wait in ``START`` with their carrier frequency at 0 and begin a new acquisition when
the test ends, so their acquisition time counts from the end of the test
(Callirrhoe-CTR ports and registers, section Memory test, The function
during the test).

Power and timing of the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test's figures come from runs 59 to 69 of release 1.7
(``runs/r59-memory-test-layouts.rst``, ``runs/r66-release.rst``); power and
drop are those of the release runs 66 and 69. Power and drop are the sign-off
command's, at the typical corner ``typ_1p20V_25C``, on the activity of the
third test of bench part ``mbist`` (``mbist_pair`` in ``ctr_pair``) from its
first operation to its last compare (50.46 us at 142 MHz), with no sample
traffic (``make memtest_power``). The 160 MHz grade's test power was not
run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``ctr``
     - ``ctr_compact``
     - ``ctr_pair``
   * - power during the test, 142 MHz
     - 44.57 mW
     - 43.55 mW
     - 42.45 mW
   * - of which the SRAMs
     - 22.71 mW
     - 22.71 mW
     - 23.72 mW
   * - static IR drop during the test, worst rail (limit 3%)
     - 0.081% (0.97 mV)
     - 0.190% (2.28 mV)
     - 0.131% (1.58 mV)
   * - workload's power with the test idle, 142 / 160 MHz
     - 39.50 / 44.42 mW
     - 38.45 / 43.25 mW
     - 37.97 / 42.69 mW
   * - rise over release 1.6 (bound: 2%)
     - 4.0%
     - 2.2%
     - 2.8%, 2.9%
   * - worst path from the sequencer to a port register, slow corner, 6.25 ns, flow's extraction
     - +2.816 ns
     - +2.996 ns
     - +3.775 ns
   * - ``A_BIST_CLK`` against ``A_CLK`` of each macro, slow corner
     - within 0.001 ns
     - not reported
     - not reported
   * - cells and area of the test, synthesized
     - 2,379 cells, 45,274 um2
     - as ``ctr``
     - 1,621 cells, 28,673 um2

The workload's power with the test idle misses the plan's bound of 2% over
release 1.6 in all three layouts; the run record gives the cause (mostly the
``clk_dsp`` tree) and ``signoff/pending`` lists it.

Sign-off timing covers the setup and hold of every ``A_BIST_*`` input but
``A_BIST_EN`` at ``A_BIST_CLK``, and the test's read path as the function's
path, from ``A_CLK`` through ``A_DOUT`` into ``u_acq.capture[c]``. The
macro's Liberty gives ``A_BIST_EN`` no check. Section Timing exceptions
gives the rest.

Spare cells
===========

The base layers carry spare cells for functional fixes in metal alone. In
release 1.3 they are 42 groups, 798 cells and 9,449.4 um2 in run 27
(``reports/spares.rpt`` of ``make finish``), 1.51% of the placed logic's
627,379.6 um2 before them. Release 1.2 had the same groups and cells, 1.50%
of 628,820.2 um2 (run 22). A group holds two ``sg13g2_inv_1``, two
``sg13g2_buf_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each
of ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_sdfrbpq_1``, and
four ``sg13g2_tielo`` and one ``sg13g2_tiehi`` that tie every input. Twelve
groups lie by the APB register bank, two by the port registers of the west,
east and south edges each, and 24 on a 9 by 4 grid over the core, one in
each of the 24 tiles with the most logic. The 12 tiles that hold an SRAM row
get none. Each spare flip-flop is a sink of a clock tree: the 14 of the bank
and south groups on ``pclk``, the 28 others on ``clk_dsp``. No spare is on a
scan chain (section Test). Instances are named
``spare_<site>_<kind><n>``; the plan, section Floorplan, Spare cells, gives
the pattern and the reasons.

Release 1.3 uses no spare. Its 588 spares that are not ties are free, and
their open outputs are the 588 drivers without parasitics of the SPEF check
(section Hand-off views).

``flow/spare_eco.tcl`` is the block's metal-only ECO stage. An ECO script
sources it on the routed final database of a base build. Its procedures take
spares by name, connect their pins and reroute only the nets whose pins
changed. The script compares the cells before and after (``eco_cells``), so
that an added, moved or resized cell fails the ECO. No make target runs it
in release 1.3.

Release 1.1 changed one behaviour by such an ECO: a write whose word address
moves between the APB setup and access phases writes nothing
(Callirrhoe-CTR ports and registers, section APB3 slave). Release 1.0 wrote
the register that the access phase names. In release 1.1 the change was the
patch ``eco/ctr_apb_regs.patch``, made on the routed base of run 18 by
``eco/apb_address.tcl`` with 43 spares of the bank's groups (both at
08e76ce): 10 flip-flops held ``setup_word``, 10 MUX2 gave them their load
enable, and 10 XOR2, 7 NOR2 and 6 NAND2 compared the word and gated the
write enable. Only wires and vias on Metal1 to Metal5 changed. That base had
41 groups, 779 cells and 9,224 um2, and the ECO left 531 spares free.
Release 1.2 folds the change into ``rtl/ctr_apb_regs.sv``, with its bench
case in ``tb/ctr_tb_apb.sv``. Its full-layer layout builds the logic of
``setup_word`` from ordinary cells and places its own spare groups by the
same rules (``flow/spares.tcl``).

Latencies
=========

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - figure
     - definition
     - value
   * - output latency
     - edge 0 (the ``clk_dsp`` edge that registers a sample) to the edge at
       which the equalizers register its interpolant
     - 7 cycles, fixed: 49.28 ns at 142 MHz, 43.75 ns at 160 MHz
   * - loop latency
     - edge 0 of a sample to edge 0 of the first same-channel sample that
       uses its NCO update
     - 2 x ``NUM_CH`` cycles, 12 at 6: 84.48 ns at 142 MHz, 75.00 ns at
       160 MHz
   * - limits
     - the specification's
     - 10 and 12 cycles

These are the specification's values. They are counted in cycles and are
the same at both grades. The equalizers' slot schedule can take the
interpolant of the sample registered at edge *e* at edge *e* + 7, with the
sample's tag. Both latencies are measured by the testbench's workload run on
the final netlist. ``make netlist_latency TEST_STAGE=final`` runs it on the
final netlist of the layout that the tree builds, at 7.04 ns, and ``make
signoff`` runs it in its own build.

In run 29, on the final netlist of release 1.3 (run 27's, byte for byte),
``make netlist_latency TEST_STAGE=final`` gave an output latency of 7
cycles, a loop latency of 12 cycles and 1.0 sample per cycle, over 60,000
cycles and 49,695 interpolants of ``workload`` at 7.04 ns (``NETLIST
LATENCY PASS``). The same simulation on a copy of the netlist with
``+test=g160_workload +period_ns=6.24``, the 160 MHz workload at the grade's
bench period, started by hand with the command of ``make netlist_latency``,
gave 7 cycles, 12 cycles and 1.0 sample per cycle over 67,606 cycles and
49,811 interpolants. Both ended with ``BENCH PASS``. Release 1.2's
netlist (run 22) gave the same figures over the same cycles and
interpolants at both grades.

Carrier acquisition
===================

The chip's software programs the QAM sweep and the lock detector as
Callirrhoe-CTR ports and registers, section Settings by clock rate, derives
them: with the grid of 16 steps of 25 kHz, ``SWEEP_SIZE`` with ``P`` = 4
passes of ``D`` = 64 symbols, and ``LOCK`` with ``LOCK_ERR``, ``LOCK_ON``,
``LOCK_OFF`` = 200, 24, 8. The carrier loop of a 16- or 64-QAM channel pulls
in from any seed within one step of its carrier. On ideal symbols, at the
worst place of the carrier between two steps, a sweep seeds 0.09% of 16-QAM
and 1.32% of 64-QAM channels one step or more off at 142 MHz (0.14% and
1.36% at 160 MHz), against a target of 2%. Near a step the rates are lower.
At 0.45 step from a step, 26% to 31% of sweeps seed the farther neighbour,
from which the loop pulls in too. With white noise at an Es/N0 of
18 dB (16-QAM) and 24 dB (64-QAM) the worst rates are 0.22% and 1.72%. No
figure is derived for a lower Es/N0. The lock bit never rose at a seed from
which the loop does not pull in. A plan that holds 64-QAM to 1% at every
place takes ``P`` = 5. The settings are counted in symbols and LSB, so they
are the same at both grades.

Software watches each QAM channel's lock bit in ``STATUS`` and restarts a
channel as Callirrhoe-CTR ports and registers, section Software restart of
a QAM channel, states. Before each restarting write it reads ``CTRL`` until
bit 0 reads 0, because a ``CTRL`` write while a transfer is pending is
refused with ``apb_pslverr``. It
restarts a channel whose lock bit is not 1 at 5,096 symbol periods (16-QAM,
733 us at 6.952 Msym/s) or 13,096 (64-QAM, 1,884 us) after the ``APPLY``
that started its sweep. It restarts a channel whose lock bit has fallen in
``TRACK`` and has not risen again 1,000 (16-QAM) or 9,000 (64-QAM) symbol
periods after the first read of 0. After three sweeps without lock it stops
and reports the channel as not acquired. An ``APPLY`` also restarts every
channel still in ``START``, ``CLEAR``, ``SWEEP`` or ``PEAK``.

256-QAM acquisition by a sweep of 25 kHz steps is not supported: no setting
tried locks the 256-QAM loop from a seed up to one step off. A 256-QAM
channel is started at a carrier known within 2.5 kHz, with a sweep of one
step there, ``KPC``, ``KIC`` = 6, 12 and ``LOCK`` = 100, 31, 16, as in
``qam256_offset`` (Design review findings, Other weaknesses).

Compact derivative ctr_compact
==============================

Release 1.4 adds ``ctr_compact``, a second layout of the block in a smaller
outline. It has the RTL, constraints, function, speed grades, ports, edges
and pin order of release 1.3's layout, and its top module is ``ctr_top``.
Its die is 1701.12 x 850.50 um, 2:1 and within the 1,450,000 um2 allowed
for the derivative. ``make finish VARIANT=compact`` builds it in
``build/ctr_compact`` with the settings of ``flow/variants/compact.tcl``;
every other flow script is shared with release 1.3's layout. The chip takes
either layout. Callirrhoe-CTR carrier and timing recovery: plan, section
Compact derivative, derives the outline, SRAM rows, pins and power grid.

Run 37 is the derivative's layout. ``make finish VARIANT=compact
THREADS=8`` at 704a5a0 built it in ``build/ctr_compact``, and ``make
power_sources VARIANT=compact``, at the default of 4 threads, then rebuilt
every stage in place, since the thread count is part of each stage's stamp.
The signed-off DEF, netlist and SPEF are that rebuild's, and ``build/r37``
holds a copy. The input hashes in its stage stamps equal those of the files
at bbc687a. Its synthesized netlist is run 27's byte for byte, since synthesis
does not depend on the variant. Its GDS file was streamed by an earlier
``make finish VARIANT=compact THREADS=8`` and is older than its final
database. A stream of run 37's final DEF by ``flow/gds.py`` gives the same
layout, cell for cell and shape for shape (KLayout's layout comparison), the
dates in the headers aside.

Two sign-off runs judged run 37 at bbc687a. Run 38 is ``signoff run
signoff/ctr_compact.toml -j 4 --record -D build=build/r37`` at 142 MHz,
with its output in ``build/signoff/r38-compact``. Run 38g is the same
command with ``signoff/ctr_compact_g160.toml`` at 160 MHz, with its output
in ``build/signoff/r38-compact_g160``. Both gave SIGNOFF PASS, with 30
checks passed and ``frozen``, ``rebuilt``, ``levels`` and ``record`` not
applicable. Both ran with ``--record``, so each wrote its figures to
``runs/signoff.csv`` and ``record`` compared none. Figures of runs 38 and
38g are read from their ``report.json``, and those of release 1.3 from runs
28 and 28g (section Hand-off views).

Hand-off views of the derivative
--------------------------------

The derivative has the views of section Hand-off views, with the same file
names and the same read-back checks. ``make handoff VARIANT=compact`` writes
them to ``build/ctr_compact/handoff/`` on the parasitics of a sign-off run
of the derivative (``SIGNOFF_OUT``). ``make signoff`` writes them in the
derivative's own build (``build/ctr_compact/signoff-build/handoff/``).

Run 37's views were written to ``build/r37/handoff/`` by ``make handoff
VARIANT=compact THREADS=4 SIGNOFF_OUT=build/signoff/r38-compact`` in a copy
of bbc687a whose ``build/ctr_compact`` is run 37. No stage ran. The stage
stamps of that command equal run 37's, and make was given ``-o`` on run
37's GDS, so that it copied the file as it is instead of streaming it
again. Each SPEF is run 38's extraction at its corner. Run 38g's extraction
is the same, the date in the header aside, so the views serve both
grades.

All eleven read-back checks passed: the LEF, three SPEF, three Liberty and
four SDC checks.

* LEF: macro ``ctr_top`` of 1701.12 x 850.50 um, 163 pins for the 163 ports
  with ``VDD`` and ``VSS``, 11 TopMetal1 shapes on each of ``VDD`` and
  ``VSS`` as in the final DEF, obstructions on Metal1 to TopMetal1.
* SPEF: 44,196 nets in each (release 1.3: 44,222), ``C_UNIT`` 1.12, 0.88
  and 1 pF at slow, fast and typical. In each, 588 drivers of ``ctr_top.v``
  have no parasitics. They are the open outputs of the 588 spare cells
  that are not ties, and no other driver lacks parasitics.
* Liberty: 161 signal ports in each view, ``clk_dsp`` and ``pclk`` the only
  clock pins.
* SDC: ``clk_dsp`` at 7.04 ns in ``ctr_top_func.sdc``, 6.25 ns in
  ``ctr_top_func_g160.sdc`` and 20 ns in both ``shift`` files, with
  ``pclk`` at 20 ns in all four.

``make handoff`` runs no DRC or LVS on the GDS. Runs 38 and 38g judge DRC
and LVS of run 37.

Outline of the derivative
-------------------------

Run 37's final DEF gives the die (``DIEAREA``) and the core (the extent of
its rows). The core keeps release 1.3's margins: 17.28 um inside the die on
the west and east edges and 11.34 um (three rows) on the south and north
edges. Runs 38 and 38g measured the same die and core, and the LEF check of
run 37's views reads the same die.

=====  ==============================  ==============================
       run 37 (``ctr_compact``)        run 27 (release 1.3)
=====  ==============================  ==============================
die    1701.12 x 850.50 um,            1844.64 x 922.32 um,
       1,446,802.6 um2                 1,701,348 um2
core   1666.56 x 827.82 um,            1810.08 x 899.64 um,
       1,379,611.7 um2                 1,628,420 um2
=====  ==============================  ==============================

Cells and SRAMs fill 70.64% of the core in run 37, against 59.81% in run 27
(``utilisation_pct`` of runs 38 and 28). The starting utilization is 66.09%
(``reports/floorplan_outline.rpt`` of run 37), against 55.99%.

Pins of the derivative
----------------------

The signal pins keep the shape of section Pins (0.20 x 0.72 um at the die
edge, long side perpendicular to it), and the edges, layers, directions and
order of release 1.3. The tables below are written by
``scripts/pin_table.py`` from run 37's final DEF. On run 27's final DEF the
script gives the figures of section Pins and section Power, and the two
DEFs give the same ports, widths, directions, edges and layers in the same
order. Only the positions differ, and the south row's pitch is 2.88 um
instead of 3.84 um. The clock of each port is that of section Pins.

=====  ====  ===============  =========
edge   pins  centre line, um  pitch, um
=====  ====  ===============  =========
west   28    x = 0.36         1.68
east   29    x = 1700.76      1.68
south  104   y = 0.36         2.88
north  0     --               --
=====  ====  ===============  =========

===============  =====  ===  =====  =================================  ==================
port             width  dir  edge   layer                              pin centres, um
===============  =====  ===  =====  =================================  ==================
``in_i``         12     in   west   Metal3                             y 402.78 to 421.26
``in_q``         12     in   west   Metal3                             y 422.94 to 441.42
``in_tag``       3      in   west   Metal3                             y 443.10 to 446.46
``in_valid``     1      in   west   Metal3                             y 448.14
``out_i``        12     out  east   Metal3                             y 401.94 to 420.42
``out_q``        12     out  east   Metal3                             y 422.10 to 440.58
``out_sym``      1      out  east   Metal3                             y 442.26
``out_tag``      3      out  east   Metal3                             y 443.94 to 447.30
``out_valid``    1      out  east   Metal3                             y 448.98
``apb_pwdata``   32     in   south  Metal2 even bits, Metal4 odd bits  x 76.80 to 166.08
``apb_paddr``    12     in   south  Metal2 even bits, Metal4 odd bits  x 168.96 to 200.64
``apb_psel``     1      in   south  Metal2                             x 203.52
``apb_penable``  1      in   south  Metal4                             x 206.40
``apb_pwrite``   1      in   south  Metal2                             x 209.28
``apb_pready``   1      out  south  Metal4                             x 212.16
``apb_pslverr``  1      out  south  Metal2                             x 215.04
``apb_prdata``   32     out  south  Metal4 even bits, Metal2 odd bits  x 217.92 to 307.20
``scan_in``      9      in   south  Metal4 even bits, Metal2 odd bits  x 310.08 to 333.12
``scan_out``     9      out  south  Metal2 even bits, Metal4 odd bits  x 336.00 to 359.04
``scan_en``      1      in   south  Metal4                             x 361.92
``test_mode``    1      in   south  Metal2                             x 364.80
``rst_n``        1      in   south  Metal4                             x 367.68
``pclk``         1      in   south  Metal2                             x 370.56
``clk_dsp``      1      in   south  Metal4                             x 373.44
===============  =====  ===  =====  =================================  ==================

Run 37's final DEF holds the 89 port diodes of section Pins
(``port_diode_1`` to ``port_diode_89``). The LEF of its views gives a diffusion area of 2.0154 um2
at each of the 89 input pins and 0.7086 um2 at each of the 72 output pins,
as in release 1.3.

Power grid and feed points
--------------------------

The supply pins are TopMetal1 stripe pairs, built as in section Power:
``VDD`` and ``VSS`` stripes 4.0 um wide across the core, each ``VSS``
stripe 4.0 um west of a ``VDD`` stripe, Metal1 rails joined to them by via
stacks, and Metal5 stripes over the six SRAMs only. The derivative has 11
pairs at a pitch of 151.2 um, against 24 at 75.6 um in release 1.3. The
table is written by ``scripts/pin_table.py`` from run 37's final DEF. The
LEF check of run 37's views finds 11 TopMetal1 shapes on each of ``VDD``
and ``VSS``, as in the DEF.

======  =============  ===============  =============  ===============
stripe  ``VDD`` x, um  ``VDD`` y, um    ``VSS`` x, um  ``VSS`` y, um
======  =============  ===============  =============  ===============
1       98.56          11.12 to 839.79  90.56          10.71 to 839.38
2       249.76         11.12 to 839.79  241.76         10.71 to 839.38
3       400.96         11.12 to 839.38  392.96         11.12 to 839.38
4       552.16         11.12 to 839.38  544.16         11.12 to 839.38
5       703.36         11.12 to 839.38  695.36         11.12 to 839.38
6       854.56         11.12 to 839.38  846.56         11.12 to 839.38
7       1005.76        11.12 to 839.38  997.76         11.12 to 839.38
8       1156.96        11.12 to 839.38  1148.96        11.12 to 839.38
9       1308.16        11.12 to 839.38  1300.16        11.12 to 839.38
10      1459.36        11.12 to 839.38  1451.36        11.12 to 839.38
11      1610.56        11.12 to 839.38  1602.56        11.12 to 839.38
======  =============  ===============  =============  ===============

The derivative's drop figure assumes the chip's TopMetal2 straps as in
section Power, three horizontal straps over the block with vias at each
crossing, here at 1/6, 1/2 and 5/6 of the derivative's die height. Each
crossing is a feed point at the stripe's centre line, 33 a net
(``signoff/ctr_compact_power.toml``, generated by ``make power_sources
VARIANT=compact``). Runs 38 and 38g read this file.
``scripts/power_sources.py`` on run 37's final DEF writes the same 66
points as the committed file, its header line aside.

===========  ===========  ==========  ==========
strap        y, um        VDD points  VSS points
===========  ===========  ==========  ==========
1/6 height   141.75       11          11
1/2 height   425.25       11          11
5/6 height   708.75       11          11
===========  ===========  ==========  ==========

Clocks of the derivative
------------------------

The derivative's clocks, periods and modes are those of section Clocks. Its
trees are built from the same pins with release 1.3's settings. The
insertion delay that the chip sees is the mean clock arrival at the block's
registers of that clock (``clock_arrival_*`` of ``report.json``), measured
by each sign-off run on its own extraction at each corner. Runs 38 and 38g
give the same figures, in ``func`` and ``shift``, as runs 28 and 28g do.

=========  ============  ====================  ======================  ====================
clock      runs          slow (1.08 V, 125 C)  typical (1.20 V, 25 C)  fast (1.32 V, -40 C)
=========  ============  ====================  ======================  ====================
clk_dsp    38 and 38g    1.370 ns              0.881 ns                0.601 ns
pclk       38 and 38g    1.041 ns              0.664 ns                0.447 ns
clk_dsp    28 and 28g    1.458 ns              0.936 ns                0.636 ns
pclk       28 and 28g    1.153 ns              0.731 ns                0.494 ns
=========  ============  ====================  ======================  ====================

Both trees reach 4,842 clock pins in the ``clocks`` check of runs 38 and
28. The chip must take the derivative's insertion delays with the
derivative, not release 1.3's. The largest offset of a port register's
clock from the mean arrival of its clock (``port_skew_ns``) is 0.041 ns in
runs 38 and 38g, against 0.038 ns in runs 28 and 28g.

Timing
------

=====================================  ===========  ===========  ===========  ===========
figure                                 run 38,      run 38g,     run 28,      run 28g,
                                       142 MHz      160 MHz      142 MHz      160 MHz
=====================================  ===========  ===========  ===========  ===========
setup WNS, ``func``, slow corner       +0.910 ns    +0.120 ns    +0.863 ns    +0.073 ns
hold WNS, ``func``, fast corner        +0.126 ns    +0.126 ns    +0.118 ns    +0.118 ns
=====================================  ===========  ===========  ===========  ===========

Power by group
--------------

Runs 38 and 38g report the power as runs 28 and 28g do (section Power by
group and unit): typical corner (1.20 V, 25 C), mode ``func``, ``workload``
with ``clk_dsp`` at 7.04 ns at 142 MHz and ``g160_workload`` with
``clk_dsp`` at 6.24 ns at 160 MHz, without glitch power.

==============  ===========  ===========  ===========  ===========
group, mW       run 38,      run 38g,     run 28,      run 28g,
                142 MHz      160 MHz      142 MHz      160 MHz
==============  ===========  ===========  ===========  ===========
internal        22.68        25.51        22.91        25.77
switching       14.93        16.79        15.06        16.94
leakage         0.009        0.009        0.009        0.009
clock           5.12         5.75         5.69         6.40
sequential      15.90        17.89        15.89        17.88
combinational   16.60        18.67        16.40        18.44
macro (SRAMs)   0.001        0.001        0.001        0.001
total           37.62        42.31        37.98        42.72
==============  ===========  ===========  ===========  ===========

The derivative takes 0.96% less than release 1.3 at each grade. Its signal
wire is 1,955,444 um against 2,103,021 um (``wire_length_um`` of runs 38
and 28), and its wire capacitance at the typical corner 272.7 pF against
284.7 pF.

IR drop of the derivative
-------------------------

The limit is the specification's 3% per rail. Runs 38 and 38g judge the
drop as runs 28 and 28g do (section IR drop), with each rail held ideal at
the 33 feed points of ``signoff/ctr_compact_power.toml`` instead of 72.

==========  ================  ================  ================  ================  =====
figure      run 38, 142 MHz   run 38g, 160 MHz  run 28, 142 MHz   run 28g, 160 MHz  limit
==========  ================  ================  ================  ================  =====
power       37.6 mW           42.3 mW           38.0 mW           42.7 mW           --
VDD drop    0.202% (2.42 mV)  0.227% (2.72 mV)  0.058% (0.70 mV)  0.065% (0.78 mV)  3%
VSS drop    0.158% (1.90 mV)  0.178% (2.14 mV)  0.062% (0.75 mV)  0.070% (0.84 mV)  3%
==========  ================  ================  ================  ================  =====

The drop of each rail is from the run's ``ir`` check. In runs 38 and 38g
the worse rail is ``VDD``, whose drop is ``ir_drop_pct`` and ``ir_drop_mv``
of ``report.json``. The worst ``VDD`` drop lies at ``u_sincos.s3_sin[8]``
(run 38) and ``u_sincos.s3_sin[7]`` (run 38g), both near (350, 786) um, and
the worst ``VSS`` drop at ``rebuffer17902`` (1681.8, 623.3 um) in both. The
chip's drop up to the feed points adds to these figures, as in section IR
drop.

Register file
-------------

``make regfile VARIANT=compact`` and ``make regfile_g160 VARIANT=compact``
time ``u_ctx`` port by port as in section Hand-off views. They ran on run
37's final netlist with the parasitics of runs 38 and 38g
(``SIGNOFF_OUT=build/signoff/r38-compact``, ``THREADS=4``), and wrote
``reports/regfile_*.rpt`` of run 37. They ran in the copy of bbc687a of the
hand-off views, where no stage ran. Setup is at the slow corner and hold at
the fast corner. Hold is the same at both grades. In each session the
block's worst slack equals the sign-off's ``report.json`` (difference
0.0000 ns).

==========  ==================  ==================  ==================
port        setup, 142 MHz, ns  setup, 160 MHz, ns  hold, fast, ns
==========  ==================  ==================  ==================
RA          1.217               0.427               0.217
RB          1.016               0.226               0.247
RC          2.963               2.173               0.213
RD          0.915               0.125               0.169
WA          5.240               4.450               0.156
WB          2.439               1.649               0.246
WC          1.752               0.962               0.212
WA gate     2.960               2.170               0.591
WB gate     2.782               1.992               0.427
WC gate     2.494               1.704               0.817
==========  ==================  ==================  ==================

Read port RD holds the file's worst setup slack at both grades, against RA
at 0.863 and 0.073 ns in release 1.3 (run 29). The block's worst setup
slack, 0.910 and 0.120 ns, lies outside the file. The file has 3,671 cells
named ``u_ctx.*`` with 127,505.1 um2 (run 29: 3,669 and 127,499.7 um2), and
its read multiplexer cells merged into other units take 11,692.0 um2. Its
registers, clock gates and multiplexers have 379 hold buffers of 2,796.0 um2
(run 29: 503 and 3,686.9 um2).

Spare cells and scan chains
---------------------------

``flow/spares.tcl`` places 42 groups of the cells of section Spare cells in
run 37: 798 cells and 9,449.4 um2, 1.51% of the placed logic's 626,855.2 um2
before them (``reports/spares.rpt``). Twelve groups lie by the APB register
bank, two by the port registers of the west, east and south edges each, and
24 on an 8 by 4 grid over the core. The derivative uses no spare. Its 588
spares that are not ties are free, and their open outputs are the 588
drivers without parasitics of the SPEF check.

The stitching step in run 37's placement log reports nine chains: chains 0
to 6 of 485 flip-flops, chain 7 of 482 and chain 8 of 917, the lengths of
release 1.3. ``make scan_flush TEST_STAGE=final`` on run 37's final netlist
traced the nine chains (4,794 flip-flops) and flushed them with no mismatch
(SCAN PASS, 949 shifts at 20.0 ns; runs/r37-release.rst, section Project
scripts on run 37).

Signals are routed on Metal2 to Metal5 (``wire_length_*`` of run 38), and
the abstract LEF has obstructions on Metal1 to TopMetal1 and none on
TopMetal2.
The GDS holds no metal fill. Run 37's rows hold 41,873 filler cells. The
chip's fill and density check cover the block as in section Layers and fill
left to the chip.

What holds for the derivative
-----------------------------

The derivative is built from release 1.3's RTL and constraint files, and
only the layout's variant differs. Its synthesized netlist is run 27's. The
following therefore hold for it unchanged, by construction: the ports and
registers of Callirrhoe-CTR ports and registers, and the sections
Constraints by mode, Timing exceptions, Port budgets, Drivers and loads,
Reset, Test (ports, modes and use), SRAM BIST, Latencies (the cycle counts)
and Carrier acquisition. The clock gates and their enables of section Power,
Clock gates are RTL and hold too. From release 1.7 the shared RTL carries
the memory test, and ``ctr_compact`` has it with the macros, instance names
and register values of block ``ctr`` (section SRAM BIST). Runs 38 and 38g
also counted 14
exceptions over the two modes of each grade, on 14,738 excepted endpoints of
29,484, with the largest ``set_max_delay`` at 7.04 ns (run 38) and 6.25 ns
(run 38g), as runs 28 and 28g did. Their bench measured an output latency of
7 cycles, a loop latency of 12 cycles and 1.0 sample per cycle, and ``make
netlist_latency TEST_STAGE=final`` gave the same on run 37's final netlist
(runs/r37-release.rst, section Project scripts on run 37).

The figures measured on a layout in the other sections are those of release
1.3 and earlier releases, and do not describe the derivative. For the
derivative, the figures of this section apply.

Memory derivative ctr_pair
==========================

Release 1.5 adds ``ctr_pair``, a third layout of the block. It has the
function, ports, registers, constraints, speed grades, edges and pin order
of block ``ctr``, and its top module is ``ctr_top``. It holds three
``RM_IHPSG13_1P_256x64_c2_bm_bist`` in place of six
``RM_IHPSG13_1P_256x32_c2_bm_bist``. Each 256x64 macro holds the sweep
metrics of two channels, one channel in each 32-bit half. A chip whose
memory list carries the 256x64 macro lists three macros for this block.
The derivative departs from the specification in one point: a channel has
no SRAM of its own. Layouts ``ctr`` and ``ctr_compact`` keep one 256x32 a
channel. The derivative's die is 1679.04 x 839.16 um.

The file list ``designs/ctr_pair.json`` takes ``rtl/ctr_memory_pair.sv``,
``rtl/ctr_sram_pairs.sv`` and ``rtl/ctr_sram_pair.sv``. The rest of the RTL
is the block's. ``make finish VARIANT=pair`` builds the layout in
``build/ctr_pair`` with the settings of ``flow/variants/pair.tcl``; every
other flow script is shared with the other layouts. Callirrhoe-CTR carrier
and timing recovery: plan, section Memory derivative, gives the memory
organization, the slot schedule that keeps the two channels of a macro
apart, the read path and the floorplan.

Run 48 is the derivative's layout. ``make finish VARIANT=pair THREADS=8``
at 562744d built it in ``build/ctr_pair`` and streamed its GDS
(``flow/gds.py``) after the final stage. Commit 0e7cf1e changes the
collision assertion of ``rtl/ctr_sram_pair.sv`` alone. Synthesis of
0e7cf1e's RTL in ``build/ctr_pair`` wrote a netlist equal byte for byte to
run 48's (the hash in run 48's floorplan stamp).

Two sign-off runs judged run 48. Run 49 is ``signoff run
signoff/ctr_pair.toml --record -j 7 --out build/signoff/r49`` at 142 MHz.
Run 49g is ``signoff run signoff/ctr_pair_g160.toml --record -j 7 --out
build/signoff/r49g`` at 160 MHz. The two ran side by side, 47 minutes each.
Each report lists 51 input files: run 48's final DEF, GDS and synthesis
netlist, and 48 files of the repository, each equal to its copy at
0e7cf1e. Both gave SIGNOFF PASS, with 30 checks passed and ``frozen``,
``rebuilt``, ``levels`` and ``record`` not applicable. Both ran with
``--record``, so each wrote its 17 figures to ``runs/signoff.csv`` (rows
``ctr_pair`` and ``ctr_pair_g160``), and ``record`` compared none. Their
limits are ``signoff/ctr_pair.limits.toml``, whose outline goal is the
derivative's die (1,408,982 to 1,408,985 um2, aspect 1.999 to 2.001).
Figures of runs 49 and 49g are read from their ``report.json``. Those of
``ctr_compact`` are from run 37 and its sign-off runs 38 and 38g (section
Compact derivative ctr_compact).

Hand-off views of the memory derivative
---------------------------------------

The derivative has the views of section Hand-off views, with the same file
names and the same read-back checks. ``make handoff VARIANT=pair`` writes
them to ``build/ctr_pair/handoff/`` on the parasitics of a sign-off run of
the derivative (``SIGNOFF_OUT``). ``make signoff`` writes them in the
derivative's own build (``build/ctr_pair/signoff-build/handoff/``).

Run 48's views were written by ``make VARIANT=pair THREADS=8
SIGNOFF_OUT=build/signoff/r49 handoff`` at 0e7cf1e. No layout stage ran:
run 48's final database, DEF and GDS keep their times, and the command's
log shows only the copies of run 48's final GDS and netlist and the view
and check scripts. Each SPEF is run 49's extraction at its corner, byte for
byte. Run 49g's extraction is the same byte for byte, so the views serve
both grades.

All eleven read-back checks passed: the LEF, three SPEF, three Liberty and
four SDC checks.

* LEF: macro ``ctr_top`` of 1679.04 x 839.16 um, 163 pins for the 163 ports
  with ``VDD`` and ``VSS``, 12 TopMetal1 shapes on each of ``VDD`` and
  ``VSS`` as in the final DEF, obstructions on Metal1 to TopMetal1. The 12
  shapes of a net are its 11 full-height stripes and its stripe of the short
  pair west of macro 0.
* SPEF: 43,254 nets in each (run 37: 44,196), ``C_UNIT`` 1.12, 0.88 and
  1 pF at slow, fast and typical. In each, 588 drivers of ``ctr_top.v``
  have no parasitics. They are the open outputs of the 588 spare cells that
  are not ties, and no other driver lacks parasitics.
* Liberty: 161 signal ports in each view, ``clk_dsp`` and ``pclk`` the only
  clock pins.
* SDC: ``clk_dsp`` at 7.04 ns in ``ctr_top_func.sdc``, 6.25 ns in
  ``ctr_top_func_g160.sdc`` and 20 ns in both ``shift`` files, with
  ``pclk`` at 20 ns in all four.

The abstract LEF gives a diffusion area of 2.0154 um2 at each of the 89
input pins and 0.7086 um2 at each of the 72 output pins, as run 37's views
do. Run 48's final DEF holds the 89 port diodes of section Pins
(``port_diode_1`` to ``port_diode_89``). The LEF has no shape on TopMetal2.

``make handoff`` runs no DRC or LVS on the GDS. Runs 49 and 49g judge DRC
and LVS of run 48's GDS, with the 256x64 macro a black box that is not
checked inside (the kit's macro).

Outline of the memory derivative
--------------------------------

Runs 49 and 49g measured the die and the core below, and the LEF check of
run 48's views reads the same die. The core keeps the margins of the other
layouts: 17.28 um inside the die on the west and east edges and 11.34 um
on the south and north edges. The aspect is 2.0009 (``die_aspect`` of runs
49 and 49g).

=====  ==============================  ==============================
       run 48 (``ctr_pair``)           run 37 (``ctr_compact``)
=====  ==============================  ==============================
die    1679.04 x 839.16 um,            1701.12 x 850.50 um,
       1,408,983.2 um2                 1,446,802.6 um2
core   1644.48 x 816.48 um,            1666.56 x 827.82 um,
       1,342,685.0 um2                 1,379,611.7 um2
=====  ==============================  ==============================

The die is 2.61% and the core 2.68% smaller than run 37's. Cells and SRAMs
fill 70.53% of the core in run 48, against 70.64% in run 37
(``utilisation_pct`` of runs 49 and 38). The standard cells take
667,470.6 um2 and the SRAMs 279,541.6 um2 (``reports/utilization_final.rpt``
of run 48), against 677,654.8 um2 and 296,931.0 um2 in run 37. The starting
utilization is 66.44% (``reports/floorplan_outline.rpt`` of run 48),
against 66.09%.

Pins of the memory derivative
-----------------------------

The signal pins keep the shape of section Pins (0.20 x 0.72 um at the die
edge, long side perpendicular to it), and the edges, layers, directions and
order of the other layouts. The tables below are written by
``scripts/pin_table.py`` from run 48's final DEF. On run 37's final DEF the
script gives the tables of section Compact derivative ctr_compact. The two
DEFs give the same ports, widths, directions, edges and layers in the same
order. Only the positions differ:

* The south row runs from x 461.28 to 856.80 um (run 37: 76.80 to
  373.44 um) and ends 20.16 um west of macro 2 (x 876.96 um).
* The south row's pitch is 3.84 um, release 1.3's, against 2.88 um in
  run 37.
* The west and east rows lie 5.88 um lower than in run 37, and the east
  pins' centre line is at x 1678.68 um (run 37: 1700.76 um).

The clock of each port is that of section Pins.

=====  ====  ===============  =========
edge   pins  centre line, um  pitch, um
=====  ====  ===============  =========
west   28    x = 0.36         1.68
east   29    x = 1678.68      1.68
south  104   y = 0.36         3.84
north  0     --               --
=====  ====  ===============  =========

===============  =====  ===  =====  =================================  ==================
port             width  dir  edge   layer                              pin centres, um
===============  =====  ===  =====  =================================  ==================
``in_i``         12     in   west   Metal3                             y 396.90 to 415.38
``in_q``         12     in   west   Metal3                             y 417.06 to 435.54
``in_tag``       3      in   west   Metal3                             y 437.22 to 440.58
``in_valid``     1      in   west   Metal3                             y 442.26
``out_i``        12     out  east   Metal3                             y 396.06 to 414.54
``out_q``        12     out  east   Metal3                             y 416.22 to 434.70
``out_sym``      1      out  east   Metal3                             y 436.38
``out_tag``      3      out  east   Metal3                             y 438.06 to 441.42
``out_valid``    1      out  east   Metal3                             y 443.10
``apb_pwdata``   32     in   south  Metal2 even bits, Metal4 odd bits  x 461.28 to 580.32
``apb_paddr``    12     in   south  Metal2 even bits, Metal4 odd bits  x 584.16 to 626.40
``apb_psel``     1      in   south  Metal2                             x 630.24
``apb_penable``  1      in   south  Metal4                             x 634.08
``apb_pwrite``   1      in   south  Metal2                             x 637.92
``apb_pready``   1      out  south  Metal4                             x 641.76
``apb_pslverr``  1      out  south  Metal2                             x 645.60
``apb_prdata``   32     out  south  Metal4 even bits, Metal2 odd bits  x 649.44 to 768.48
``scan_in``      9      in   south  Metal4 even bits, Metal2 odd bits  x 772.32 to 803.04
``scan_out``     9      out  south  Metal2 even bits, Metal4 odd bits  x 806.88 to 837.60
``scan_en``      1      in   south  Metal4                             x 841.44
``test_mode``    1      in   south  Metal2                             x 845.28
``rst_n``        1      in   south  Metal4                             x 849.12
``pclk``         1      in   south  Metal2                             x 852.96
``clk_dsp``      1      in   south  Metal4                             x 856.80
===============  =====  ===  =====  =================================  ==================

Power grid and feed points of the memory derivative
---------------------------------------------------

The supply pins are TopMetal1 stripes, 4.0 um wide, built as in section
Power: Metal1 rails joined to them by via stacks, and Metal5 stripes over
the three SRAMs only (run 48's final DEF). The grid keeps
``ctr_compact``'s pitch. Stripes 2 to 12 are 11 full-height pairs at a
pitch of 151.2 um, each ``VSS`` stripe 4.0 um west of its ``VDD`` stripe.
The westmost ``VSS`` and the eastmost ``VDD`` centre lines lie 62.24 um
inside the core's west and east edges. Stripe 1 is the short pair in the
strip, 54.72 um wide, between the core's west edge and macro 0. It spans
y 691.11 to 828.45 um, beside macro 0 (y 709.04 to 827.82 um). Its ``VSS``
stripe lies 5.12 um east
of its ``VDD`` stripe, the other way round from the full pairs. The table is
written by ``scripts/pin_table.py`` from run 48's final DEF.

======  =============  ================  =============  ================
stripe  ``VDD`` x, um  ``VDD`` y, um     ``VSS`` x, um  ``VSS`` y, um
======  =============  ================  =============  ================
1       35.84          691.52 to 828.04  44.96          691.11 to 828.45
2       87.52          11.12 to 828.04   79.52          10.71 to 828.04
3       238.72         11.12 to 828.04   230.72         10.71 to 828.04
4       389.92         11.12 to 828.04   381.92         10.71 to 828.04
5       541.12         11.12 to 828.04   533.12         10.71 to 828.04
6       692.32         11.12 to 828.04   684.32         10.71 to 828.04
7       843.52         11.12 to 828.04   835.52         10.71 to 828.04
8       994.72         11.12 to 828.04   986.72         11.12 to 828.04
9       1145.92        11.12 to 828.04   1137.92        11.12 to 828.04
10      1297.12        11.12 to 828.04   1289.12        11.12 to 828.04
11      1448.32        11.12 to 828.04   1440.32        11.12 to 828.04
12      1599.52        11.12 to 828.04   1591.52        11.12 to 828.04
======  =============  ================  =============  ================

The derivative's drop figure assumes the chip's TopMetal2 straps as in
section Power: three horizontal straps over the block with vias at each
crossing, here at 1/6, 1/2 and 5/6 of the derivative's die height. Each
crossing is a feed point at the stripe's centre line, 34 a net
(``signoff/ctr_pair_power.toml``, generated by ``make power_sources
VARIANT=pair`` from the grid stage's DEF). Only the 5/6 strap crosses the
short pair, which therefore has one feed point a net. Runs 49 and 49g read
this file. ``scripts/power_sources.py`` on run 48's grid DEF and on its
final DEF writes the committed file byte for byte.

===========  ===========  ==========  ==========
strap        y, um        VDD points  VSS points
===========  ===========  ==========  ==========
1/6 height   139.86       11          11
1/2 height   419.58       11          11
5/6 height   699.30       12          12
===========  ===========  ==========  ==========

SRAMs of the memory derivative
------------------------------

The macros stand in two rows: macros 0 and 1 in the north row, macro 2 in
the south row. The positions and orientations
are those of run 48's final DEF (orientations ``N`` and ``FS``, which the
flow's reports name R0 and MX) and of ``reports/targets_place.rpt`` of run
48. Each macro is 784.48 x 118.78 um (93,180.5 um2, the datasheet's).

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 12 22

   * - instance
     - channels, bits 31:0 and 63:32
     - lower-left corner, um
     - orientation
     - pins face
   * - ``g_pair.u_sram.g_macro[0].u_pair.u_macro``
     - 0, 1
     - 72.00, 709.04
     - R0
     - south, flush with the north core edge
   * - ``g_pair.u_sram.g_macro[1].u_pair.u_macro``
     - 2, 3
     - 876.96, 709.04
     - R0
     - south, flush with the north core edge
   * - ``g_pair.u_sram.g_macro[2].u_pair.u_macro``
     - 4, 5
     - 876.96, 11.34
     - MX
     - north, flush with the south core edge

Macros 0 and 1 are 20.48 um apart, and macro 2 stands in macro 1's column.
At placement no cell lies within 10 um of a macro
(``reports/targets_place.rpt`` of run 48).

Ties and the chip's memory test
-------------------------------

Each macro sits behind the wrapper ``ctr_sram_pair``. From release 1.7 the
memory test drives its BIST port as in block ``ctr`` (section SRAM BIST),
through the wrapper's ``u_port`` (``ctr_mbist_port``) with ``WIDTH`` 64.
The function's bit mask differs from the block's: it selects the half of
the channel that writes.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - SRAM pin
     - driver
     - note
   * - ``A_CLK``, ``A_BIST_CLK``
     - ``clk_dsp``, one net
     - two sinks of the ``clk_dsp`` tree
   * - ``A_BIST_EN``
     - a flip-flop of ``u_port``, through an AND gate with ``!test_mode``
     - 1 selects the BIST port; held at 0 while ``test_mode`` is 1
   * - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``
     - flip-flops of ``u_port``
     -
   * - ``A_BIST_DIN``, ``A_BIST_BM``
     - gates after flip-flops of ``u_port``
     - 64 bits each
   * - ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``
     - the merge of the two channels' input registers
     - the function's port
   * - ``A_DLY``
     - tie 1
     - the datasheet's setting: tie to 1
   * - ``A_BM[31:0]``, ``A_BM[63:32]``
     - the low and the high channel's write enable
     - a write changes its channel's half only

Up to release 1.6 the BIST inputs were tied to 0: in run 48's final netlist
an ``sg13g2_tielo`` drives each of the 141 bits of the BIST inputs of each
macro and an ``sg13g2_tiehi`` drives its ``A_DLY``. The chip's memory test
controller could not reach the three macros, and the arrays were reached
only through the function.

For a chip's memory test from release 1.7 this means:

* The chip's test controller runs the sequence of section SRAM BIST. The
  derivative has three macros: ``MBIST_STATUS`` reads 0x00130000 after
  reset (``NUM_MACROS`` 3, bit 20 set for 64-bit words) and 0x00130002
  after a passed test. ``MBIST_RESULT[0]`` to ``MBIST_RESULT[2]`` lie at
  0x340 to 0x348; 0x34C to 0x354 are unmapped.
* The test takes 7,179 ``clk_dsp`` cycles, as in block ``ctr``: 50.54 us at
  7.04 ns and 44.87 us at 6.25 ns, plus the crossings.
* Macro m is ``g_pair.u_sram.g_macro[m].u_pair.u_macro``. The lowest
  failing bit ranges over 0 to 63. Bits 0 to 31 lie in the low channel's
  half and bits 32 to 63 in the high channel's (section Word layout).
* The test reads the macro word through the two channels' capture
  registers, ``{capture[high], capture[low]}`` by the channel map, so
  ``A_DOUT`` keeps its one load. At ``NUM_CH`` 5 the high half of macro 2
  has no capture register, and only its bits 31:0 are compared. The layout
  is built at ``NUM_CH`` 6.
* The merge gates (the OR of the enables, the address select and the bit
  mask's halves) are not reached by the test, nor is the macro's function
  port. The function's bench runs cover them; in production they are not
  tested.
* The datasheet lists no repair or redundancy pin, and the macro has no
  repair. A chip's repair flow has nothing to program for this block.
* The sequencer keeps two quiet edges on each side of each change of
  ``A_BIST_EN``, as the datasheet asks. The assertion in ``ctr_sram_pair``
  checks them in every bench run in which ``test_mode`` is 0.
* No register reads an SRAM word. A word reaches the ports only through
  the peak index ``PEAK[c]`` and the carrier that it seeds, and the test's
  result only through ``MBIST_STATUS`` and ``MBIST_RESULT[m]``.
* The plan estimates the test's power at about 24 mW at 142 MHz and 27 mW
  at 160 MHz on top of the workload's (three 256x64, typical Liberty,
  before layout). The derivative takes 42.45 mW during the test (23.72 mW
  in its three SRAMs) with a static drop of 0.131% (section SRAM BIST).
* The scan chains cover the registers around each macro, not its array.

Word layout
-----------

Macro ``m`` holds a low channel in bits 31:0 and a high channel in bits
63:32, at the same address. The word of sweep step ``k`` (``acq_step``) of
a channel lies at address ``k``. A sweep of ``K`` steps (``KM1`` + 1, at
most 256) uses addresses 0 to ``K`` - 1. At ``NUM_CH`` 6, the layout's
channel count, channel ``2m`` lies in bits 31:0 and channel ``2m + 1`` in
bits 63:32 of macro ``m``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - ``NUM_CH``
     - macros
     - macro 0 (bits 31:0, 63:32)
     - macro 1 (bits 31:0, 63:32)
     - macro 2 (bits 31:0, 63:32)
   * - 6
     - 3
     - 0, 1
     - 2, 3
     - 4, 5
   * - 5
     - 3
     - 0, 1
     - 2, 3
     - 4, none
   * - 4
     - 2
     - 0, 2
     - 1, 3
     - --

Layout ``ctr_pair`` is built at ``NUM_CH`` 6. The rows for 5 and 4 are the
maps of ``ctr_sram_pairs`` at those channel counts, with ``(NUM_CH + 1) /
2`` macros. At 5, macro 2's high half is unused: its bit mask stays 0 and
its ``A_DOUT[63:32]`` is unread. At 4, the pairs are ``(m, m + 2)``, since
adjacent channels would give one macro two operations in one cycle
(Callirrhoe-CTR carrier and timing recovery: plan, section Memory
derivative, Slot schedule). The datasheet's section on the physical
organization names row address bits ``ADDR[8:2]``, which the 8-bit
``A_ADDR`` does not have, so these notes give no bit-cell map.

Clocks of the memory derivative
-------------------------------

The derivative's clocks, periods and modes are those of section Clocks. Its
trees are built from the same pins with the same settings. The insertion
delay that the chip sees is the mean clock arrival at the block's registers
of that clock (``clock_arrival_*`` of ``report.json``), measured by each
sign-off run on its own extraction at each corner. Runs 49 and 49g give the
same figures, in ``func`` and ``shift``.

=========  ============  ====================  ======================  ====================
clock      runs          slow (1.08 V, 125 C)  typical (1.20 V, 25 C)  fast (1.32 V, -40 C)
=========  ============  ====================  ======================  ====================
clk_dsp    49 and 49g    1.335 ns              0.845 ns                0.568 ns
pclk       49 and 49g    1.043 ns              0.665 ns                0.446 ns
clk_dsp    38 and 38g    1.370 ns              0.881 ns                0.601 ns
pclk       38 and 38g    1.041 ns              0.664 ns                0.447 ns
=========  ============  ====================  ======================  ====================

Both trees reach 4,839 clock pins in the ``clocks`` check of runs 49 and
49g, against 4,842 in runs 38 and 38g: three SRAM clock pins in place of
six. The chip must take the derivative's insertion delays with the
derivative, not those of ``ctr_compact`` or block ``ctr``.

The sign-off's ``clock_skew_ns``, the spread of the arrivals at the 3,905
``clk_dsp`` flip-flops at the slow corner, is 0.161 ns in runs 49 and 49g,
against 0.152 ns in runs 38 and 38g. The plan expected 0.10 to 0.16 ns.
The skew below is in ``func``. The port register offsets are the largest
offset of a port register's clock from the mean arrival of its clock, from
runs 49 and 49g (the same figures) and runs 38 and 38g. The flip-flop
figures are those of ``make measure`` on runs 48 and 37, on the flow's own
extraction at the slow and fast corners only (``reports/clock_skew_*.rpt``).
``make measure_g160`` gives the same figures on run 48.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 26 26

   * - clock
     - corner
     - port registers, runs 49 and 49g
     - port registers, runs 38 and 38g
     - flip-flops, earliest to latest and skew (run 48)
     - flip-flops, earliest to latest and skew (run 37)
   * - ``clk_dsp``
     - slow
     - 0.080 ns
     - 0.041 ns
     - 1.238 to 1.403 ns, 0.166 ns
     - 1.294 to 1.436 ns, 0.142 ns
   * - ``clk_dsp``
     - typical
     - 0.036 ns
     - 0.027 ns
     - --
     - --
   * - ``clk_dsp``
     - fast
     - 0.016 ns
     - 0.026 ns
     - 0.538 to 0.608 ns, 0.070 ns
     - 0.593 to 0.645 ns, 0.051 ns
   * - ``pclk``
     - slow
     - 0.032 ns
     - 0.028 ns
     - 1.032 to 1.084 ns, 0.052 ns
     - 1.027 to 1.074 ns, 0.047 ns
   * - ``pclk``
     - typical
     - 0.031 ns
     - 0.032 ns
     - --
     - --
   * - ``pclk``
     - fast
     - 0.021 ns
     - 0.023 ns
     - 0.442 to 0.472 ns, 0.030 ns
     - 0.443 to 0.471 ns, 0.027 ns

The largest ``clk_dsp`` port register offset of runs 49 and 49g lies at
``u_in.s0_i[4]``, whose clock arrives at 1.255 ns against the mean of
1.335 ns (slow corner). The flow counts 3,905 ``clk_dsp`` flip-flops and
931 ``pclk`` flip-flops, spare flip-flops included, as in run 37. In run 48
the clock pins of macros 0, 1 and 2 arrive 0.066, 0.040 and 0.050 ns before
the mean of the ``clk_dsp`` flip-flops at the slow corner, and 0.037, 0.017
and 0.022 ns before it at the fast corner (flow's extraction). In run 37 the
six SRAM clock pins arrived between 0.034 and 0.054 ns (slow) and between
0.013 and 0.026 ns (fast) before that mean.

Timing of the memory derivative
-------------------------------

=====================================  ===========  ===========  ===========  ===========
figure                                 run 49,      run 49g,     run 38,      run 38g,
                                       142 MHz      160 MHz      142 MHz      160 MHz
=====================================  ===========  ===========  ===========  ===========
setup WNS, ``func``, slow corner       +0.895 ns    +0.105 ns    +0.910 ns    +0.120 ns
hold WNS, ``func``, fast corner        +0.125 ns    +0.125 ns    +0.126 ns    +0.126 ns
=====================================  ===========  ===========  ===========  ===========

In runs 49 and 49g the worst setup path runs from ``u_in.s0_select[0]`` to
``u_tnco.s1_tacc[19]``, and the worst hold path from ``in_q[1]`` to
``u_in.s0_q[1]``. In run 49g the worst read of an SRAM, from macro 1 into
``u_acq.capture[3][24]``, has +0.108 ns, and the path from
``u_acq.capture[0][0]`` through the channel select into
``u_cloop.s7_carrier[29]`` has +0.114 ns (``setup.rpt`` of mode ``func``,
slow corner). The plan expected about +0.104 ns on the read.

``make regfile VARIANT=pair THREADS=8 SIGNOFF_OUT=build/signoff/r49`` and
``make regfile_g160`` with the same arguments (run 49g's folder reached as
``build/signoff/r49_g160``, the name that target reads) timed ``u_ctx`` port by
port on run 48's final netlist with the parasitics of runs 49 and 49g, at
60f5fca. Setup is at the slow corner and hold at the
fast corner; hold is the same at both grades. In each session the block's
worst slack equals the sign-off's ``report.json`` (difference 0.0000 ns).

==========  ==================  ==================  ==================
port        setup, 142 MHz, ns  setup, 160 MHz, ns  hold, fast, ns
==========  ==================  ==================  ==================
RA          0.895               0.105               0.248
RB          0.944               0.154               0.243
RC          3.383               2.593               0.216
RD          0.923               0.133               0.187
WA          5.504               4.714               0.137
WB          2.518               1.728               0.227
WC          1.840               1.050               0.192
WA gate     3.997               3.207               0.550
WB gate     2.911               2.121               0.402
WC gate     3.411               2.621               0.625
==========  ==================  ==================  ==================

Read port RA holds the file's worst setup slack and the block's worst
setup slack at both grades (0.895 and 0.105 ns), against RD at 0.915 and
0.125 ns in run 37.

Power by group of the memory derivative
---------------------------------------

Runs 49 and 49g report the power as runs 38 and 38g do (section Power by
group and unit): typical corner (1.20 V, 25 C), mode ``func``,
``workload`` with ``clk_dsp`` at 7.04 ns at 142 MHz and ``g160_workload``
with ``clk_dsp`` at 6.24 ns at 160 MHz, without glitch power.

==============  ===========  ===========  ===========  ===========
group, mW       run 49,      run 49g,     run 38,      run 38g,
                142 MHz      160 MHz      142 MHz      160 MHz
==============  ===========  ===========  ===========  ===========
internal        22.42        25.21        22.68        25.51
switching       14.50        16.29        14.93        16.79
leakage         0.009        0.009        0.009        0.009
clock           4.81         5.41         5.12         5.75
sequential      15.86        17.84        15.90        17.89
combinational   16.26        18.25        16.60        18.67
macro (SRAMs)   0.004        0.004        0.001        0.001
total           36.93        41.50        37.62        42.31
==============  ===========  ===========  ===========  ===========

The derivative takes 1.84% less than ``ctr_compact`` at 142 MHz and 1.91%
less at 160 MHz. Its signal wire is 1,870,630 um against 1,955,444 um
(``wire_length_um`` of runs 49 and 38), and its wire capacitance at the
typical corner 260.9 pF against 272.7 pF. The plan expected 1,900,000 to
1,960,000 um of signal wire.

The macro group is 0.0043 mW in runs 49 and 49g, against 0.0010 mW in runs
38 and 38g. In run 49 each 256x64 has 0.198 uW of leakage, the datasheet's
198 nW. Their internal power is 1.85, 0.93 and 0.94 uW for macros 0, 1 and
2 (``power/instances.tsv`` of run 49). This section does not trace these
figures. The plan's estimate of the macros' own power from the datasheets
is larger: "an access costs 37.73 pJ in the 256x32 and 72.56 pJ in the
256x64 (total typical power, 1.20 V, 25 C, in uW/MHz), and leakage is 99.0
and 198.0 nW a macro", which gives "about 23.5 against 44.6 uW, +0.021 mW,
0.06% of the block's 37.62 mW (run 38)" for ``workload`` at 142 MHz
(Callirrhoe-CTR carrier and timing recovery: plan, section Memory
derivative, Area and the macros' own power). It is an estimate, not a
measurement.

IR drop of the memory derivative
--------------------------------

The limit is the specification's 3% per rail. Runs 49 and 49g judge the
drop as runs 38 and 38g do (section IR drop), with each rail held ideal at
the 34 feed points of ``signoff/ctr_pair_power.toml``.

==========  ================  ================  ================  ================  =====
figure      run 49, 142 MHz   run 49g, 160 MHz  run 38, 142 MHz   run 38g, 160 MHz  limit
==========  ================  ================  ================  ================  =====
power       36.9 mW           41.5 mW           37.6 mW           42.3 mW           --
VDD drop    0.172% (2.07 mV)  0.193% (2.32 mV)  0.202% (2.42 mV)  0.227% (2.72 mV)  3%
VSS drop    0.237% (2.84 mV)  0.265% (3.17 mV)  0.158% (1.90 mV)  0.178% (2.14 mV)  3%
==========  ================  ================  ================  ================  =====

The drop of each rail is from the run's ``ir`` check. In runs 49 and 49g
the worse rail is ``VSS``, whose drop is ``ir_drop_pct`` and
``ir_drop_mv`` of ``report.json``; in runs 38 and 38g it was ``VDD``. The
worst ``VSS`` drop lies at ``output8168`` (1660.77, 426.93 um), the output
buffer of ``out_q[6]`` at the east core edge, 69 um east of the eastmost
``VSS`` stripe. The worst ``VDD`` drop lies at the ``clk_dsp`` tree buffer
``clkbuf_3_0_0_clk_dsp`` (132.72, 295.35 um). Both places are the same in
runs 49 and 49g. The plan expected 0.2% to 0.25% on the worse rail at
160 MHz, and run 49g gives 0.265%. The chip's drop up to the feed points
adds to these figures, as in section IR drop.

Spare cells and scan chains of the memory derivative
----------------------------------------------------

``flow/spares.tcl`` places 42 groups of the cells of section Spare cells in
run 48: 798 cells and 9,449.4 um2, 1.52% of the placed logic's
623,582.1 um2 before them (``reports/spares.rpt``). Twelve groups lie by the
APB register bank, two by the port registers of the west, east and south
edges each, and 24 on an 8 by 4 grid over the core. The derivative uses no
spare. Its 588 spares that are not ties are free, and their open outputs
are the 588 drivers without parasitics of the SPEF check.

Run 48 has nine chains: chains 0 to 6 of 485 flip-flops, chain 7 of 482
and chain 8 of 917, 4,794 in all, the lengths of the other layouts. The
project's scan flush on run 48's final netlist traced the nine chains and
shifted them with no mismatch (``SCAN PASS 9 chains, 949 shifts at
20.0 ns``).

Signals are routed on Metal2 to Metal5 (``wire_length_*`` of run 49), and
the abstract LEF has obstructions on Metal1 to TopMetal1 and none on
TopMetal2. The GDS holds no metal fill. Run 48's rows hold 41,332 filler
cells. The chip's fill and density check cover the block as in section
Layers and fill left to the chip.

What holds for the memory derivative
------------------------------------

The derivative's RTL is the block's but for the memory organization, and
its constraint files are the block's. Its synthesized netlist has 36,885
cells against 37,086 (``synth_cells`` of runs 49 and 38), with 4,794
registers in both. The following hold for it unchanged: the ports and
registers of Callirrhoe-CTR ports and registers, and the sections
Constraints by mode, Timing exceptions, Port budgets, Drivers and loads,
Reset, Test (ports, modes and use), Latencies (the cycle counts) and
Carrier acquisition. The clock gates and their enables of section Power,
Clock gates are RTL and hold too; run 48 has 41 clock gates. Section SRAM
BIST holds from release 1.7 for the sequence, the duration, the coverage,
scan and the test's timing; section Ties and the chip's memory test gives
the derivative's macros, register values and bit ranges.

Runs 49 and 49g counted 14 exceptions over the two modes of each grade, on
14,738 excepted endpoints of 29,802, with the largest ``set_max_delay`` at
7.04 ns (run 49) and 6.25 ns (run 49g). Their bench passed all 16 items and
measured an output latency of 7 cycles, a loop latency of 12 cycles and 1.0
sample per cycle. The project's netlist latency run on run 48's final
netlist gave the same over 60,000 cycles and 49,695 interpolants of
``workload`` at 7.04 ns (``NETLIST LATENCY PASS``).

The figures measured on a layout in the other sections do not describe
this derivative. For it, the figures of this section apply.
