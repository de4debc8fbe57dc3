Runs 27 to 33: release 1.3's layout, power recovery at both speed grades
========================================================================

Run 27 is the layout of release 1.3: the RTL with 17 clock gates for power
(456c0d3), synthesized and laid out with ``clk_dsp`` at 6.25 ns
(``constraints/ctr_flow.sdc``) in the outline frozen at RTL freeze, with the
floorplan, grid, pin plan, scan chains and spare cells of release 1.2. The
ECO and finish stages extract the routed wires as sign-off's slow corner
(``flow/extraction.tcl``), and the ECO stage repairs to a setup margin of
0.02 ns (plan, Flow timing against sign-off timing). It was built in
``build/ctr`` by::

    make finish THREADS=8

at fafebe2, in about four minutes from synthesis to GDS. No commit from
fafebe2 to the release commit b73b500 changes ``rtl/``, ``constraints/``,
``flow/``, the synthesis script or ``tools/tools.mk``, so each builds the
same layout.
``runs/r27-routed.png`` shows it (``make picture``).

Runs 28 and 28g judged it from the checkout at fafebe2, side by side, each
with ``--record`` (rows ``ctr`` and ``ctr_g160`` of ``runs/signoff.csv``,
committed as 1a22f82)::

    signoff run signoff/ctr.toml -j 4 --record --out build/signoff/r28-ctr
    signoff run signoff/ctr_g160.toml -j 4 --record --out build/signoff/r28-ctr_g160

They took 75 and 73 minutes on a loaded machine, most of it in DRC. Their
bench, coverage and mutants items are those of fafebe2's bench list; the
release's bench list is judged by runs 32 and 33. The checkout's
``design.json`` changed while they ran, so their reports list the input
files of a later commit while their bench ran fafebe2's list. The power
workloads ``workload`` and ``g160_workload`` are the same at both commits.

Run 32 is ``make signoff THREADS=8 SIGNOFF_RUN=r32`` in a clean clone at
b73b500, the release commit: the layout rebuilt in the clone's own build,
both grades judged side by side, then every project script. Run 33 is
``signoff run signoff/ctr.toml --release`` from a worktree of b73b500 on the
layout of run 27. Run 29 is ``make signoff`` at 8ebdcbf. Their verdicts are
under Release runs.

Power judged before run 27
--------------------------

The clock gates were judged on a first full layout of 456c0d3, built in a
build folder of its own (``make finish BUILD=build/p1 THREADS=8``) with the
flow of release 1.2 (nominal extraction, ECO setup margin 0.2 ns): placed
setup +0.156 ns, routed and ECO +0.120 ns at 6.25 ns on the flow's
extraction. ``signoff run --only power`` on it, each grade in its own
``--out`` (``build/signoff/p1-ctr-power``, ``build/signoff/p1-ctr_g160-power``),
gave 37.983 mW at 142 MHz and 42.721 mW at 160 MHz, against the plan's
expected 38.4 and 43.2 mW. Whole sign-off runs of that layout were stopped
once the flow's extraction changed; until then every check that had ended
passed, crossings and equivalence among them. Run 27 differs from it in the
ECO and finish stages alone (the route stage's DEF is the same file).

Verdicts of runs 28 and 28g
---------------------------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ctr_g160: 30 passed; not applicable: frozen, rebuilt, levels, record

Closure at 6.25 ns
------------------

The flow's figures at the slow corner (setup) and the fast corner (hold),
``clk_dsp`` at 6.25 ns, from the stage reports in ``build/ctr/reports``:

=====================  ===============  ===============  ======================================
stage                  setup WNS, slow  hold WNS, fast   parasitics
=====================  ===============  ===============  ======================================
synthesis              -1.244 ns        --               ideal clocks, fan-out wires
placement              +0.156 ns        -0.326 ns        placement estimate
clock trees            +0.106 ns        +0.100 ns        placement estimate
global route           +0.102 ns        +0.102 ns        global-route estimate
detailed route         +0.102 ns        +0.101 ns        global-route estimate
ECO, before repair     -0.062 ns        +0.082 ns        ``flow/extraction.tcl``
ECO and final          +0.025 ns        +0.120 ns        ``flow/extraction.tcl``
=====================  ===============  ===============  ======================================

Release 1.2's layout (run 22) read +0.157, +0.114, +0.104, +0.103 and
+0.107 ns at the same stages, on the flow's nominal extraction at the end.
The ECO stage repaired 39 setup endpoints by resizing 38 cells and inserted
803 hold buffers against its hold margin of 0.1 ns, on wires whose via
resistance now follows the technology LEF. It rerouted 69 nets. The global
route left 11 gcell edges over the adjusted capacity, each with free tracks
(GRT-9010), and no overflow after its reroute passes. The detailed router
and the antenna check reported nothing.

Figures
-------

The table is the output of::

    python3 scripts/compare_runs.py "run 23, 142 MHz=build/signoff/r23-142/report.json" \
        "run 28, 142 MHz=build/signoff/r28-ctr/report.json" "run 23g, 160 MHz=build/signoff/r23-160/report.json" \
        "run 28g, 160 MHz=build/signoff/r28-ctr_g160/report.json"

==========================  ===============  ===============  ================  ================
figure                      run 23, 142 MHz  run 28, 142 MHz  run 23g, 160 MHz  run 28g, 160 MHz
==========================  ===============  ===============  ================  ================
verdict                     PASS             PASS             PASS              PASS
clk_dsp period, func        7.04 ns          7.04 ns          6.25 ns           6.25 ns
cells after synthesis       36,868           37,086           36,868            37,086
placed cells                44,120           44,618           44,120            44,618
registers                   4,794            4,794            4,794             4,794
standard-cell area          670,940 um2      676,989 um2      670,940 um2       676,989 um2
setup WNS, func, slow       +0.856 ns        +0.863 ns        +0.066 ns         +0.073 ns
setup WNS, func, typ        +2.410 ns        +2.487 ns        +1.750 ns         +1.732 ns
setup WNS, func, fast       +2.902 ns        +2.954 ns        +2.335 ns         +2.313 ns
setup WNS, shift, slow      +2.481 ns        +1.861 ns        +1.691 ns         +1.071 ns
hold WNS, func, fast        +0.119 ns        +0.118 ns        +0.119 ns         +0.118 ns
hold WNS, func, slow        +0.406 ns        +0.386 ns        +0.406 ns         +0.386 ns
hold WNS, shift, fast       +0.119 ns        +0.118 ns        +0.119 ns         +0.118 ns
longest set_max_delay       7.04 ns          7.04 ns          6.25 ns           6.25 ns
clk_dsp mean arrival, slow  1.437 ns         1.458 ns         1.437 ns          1.458 ns
clk_dsp mean arrival, fast  0.618 ns         0.636 ns         0.618 ns          0.636 ns
clock skew                  0.115 ns         0.101 ns         0.115 ns          0.101 ns
power, workload, typical    45.7 mW          38.0 mW          51.2 mW           42.7 mW
static IR drop, worst rail  0.062 %          0.062 %          0.070 %           0.070 %
DRC violations              0                0                0                 0
router violations           0                0                0                 0
output latency              7 cycles         7 cycles         7 cycles          7 cycles
loop latency                12 cycles        12 cycles        12 cycles         12 cycles
samples per cycle           1.0              1.0              1.0               1.0
==========================  ===============  ===============  ================  ================

Power by group
--------------

Sign-off's power, typical corner (1.20 V, 25 C), mode ``func``, on
``workload`` at 7.04 ns (runs 23, 28) and ``g160_workload`` at 6.24 ns (runs
23g, 28g), in mW, from each run's ``report.json``. Glitch power is left out:
the activity comes from a simulation without cell delays.

=============  ======  ======  =======  =======
group          run 23  run 28  run 23g  run 28g
=============  ======  ======  =======  =======
internal       29.456  22.910  32.894   25.774
switching      16.283  15.064  18.274   16.937
leakage        0.009   0.009   0.009    0.009
clock          7.145   5.692   7.962    6.398
sequential     21.955  15.886  24.496   17.879
combinational  16.647  16.403  18.719   18.442
macro (SRAMs)  0.001   0.001   0.001    0.001
total          45.748  37.983  51.177   42.720
=============  ======  ======  =======  =======

The targets are 41.1 mW at 142 MHz and 46.0 mW at 160 MHz, 10% below
release 1.2's. Run 28 is 17.0% below run 23, and run 28g 16.5% below run
23g.

Power by unit
-------------

Each unit's own cells, with the repair cells whose names carry no unit in a
row of their own, in mW; the rows add up to the total within 0.002 mW of
rounding (runs/r28-power.rst, ``make power_breakdown``; that
file also attributes the repair cells to units by their connections):

====================================================  ==========  ==========  ==========  ==========
unit                                                  run 23      run 28      run 23g     run 28g
====================================================  ==========  ==========  ==========  ==========
u_in                                                  1.053       1.043       1.195       1.182
u_ctx, six channels                                   4.849       4.799       5.450       5.392
u_ctx, shared                                         0.363       0.374       0.401       0.412
u_farrow                                              5.335       5.355       5.928       5.951
u_ted                                                 2.576       2.569       2.902       2.895
u_tloop                                               1.100       1.162       1.288       1.361
u_tnco                                                0.713       0.718       0.817       0.827
u_derot                                               2.791       2.859       3.149       3.225
u_sincos                                              0.841       0.872       0.949       0.984
u_cpd                                                 0.245       0.238       0.276       0.268
u_cloop                                               1.315       1.346       1.469       1.507
u_cnco                                                1.219       1.265       1.362       1.414
u_fd4                                                 0.658       0.669       0.743       0.754
u_acq                                                 4.189       2.851       4.738       3.230
six SRAMs                                             0.001       0.001       0.001       0.001
u_out                                                 0.315       0.308       0.351       0.343
u_apb                                                 4.883       0.284       5.256       0.296
clock tree buffers                                    7.050       5.564       7.856       6.253
clock gates                                           0.094       0.128       0.106       0.144
hold buffers                                          0.093       0.050       0.103       0.057
spare cells                                           0.201       0.201       0.223       0.223
repair cells (rebuffer, remap, fanout, _NNN_, ports)  5.846       5.311       6.598       5.981
reset synchronizers and other                         0.017       0.017       0.018       0.018
total                                                 45.747      37.984      51.179      42.718
====================================================  ==========  ==========  ==========  ==========

``u_apb`` falls by 4.60 mW and ``u_acq`` by 1.34 mW at 142 MHz: their idle
registers now sit behind the 17 new gates. The clock trees' buffers fall by
1.49 mW, since the leaves behind those gates no longer switch. The repair
cells fall by 0.54 mW, hold buffers by 0.04 mW. Every other unit is within
0.07 mW of run 23.

Layout
------

=====================================  ====================  ====================
figure                                 run 22 (release 1.2)  run 27 (release 1.3)
=====================================  ====================  ====================
cells after synthesis (sign-off)       36,868                37,086
placed cells, no fill                  44,120                44,618
registers                              4,794                 4,794
clock gates                            24                    41
standard-cell area                     670,940 um2           676,989 um2
utilization, cells and SRAMs           59.44%                59.81%
hold buffers                           925, 1.53%            1,257, 1.86%
spare cells                            42 groups, 798 cells  42 groups, 798 cells
signal wire length                     2,056,820 um          2,103,021 um
=====================================  ====================  ====================

Utilization and hold buffers are from ``make measure`` (limit for hold
buffers: under 8% of cell area), spare cells from
``build/ctr/reports/spares.rpt`` (9,449.4 um2, 1.51% of the placed logic),
the rest from the sign-off reports.

Worst paths
-----------

Sign-off, mode ``func``:

======================  ===========================  ===========================  ==========
check                   from                         to                           slack
======================  ===========================  ===========================  ==========
setup, slow, 6.25 ns    ``u_in.s0_select[1]``        ``u_tnco.s1_tacc[19]``       +0.073 ns
setup, slow, 7.04 ns    ``u_in.s0_select[1]``        ``u_tnco.s1_tacc[19]``       +0.863 ns
hold, fast, both        ``apb_pwdata[22]``           ``u_apb.u_regs.dm1[6]``      +0.118 ns
======================  ===========================  ===========================  ==========

Run 23g's worst setup path at 6.25 ns was ``u_acq.s6_acq[46]`` to
``u_cloop.s7_carrier[5]`` (+0.066 ns). The worst hold path now ends on a
register behind ``u_apb.u_regs.u_write_gate``, whose clock arrives later
than the free ``pclk`` leaves did (design review R-16).

Clocks
------

Mean clock arrival at the registers, sign-off's extraction, mode ``func``
(``clock_arrival_*`` of runs 23 and 28; the grade does not change them):

=========  ======  ===============  ===============
clock      corner  run 23           run 28
=========  ======  ===============  ===============
clk_dsp    slow    1.437 ns         1.458 ns
clk_dsp    typ     0.916 ns         0.936 ns
clk_dsp    fast    0.618 ns         0.636 ns
pclk       slow    0.788 ns         1.153 ns
pclk       typ     0.499 ns         0.731 ns
pclk       fast    0.340 ns         0.494 ns
=========  ======  ===============  ===============

867 of the 931 ``pclk`` flip-flops now sit behind the clock gates of
``u_apb``, and the tree builder balances the rest to them, so ``pclk``
arrives 0.365 ns later at the slow corner. Sign-off's clock skew is
0.101 ns (run 23: 0.115 ns). ``make measure`` on run 27 (flow's
extraction, slow corner): ``clk_dsp`` flip-flops 1.363 to 1.488 ns (mean
1.447, skew 0.125 ns), SRAM clock pins 1.345 to 1.439 ns; ``pclk`` 1.149 to
1.188 ns. Stage slack at 7.04 ns: 0.933 ns or more in stages 1 to 7.

IR drop, latencies
------------------

Static IR drop at each run's power, worst rail: 0.062% (0.746 mV) in run 28
and 0.070% (0.840 mV) in run 28g, against 0.062% (0.741 mV) and 0.070%
(0.837 mV) in runs 23 and 23g; the limit is 3% of the supply. The drop did
not fall with the power; the cause was not looked for. Output latency 7
cycles and loop latency 12 cycles at both grades, one sample a cycle, from
the bench's workload on the RTL and on the final netlist.

Flow timing against sign-off timing
-----------------------------------

``make correlate`` and ``make correlate_hold`` on run 27 against run 28g
(runs/r27-correlation.rst, runs/r27-correlation-hold.rst): the flow's setup
slack at the slow corner lies between 0.106 ns below and 0.035 ns above
sign-off's over the 1,000 worst endpoints, and the ECO stage's margin of
0.02 ns holds at 965 of them; the 35 others keep at least 0.130 ns at
sign-off. Hold at the fast corner is optimistic by at most 0.036 ns on
register paths and 0.105 ns on one port path; the 0.1 ns hold margin holds
at 999 of 1,000 endpoints in each mode.

Release runs
------------

Run 29 is ``make signoff THREADS=8 SIGNOFF_RUN=r29`` in a clean clone at
8ebdcbf. It rebuilt run 27's final DEF, netlist and flow SPEF byte for byte
and passed every project script, but both sign-off runs gave SIGNOFF FAIL
on the ``record`` check alone (29 passed): 8ebdcbf still held release 1.2's
rows of ``runs/signoff.csv``, against which ``power_mw``,
``wire_length_um`` and ``excepted_endpoints`` differ beyond their
tolerances. It took 86 minutes. The release commit is therefore b73b500,
which holds the rows of runs 28 and 28g.

Run 32 is the same at b73b500 (``SIGNOFF_RUN=r32``)::

    SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels

Inside the copy of ``make signoff`` the ``lock`` check finds no locked
copies to compare with, so it is not applicable there; run 33 judges it. Every project script passed (scan flush, X check,
targets, measurements and register-file reports at both grades, netlist
latencies, hand-off views with their read-back). Run 32 took 70 minutes.
Its final DEF, netlist and flow SPEF equal run 27's byte for byte. Its
hand-off views and register-file reports equal run 29's, save the dates in
the SPEF and GDS headers and the paths named in the reports' headers.

Run 33 is ``signoff run signoff/ctr.toml --release -j 4`` from a worktree
of b73b500 on the layout of run 27 (``-D build=build/ctr``), in 31
minutes::

    SIGNOFF PASS ctr: 31 passed; not applicable: frozen, rebuilt, levels

Its ``lock`` check passed (3 of 3 items) and its ``record`` check matched
all 19 recorded figures of run 28.
