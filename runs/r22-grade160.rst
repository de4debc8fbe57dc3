Runs 22 and 23: release 1.2's layout at both speed grades
=========================================================

Run 22 is the layout of release 1.2: the RTL with release 1.1's APB change
folded in (49b9bd1), synthesized and laid out with ``clk_dsp`` at 6.25 ns
(``constraints/ctr_flow.sdc``) in the outline frozen at RTL freeze, with the
floorplan, grid, pin plan, clock trees and spare cells of release 1.1. It was
built in ``build/ctr`` by::

    make finish THREADS=8

at 083a6b0 (the last build, about four minutes from synthesis to GDS). Every
commit from bcadf69 on builds the same layout: the final DEF of the build at
083a6b0 equals, byte for byte, the DEF that sign-off run 22 (``g2``) read
from the build at bcadf69. ``runs/r22-routed.png`` shows it (``make
picture``). Whole sign-off runs of that build at bcadf69 (``g2-142``,
``g2-160``) were stopped in DRC when runs 23 started; until then every
other check had passed, save the 160 MHz power check, which took the
142 MHz workload (design review G-1; ``--only power`` with the grade's
workload then passed, ``g2-160-power``).

Runs 23 and 23g judged it from the checkout at 2f7af8c, side by side, each
with ``--record`` (23g from a worktree of the same commit, whose rows of
``runs/signoff.csv`` were merged into the checkout's, committed as
9b8d160)::

    signoff run signoff/ctr.toml -j 8 --record -D build=build/ctr --out build/signoff/r23-142
    signoff run signoff/ctr_g160.toml -j 8 --record -D build=build/ctr --out build/signoff/r23-160

Each took about 44 minutes (14:56 to 15:40), most of it in DRC.

Verdicts
--------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ctr_g160: 30 passed; not applicable: frozen, rebuilt, levels, record

The check ``record`` is not applicable in a ``--record`` run. Run 23g's
report gives ``period_clk_dsp_ns`` 6.25 and ``max_delays_ns`` 6.25; its
power comes from ``+test=g160_workload +period_ns=6.24`` (the workload
generated at 160 MHz), run 23's from the bench's ``workload`` at 7.04 ns.

Closure at 6.25 ns
------------------

The flow's figures at the slow corner (setup) and the fast corner (hold),
``clk_dsp`` at 6.25 ns, from the stage reports in ``build/ctr/reports``:

=====================  ===============  ===============  ==========================
stage                  setup WNS, slow  hold WNS, fast   parasitics
=====================  ===============  ===============  ==========================
synthesis              -1.358 ns        --               ideal clocks, fan-out wires
placement              +0.157 ns        -0.323 ns        placement estimate
clock trees            +0.114 ns        +0.101 ns        placement estimate
global route           +0.104 ns        +0.100 ns        global-route estimate
detailed route         +0.103 ns        +0.100 ns        global-route estimate
ECO, first route       +0.046 ns        +0.088 ns        flow's extraction
ECO (bcadf69)          +0.107 ns        +0.136 ns        flow's extraction
=====================  ===============  ===============  ==========================

The global route left 3 gcell edges over the adjusted capacity, each with
free tracks (GRT-9010), and no overflow after its reroute passes. The
detailed router reported no DRC marker, and antenna checks found no
violation.

On the first route the ECO stage repaired nothing, since its bar was setup
slack 0. The sign-off command's timing group (``--only timing``, run ``g1``)
then read -0.113 ns at 6.25 ns on one endpoint of 9,870:
``u_acq.s6_acq[46]`` to ``u_cloop.s7_carrier[5]``, where
``u_cloop._5877_`` (``sg13g2_o21ai_1``) drives 60 fF with a 0.93 ns slew
(0.768 ns) into ``u_cloop._5935_`` (``sg13g2_a21oi_2``, 53 fF, 0.625 ns).
The flow's nominal extraction read +0.046 ns for the block there. bcadf69
makes the ECO stage repair to a setup margin of 0.2 ns; the timing group
then passed (run ``g2``, +0.066 ns). The plan's section Speed grade 160 MHz
gives the fixes planned from run 18's paths; the layout met without useful
skew, placement regions or RTL changes.

Figures
-------

Run 18 is release 1.1's base layout at 142 MHz. The table is the output of::

    python3 scripts/compare_runs.py "run 18, 142 MHz=build/signoff/r18/report.json" \
        "run 23, 142 MHz=build/signoff/r23-142/report.json" "run 23g, 160 MHz=build/signoff/r23-160/report.json"

==========================  ===============  ===============  ================
figure                      run 18, 142 MHz  run 23, 142 MHz  run 23g, 160 MHz
==========================  ===============  ===============  ================
verdict                     PASS             PASS             PASS
clk_dsp period, func        7.04 ns          7.04 ns          6.25 ns
cells after synthesis       36,194           36,868           36,868
placed cells                42,678           44,120           44,120
registers                   4,784            4,794            4,794
standard-cell area          658,939 um2      670,940 um2      670,940 um2
setup WNS, func, slow       +0.342 ns        +0.856 ns        +0.066 ns
setup WNS, func, typ        +2.370 ns        +2.410 ns        +1.750 ns
setup WNS, func, fast       +2.915 ns        +2.902 ns        +2.335 ns
setup WNS, shift, slow      +1.646 ns        +2.481 ns        +1.691 ns
hold WNS, func, fast        +0.090 ns        +0.119 ns        +0.119 ns
hold WNS, func, slow        +0.314 ns        +0.406 ns        +0.406 ns
hold WNS, shift, fast       +0.090 ns        +0.119 ns        +0.119 ns
longest set_max_delay       7.04 ns          7.04 ns          6.25 ns
clk_dsp mean arrival, slow  1.440 ns         1.437 ns         1.437 ns
clk_dsp mean arrival, fast  0.618 ns         0.618 ns         0.618 ns
clock skew                  0.138 ns         0.115 ns         0.115 ns
power, workload, typical    45.6 mW          45.7 mW          51.2 mW
static IR drop, worst rail  0.069 %          0.062 %          0.070 %
DRC violations              0                0                0
router violations           0                0                0
output latency              7 cycles         7 cycles         7 cycles
loop latency                12 cycles        12 cycles        12 cycles
samples per cycle           1.0              1.0              1.0
==========================  ===============  ===============  ================

Slow corner is ``slow_1p08V_125C`` with maximum RC, fast corner
``fast_1p32V_m40C`` with minimum RC, typical ``typ_1p20V_25C``, all with 5%
OCV. Power and IR drop are at the typical corner on the workload of each
grade; the static IR drop is that of the worst rail (0.74 mV at 142 MHz,
0.84 mV at 160 MHz, against 3%). Both runs pass LVS (10 of 10 items), DRC
(the kit's deck and its extra rules, 0 violations), antenna, gate-level
simulation of every bench run on the synthesized and final netlists (24 of
24), coverage (99.9% of lines, 98.3% of branches), mutants (28 of 30, 20 of
20 in control logic) and the seven planted faults.

The worst setup path at both grades runs from ``u_in.s6_select[4]`` to
``u_cloop.s7_carrier[24]`` (+0.856 ns at 7.04 ns, +0.066 ns at 6.25 ns,
slow corner). The worst hold path at both runs from
``u_ctx.g_channel[1].stored_c[55]`` to ``u_acq.s6_acq[46]`` (+0.119 ns,
fast corner).

The project's measurements of run 22 (``make measure`` and ``make
measure_g160`` on ``build/ctr``, flow's extraction):

==========================================  ==================  ==================
figure                                      142 MHz             160 MHz
==========================================  ==================  ==================
utilization after routing (cells, SRAMs)    59.44%              59.44%
standard-cell area, no fill                 670,940 um2         670,940 um2
hold buffers, share of cell area            925, 1.53%          925, 1.53%
spare cells                                 42 groups, 798      42 groups, 798
                                            cells, 9,449 um2    cells, 9,449 um2
                                            (1.50%)             (1.50%)
``clk_dsp`` insertion, slow, min/mean/max   1.339/1.408/1.481   the same
``clk_dsp`` skew at the flops, slow, fast   0.142, 0.055 ns     the same
``pclk`` insertion, slow, mean; skew        0.791 ns; 0.036 ns  the same
stage slack, slow, stages 1 to 7            0.969 ns or more    0.179 ns or more
stage slack, slow, SRAM capture registers   0.897 ns            0.107 ns
==========================================  ==================  ==================

The tree is the same at both grades: only the period moves. The SRAM clock
pins arrive 0.038 to 0.076 ns before the flops' mean at the slow corner.
The spare cells follow ``flow/spares.tcl`` as in release 1.1; the density
grid gave 24 groups in logic, one more than in run 18 (41 groups there).

The output latency is 7 cycles (49.28 ns at 142 MHz, 43.75 ns at 160 MHz)
and the loop latency 12 cycles (84.48 ns, 75.00 ns), from the bench's
``workload`` run on the RTL and the final netlist.
