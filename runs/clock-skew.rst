Run 46: the sign-off's clock skew of both layouts traced
=========================================================

Sign-off gives ``clock_skew_ns`` = 0.101 ns for release 1.3's layout ``ctr``
(run 27, judged by runs 41 and 41g) and 0.152 ns for the derivative
``ctr_compact`` (run 37, judged by runs 41c and 41cg), at the same tree
settings. Release 1.4 left the rise untraced (runs/r37-release.rst, section
Clocks). Run 46 traces it on the builds and sign-off runs of run 41 (commit
f7c6ff0). Figures below are in ns at the slow corner ``slow_1p08V_125C``,
mode ``func``, clock ``clk_dsp``, rising edge, unless a line says otherwise.

What was run
------------

Run 46 was made at 33ef475 on 2026-12-21, from 03:16:55 to 03:19:49 UTC, in
``/var/cache/ctr-build/skew/run46``. It wrote nothing in the builds or
sign-off runs. The inputs are run 41's:

==========  ===================================================  ==========================================
run         layout (``BUILD``)                                   sign-off run (``SIGNOFF_OUT``)
==========  ===================================================  ==========================================
41          ``rel41/build/ctr/signoff-build``                     ``rel41/build/signoff/r41``
41g         ``rel41/build/ctr/signoff-build``                     ``rel41/build/signoff/r41_g160``
41c         ``rel41/build/ctr_compact/signoff-build``             ``rel41/build/signoff/r41_compact``
41cg        ``rel41/build/ctr_compact/signoff-build``             ``rel41/build/signoff/r41_compact_g160``
==========  ===================================================  ==========================================

``rel41`` stands for ``/var/cache/ctr-build/rel41``. For each row::

    make skew_trace BUILD=LAYOUT SIGNOFF_OUT=RUN SKEW_TRACE=run46/skew_trace_NAME.rpt

``make skew_trace`` runs ``scripts/skew_trace.tcl`` in openroad, the timer
that the sign-off runs (``SIGNOFF_TIMER``, 4 threads). Each took 46 to
59 s and ended with exit 0. For each layout, ``scripts/stage_skew.tcl`` then
timed the same paths in laypnr on the flow's clock stage (``clock.odb``,
placement estimate) and on the final stage (``final.odb``, the flow's own
extraction ``final_slow.spef``, capacitance at 1.12)::

    DATABASE=LAYOUT/clock.odb SPEF=estimate SDC=constraints/ctr_func.sdc \
        SRAM_CELL=RM_IHPSG13_1P_256x32_c2_bm_bist CLOCK=clk_dsp \
        TRACE=run46/skew_trace_NAME.rpt REPORT=run46/stage_skew_LAYOUT_clock.rpt \
        laypnr -no_splash -threads 2 -exit scripts/stage_skew.tcl

and the same with ``DATABASE=LAYOUT/final.odb SPEF=LAYOUT/final_slow.spef``.
Each took 3 to 5 s and ended with exit 0.

What the figure is
------------------

``signoff help timing`` lists ``clock_skew_ns`` among the figures of the
``clocks`` check, and ``signoff help levels`` says that it counts only the
block's own registers, not macros' pins. The help does not define it
further. The run's timing folder shows the rest. The sign-off's session of
each mode and corner (``timing/MODE/CORNER/sta.tcl``, openroad) writes one
``sink`` line for each register clock pin of each clock to ``sta.tsv``. Its
latency is taken midway between the early and the late arrival of the
register's active edge, with the constraints' 5% derates. The sign-off's
helper, which the constraints source (``/opt/signoff/sdc.tcl``), says in its
comment that macros, clock gates and dividers are no sinks.

In runs 41 and 41c the figure equals the latest minus the earliest ``sink``
of ``clk_dsp`` in ``timing/func/slow_1p08V_125C/sta.tsv``, to 1e-6 ns. Mode
``shift`` at the same corner gives the same two pins and the same figure. No
other clock or corner gives it. The figure is therefore a spread of
arrivals over 3,905 registers (the ``clk_dsp`` flip-flops, spare flip-flops
included). It is no launch and capture pair over timed paths. The six SRAM
clock pins and the 38 ``clk_dsp`` clock gates are not in it. The mean of the
same sinks is ``clock_latency_ns``.

The script's own session, set up from the run's own inputs as the sign-off's
session, gave each of the four pins below the sign-off's latency to 1e-6 ns.

The pair behind each figure
---------------------------

=======================  ==================================================  ==================================================
figure                   run 41, ``ctr``                                     run 41c, ``ctr_compact``
=======================  ==================================================  ==================================================
``clock_skew_ns``        0.100873                                            0.151947
mean of 3,905 sinks      1.4585                                              1.3699
earliest sink            ``u_acq.sram_read_enable[3]$_DFF_PP0_/CLK``,        ``spare_grid03_dff0/CLK``, 1.2880
                         1.4016
latest sink              ``u_ctx.g_channel[4].stored_b[6]$_DFF_PP0_/CLK``,   ``u_ctx.g_channel[1].stored_c[176]$_DFFE_PP0P_/CLK``,
                         1.5025                                              1.4400
earliest, below mean     0.0569                                              0.0819
latest, above mean       0.0440                                              0.0701
clock gate above latest  ``u_ctx.g_channel[4].u_gate_b``                     ``u_ctx.g_channel[1].u_gate_c``
paths part at            output of ``clkbuf_leaf_9_clk_dsp``, level 5,       output of ``clkbuf_1_0__f_clk_dsp``, level 2,
                         1.0405                                              0.3928
from there, earliest     2 stages, 0.3612                                    6 stages, 0.8952
from there, latest       3 stages, 0.4620                                    5 stages, 1.0472
=======================  ==================================================  ==================================================

Level 0 is the port ``clk_dsp``. Runs 41g and 41cg read the same pairs,
latencies and paths: the grade does not move the clock arrivals.

Layout ctr (run 41)
~~~~~~~~~~~~~~~~~~~

Both paths run through the port, ``clkbuf_0_clk_dsp`` (``sg13g2_buf_8``),
``clkbuf_1_0__f_clk_dsp``, ``clkbuf_leaf_0_clk_dsp``,
``clkbuf_leaf_4_clk_dsp`` and ``clkbuf_leaf_9_clk_dsp`` (each
``sg13g2_buf_16``). The last drives four loads over 1,017 um (134.4 fF of
wire). From its output:

==============================================  ==================  ======  ======  ======  ======  =======
stage                                           master              in      cell    wire    fanout  wire fF
==============================================  ==================  ======  ======  ======  ======  =======
earliest: ``clkbuf_4_3__f_clk_dsp``             ``sg13g2_buf_16``   1.0726  0.1680  0.0164  7       93.1
earliest: ``clkbuf_leaf_26_clk_dsp``            ``sg13g2_buf_16``   1.2570  0.1381  0.0065  8       47.4
latest: ``u_ctx.g_channel[4].u_gate_b.u_cell``  ``sg13g2_slgcp_1``  1.0527  0.1860  0.0007  1       0.9
latest: ``clkbuf_0_u_ctx__0011_``               ``sg13g2_buf_8``    1.2393  0.1364  0.0039  3       12.7
latest: ``clkbuf_leaf_1_u_ctx__0011_``          ``sg13g2_buf_8``    1.3797  0.1202  0.0026  7       14.1
==============================================  ==================  ======  ======  ======  ======  =======

``in`` is the latency at the cell's clock input; ``cell`` is the delay to
its output; ``wire`` is the delay from there to the next stage or the sink,
on the net whose fanout and wire capacitance follow. The wire from
``clkbuf_leaf_9_clk_dsp`` takes 0.0321 ns to the earliest path's next cell
and 0.0122 ns to the gate. The gated side takes 0.4620 ns, the ungated side
0.3612 ns. The four loads of ``clkbuf_leaf_9_clk_dsp`` are the clock gates
``u_gate_b`` of channels 4 and 5 (20 registers each, 1.4927 to 1.5025 ns)
and two ``sg13g2_buf_16`` branches of 41 and 34 registers (1.4016 to
1.4530 ns). The figure is a local imbalance under one buffer.

Layout ctr_compact (run 41c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both paths run through the port, ``clkbuf_0_clk_dsp`` and
``clkbuf_1_0__f_clk_dsp`` (each ``sg13g2_buf_16``). The last drives the four
top branches of the tree over 988 um (134.5 fF of wire). From its output:

==============================================  ==================  ======  ======  ======  ======  =======
stage                                           master              in      cell    wire    fanout  wire fF
==============================================  ==================  ======  ======  ======  ======  =======
earliest: ``clkbuf_2_1__f_clk_dsp``             ``sg13g2_buf_16``   0.4176  0.1608  0.0157  3       85.7
earliest: ``clkbuf_3_1__f_clk_dsp``             ``sg13g2_buf_8``    0.5942  0.1253  0.0016  1       2.9
earliest: ``clkbuf_leaf_4_clk_dsp``             ``sg13g2_buf_16``   0.7211  0.1213  0.0175  7       71.1
earliest: ``clkbuf_4_0_0_clk_dsp``              ``sg13g2_buf_16``   0.8599  0.1392  0.0064  5       54.0
earliest: ``clkbuf_5_3__f_clk_dsp``             ``sg13g2_buf_8``    1.0055  0.1382  0.0048  7       27.7
earliest: ``clkbuf_leaf_35_clk_dsp``            ``sg13g2_buf_8``    1.1486  0.1356  0.0038  8       24.6
latest: ``clkbuf_leaf_0_clk_dsp``               ``sg13g2_buf_16``   0.4145  0.1682  0.0190  4       125.6
latest: ``u_ctx.g_channel[1].u_gate_c.u_cell``  ``sg13g2_slgcp_1``  0.6018  0.1889  0.0008  1       1.8
latest: ``clkbuf_0_u_ctx__0002_``               ``sg13g2_buf_8``    0.7915  0.2276  0.0256  6       165.0
latest: ``clkbuf_3_1__f_u_ctx__0002_``          ``sg13g2_buf_8``    1.0447  0.2010  0.0044  4       36.9
latest: ``clkbuf_leaf_6_u_ctx__0002_``          ``sg13g2_buf_4``    1.2501  0.1874  0.0025  8       15.5
==============================================  ==================  ======  ======  ======  ======  =======

The wire from ``clkbuf_1_0__f_clk_dsp`` takes 0.0249 ns to the earliest
path's next cell and 0.0217 ns to the latest's. The earliest side's six
cells average 0.137 ns; the latest side's five average 0.195 ns. The first
buffer below the gate, ``clkbuf_0_u_ctx__0002_``, drives 165.0 fF over a
span of 886 um and is the slowest stage of either path.

The registers below each top branch (sign-off's latencies):

=============================  =========  ======  ======  ======  ======  ===============
branch cell                    registers  min     mean    max     spread  box, um
=============================  =========  ======  ======  ======  ======  ===============
``clkbuf_leaf_0_clk_dsp``      1,037      1.3439  1.3922  1.4400  0.0960  1442 x 605
``clkbuf_leaf_1_clk_dsp``      1,347      1.3390  1.3784  1.4211  0.0821  1007 x 541
``clkbuf_2_0_0_clk_dsp``       90         1.3777  1.3806  1.3845  0.0068  276 x 140
``clkbuf_2_1__f_clk_dsp``      1,431      1.2880  1.3450  1.3809  0.0929  892 x 730
=============================  =========  ======  ======  ======  ======  ===============

``clkbuf_2_1__f_clk_dsp`` is the west branch: its registers lie from x = 17
to 910 um and hold all of ``u_farrow`` and ``u_cnco``, 102 of the 122 of
``u_in``, 113 of the 120 of ``u_derot`` and 678 of the 1,770 of ``u_ctx``. Each branch spreads by at most 0.096 ns
on its own. The west branch lies 0.047 ns below the latest register's
branch on the mean. Without it, the other 2,474 registers spread from
1.3390 to 1.4400 ns, by 0.1010 ns.

The six ``u_ctx`` clock gates ``u_gate_c`` drive 182 registers each, over
704 to 824 um by 472 to 510 um, through three buffer levels. In run 41c
their registers end between 1.3891 and 1.4400 ns, and channel 1's group is
the latest of the layout. In run 41 they end between 1.4692 and 1.4983 ns,
and the latest register lies behind ``u_gate_b`` of channel 4 (20
registers, 91 x 79 um).

By stage
--------

``scripts/stage_skew.tcl`` gives the same latencies in laypnr, the flow's
timer, on the flow's own parasitics. At the clock stage the tree stands as
built, on the placement estimate. The final stage's tree is the clock
stage's: no clock buffer was resized between ``clock.def`` and
``final.def``, and none moved by more than 2.9 um (a comparison of the two
DEFs' components, made for this record and not committed).

=====================================================  =====================  ==============================  ========
figure                                                 clock stage, estimate  final stage, flow's extraction  sign-off
=====================================================  =====================  ==============================  ========
``ctr``: spread of 3,905 registers                     0.0702                 0.1138                          0.1009
``ctr``: run 41's pair, latest less earliest           0.0701                 0.1032                          0.1009
``ctr``: earliest, from the parting point              0.3804                 0.3473                          0.3612
``ctr``: latest, from the parting point                0.4505                 0.4505                          0.4620
``ctr_compact``: spread of 3,905 registers             0.0732                 0.1483                          0.1519
``ctr_compact``: run 41c's pair, latest less earliest  0.0730                 0.1482                          0.1519
``ctr_compact``: earliest, from the parting point      0.9184                 0.8760                          0.8952
``ctr_compact``: latest, from the parting point        0.9914                 1.0242                          1.0472
``ctr_compact``: latest, gate output to register       0.6116                 0.6442                          0.6493
``ctr_compact``: cell ``clkbuf_0_u_ctx__0002_``        0.2123                 0.2366                          0.2276
``ctr_compact``: west branch, mean                     1.3583                 1.3227                          1.3450
``ctr_compact``: latest register's branch, mean        1.3631                 1.3651                          1.3922
=====================================================  =====================  ==============================  ========

At the clock stage the two trees were alike: 0.070 and 0.073 ns over the
same registers. The latest register lay in the same gated group as at
sign-off in both, and in ``ctr_compact`` it was the same register. The
four top branches of ``ctr_compact`` lay within 0.028 ns of each other on
their means, and the west branch 0.005 ns below the latest register's
branch. The tree builder's log of each build says the same (``clock.log``,
CTS-0912): a skew of 93.5 ps (``ctr``) and 92.3 ps (``ctr_compact``), "and
routing may add 44.8 ps" and "41.9 ps".

Cause
-----

The tree builder balanced both trees to about 0.07 ns on its placement
estimate. On the extracted wires of the routed layouts, the ungated
branches built of ``sg13g2_buf_16`` came out faster than on the estimate,
and the gated branches of ``u_ctx`` no faster or slower.

In ``ctr`` the earliest and the latest register part only at level 5,
under ``clkbuf_leaf_9_clk_dsp``. There the ungated side came out 0.033 ns
faster (flow's extraction) and the gated side (``u_gate_b`` of channel 4,
two ``sg13g2_buf_8`` on nets of 13 and 14 fF) unchanged. The figure rose
from 0.070 ns on the estimate to 0.101 ns at sign-off.

In ``ctr_compact`` they part at level 2, into different top branches, and
each side carries six or five levels of the change. The west branch
(``clkbuf_2_1__f_clk_dsp``, 1,431 registers) came out 0.042 ns faster from
the parting point. The branch behind ``u_ctx.g_channel[1].u_gate_c`` came
out 0.033 ns slower, 0.024 ns of it in ``clkbuf_0_u_ctx__0002_``, an
``sg13g2_buf_8`` that drives 165 fF over 886 um. The two changes add: the
figure rose from 0.073 ns on the estimate to 0.148 ns on the flow's
extraction and 0.152 ns at sign-off. The sign-off's rise from 0.101 to
0.152 ns is this: a west branch 0.047 ns early on its mean against the
branch of a large gated group with a weak first buffer on a long net.

The SRAM clock pins, the clock gates' own clock inputs and the outline do
not enter the figure directly. The outline enters through the tree: in
``ctr_compact`` the builder split the registers at level 2 into four
regions, and the latest and the earliest registers fell into different
ones.

What would lower it
-------------------

None of these was tried; no layout was built for this record.

* Balance the tree on the extracted wires. laypnr's ``repair_clock_tree``
  "evens out standing clock trees; if routed, reroutes and extracts"
  (``help repair_clock_tree``). The flow runs it at no stage.
* Delay the west branch of ``ctr_compact`` alone by 0.051 to 0.059 ns. The
  figure would then be that of the other 2,474 registers, 0.101 ns.
* Shorten the gated branch ``u_ctx.g_channel[1].u_gate_c``, 0.649 ns from
  the gate's output to its latest register: a stronger cell than
  ``sg13g2_buf_8`` on its first net (165.0 fF, 886 um), or its 182
  registers in a smaller box than 743 x 507 um.
* A tighter ``-max_skew`` acts on the builder's estimate. There the tree
  already read 0.073 ns over these registers, and the builder's log says
  that the 80 ps limit is taken up (CTS-0911).

The scripts on bad inputs
-------------------------

Each run below ended with a non-zero exit and an error line, and wrote no
report. The bad run folders are in ``/var/cache/ctr-build/skew/bad``, made
of links to run 41's files with one part changed.

* ``report.json`` without the figure ``clock_skew_ns`` (``make
  skew_trace``, exit 2)::

    Error: skew_trace.tcl, 36 skew_trace: .../bad/no_figure/report.json has no figure clock_skew_ns

* ``timing/func/slow_1p08V_125C/sta.tsv`` cut to its first 20,000 lines
  (``make skew_trace``, exit 2)::

    Error: skew_trace.tcl, 71 skew_trace: .../bad/cut_tsv/timing/func/slow_1p08V_125C/sta.tsv does not end
    with its end line: the sign-off's timing session did not finish

* Run 41 against the layout of ``ctr_compact`` (``make skew_trace
  BUILD=rel41/build/ctr_compact/signoff-build SIGNOFF_OUT=rel41/build/signoff/r41``,
  exit 2, 50 s)::

    Error: skew_trace.tcl, 348 skew_trace: this session does not repeat the sign-off's latency of
    u_acq.sram_read_enable[3]$_DFF_PP0_/CLK (1.401634 ns)

* ``scripts/stage_skew.tcl`` with a trace report whose ``pins of the``
  lines were removed (exit 1)::

    Error: stage_skew.tcl, 45 stage_skew: .../bad/trace_without_pins.rpt has no line 'pins of the earliest path: ...'

Limits of the trace
-------------------

* ``scripts/skew_trace.tcl`` reads the sign-off's own files: ``sink``
  lines and the end line of ``sta.tsv``, the ``set ::so::`` lines of
  ``sta.tcl`` and ``layout/export.tcl``, and ``report.json`` (version
  1.6d here). Where a later version changes them, the script stops with an
  error; it does not guess.
* The figure's definition comes from the run's reports and the helper's
  comment; the help does not state it. Only the slow corner and mode
  ``func`` were traced, since the figure comes from there. ``pclk`` was not
  traced.
* The clock and final columns of the stage table come from laypnr, the
  sign-off column from openroad. laypnr finds the six SRAM clock pins among
  the helper's sinks; ``scripts/stage_skew.tcl`` leaves them out by their
  master.
* The cause is shown on one pair of registers and on the top branches. It
  is not shown which wires of the west branch came out faster than the
  estimate, nor why.
