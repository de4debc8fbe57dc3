Runs 37 and 38: release 1.4's derivative ctr_compact beside release 1.3's layout
=================================================================================

Run 37 is the layout of ``ctr_compact``, release 1.4's derivative of the
block: the RTL, constraints, synthesized netlist, speed grades, edges and pin
order of release 1.3's layout (run 27, variant ``ctr``) in a 2:1 outline of
1701.12 x 850.50 um. Variant ``compact`` (``flow/variants/compact.tcl``)
sets its outline, a placement density of 0.70, 11 TopMetal1 stripe pairs at
a pitch of 151.2 um, an ECO setup margin of 0.04 ns and a fast-corner
capacitance scale of 0.88. Sign-off runs 38 (142 MHz) and 38g (160 MHz)
judged it, beside runs 28 and 28g on run 27. Figures of the derivative name
runs 37, 38 and 38g, those of release 1.3 runs 27, 28 and 28g.
``runs/r37-routed.png`` shows run 37.

Builds
------

Run 37 is ``make finish VARIANT=compact`` at 704a5a0. No commit from
704a5a0 to bbc687a, at which runs 38 and 38g judged it, changes ``rtl/``,
``constraints/``, ``flow/``, ``tools/`` or ``design.json``. The synthesized
netlist is run 27's, byte for byte: synthesis does not depend on the variant.

Run 37 was built twice in ``build/ctr_compact``. ``make finish
VARIANT=compact THREADS=8`` built it to GDS. ``make power_sources
VARIANT=compact`` then rebuilt it in place from the floorplan to the final
database at the default of 4 threads. The stamp of every layout stage names
``laypnr -no_splash -threads 4``. That rebuild wrote no GDS. The final DEF,
netlist and SPEF that runs 38 and 38g judged are therefore the 4-thread
rebuild's, and the GDS is the 8-thread build's. ``build/r37`` holds a copy
of that folder, with the rebuild's stage logs and reports. Its synthesis
stamp names ``threads=2`` and was written at the start of the 2-thread
rebuild below, which ran synthesis again. The netlist that it stands for is
unchanged.

A later rebuild at 2 threads in ``build/ctr_compact`` (stamps ``-threads
2``) gave the same files. Its synthesized netlist, the DEF of every stage
from floorplan to final, the final netlist and the final SPEF equal run 37's
byte for byte (``cmp``).

A KLayout comparison found run 37's GDS equal to a fresh stream of its final
DEF (integration notes, section Compact derivative ctr_compact). For this
record the final DEF was streamed again by ``flow/gds.py`` into
``build/rec/r37-gds`` (74 masters, 430,103 instances), and the two GDS files
were compared record by record. Of 5,294,365 records, only the creation
dates differ: one of the library (BGNLIB) and 209 of the cells (BGNSTR).
Sign-off's DRC and LVS checks read 0 shapes of the database missing from the
GDS and 0 cells differing, in runs 38 and 38g.

Release 1.3's layout is unchanged. Run 40 is ``make finish VARIANT=ctr
BUILD=build/ctr_check THREADS=8`` at 8ee4d92. Its final DEF, netlist and
SPEF equal run 27's byte for byte. Its GDS differs from run 27's in the same
dates alone (1 BGNLIB and 209 BGNSTR records of 5,579,038).

Verdicts of runs 38 and 38g
---------------------------

Runs 38 and 38g are ``signoff run`` of ``signoff/ctr_compact.toml`` and
``signoff/ctr_compact_g160.toml`` with ``-j 4 --record -D build=build/r37``
at bbc687a, into ``build/signoff/r38-compact`` and
``build/signoff/r38-compact_g160`` (integration notes, section Compact
derivative ctr_compact). They ran side by side. Their last checks ended
3,015 s and 3,007 s after the start. ::

    SIGNOFF PASS ctr_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ctr_compact_g160: 30 passed; not applicable: frozen, rebuilt, levels, record

Both wrote their figures to ``runs/signoff.csv`` (rows ``ctr_compact`` and
``ctr_compact_g160``), so ``record`` compared none. Runs 28 and 28g gave
SIGNOFF PASS on run 27 with 30 checks passed and the same four not
applicable (runs/r27-release.rst).

Outline and utilization
-----------------------

Die and core from sign-off's figures (``die_*``, ``core_*`` of runs 28 and
38). Utilization is cells and SRAMs over the core: at the floorplan from
``reports/utilization_floorplan.rpt`` (the synthesized cells with scan
flip-flops), at the stages from each stage's ``reports/*_summary.rpt``, after
routing and ECO from ``reports/utilization_final.rpt``. The six SRAMs take
296,931.0 um2 in both.

==========================  =====================  =====================  ========
figure                      run 27                 run 37                 change
==========================  =====================  =====================  ========
die                         1844.64 x 922.32 um    1701.12 x 850.50 um    --
die area                    1,701,348.4 um2        1,446,802.6 um2        -14.96%
core                        1810.08 x 899.64 um    1666.56 x 827.82 um    --
core area                   1,628,420.4 um2        1,379,611.7 um2        -15.28%
floorplan                   55.99% (614,794.9)     66.09% (614,794.9)     +10.10
placement                   57.77% (643,847.1)     68.30% (645,347.6)     +10.53
clock trees                 59.44% (670,937.9)     70.05% (669,484.6)     +10.61
global and detailed route   59.45% (671,086.7)     70.26% (672,449.3)     +10.81
ECO and final               59.81% (676,988.9)     70.64% (677,654.8)     +10.83
==========================  =====================  =====================  ========

Cell area in um2 in parentheses. The change of utilization is in points.

Cells by kind
-------------

The table is the output of::

    python3 scripts/cell_kinds.py "run 27=build/ctr/final.def" "run 37=build/r37/final.def"

It sorts the components of each final DEF by instance name, then by master,
first match taken: SRAMs and fillers, then spare cells (``spare_*``), clock
tree buffers (``clkbuf_*``), hold buffers (``holdN``), the repair's own
cells (``rebufferN``, ``remapN``, ``fanoutN``, ``load_slewN``), port buffers
(``inputN``, ``outputN``) and port diodes. The rest is the synthesized logic.
Cells that synthesis named by number alone (``_N_``) sit in no unit.
Flip-flops, clock gates and ties are told by master. Areas come from the
kit's cell and SRAM LEF files.

====================================  ============  ===========  ============  ===========
kind                                  run 27 cells  run 27 um2   run 37 cells  run 37 um2
====================================  ============  ===========  ============  ===========
SRAMs                                 6             296,931.0    6             296,931.0
fillers (FILLER*)                     62,909        607,366.8    41,873        357,892.2
spare cells (spare_*)                 798           9,449.4      798           9,449.4
clock tree buffers (clkbuf_*)         841           20,346.7     825           18,655.7
hold buffers (holdN)                  1,257         12,561.1     1,123         11,603.1
repair: rebufferN                     5,221         37,344.0     5,101         37,420.2
repair: remapN                        2,483         22,959.4     3,089         28,872.5
repair: fanoutN                       651           4,862.6      576           4,436.2
repair: load_slewN                    41            482.6        32            370.1
port buffers (inputN, outputN)        154           1,293.7      152           1,244.7
port diodes (port_diode_N)            89            484.4        89            484.4
logic: unnamed synthesis cells (_N_)  994           9,335.1      972           9,204.5
logic: flip-flops                     4,794         304,752.1    4,794         304,882.7
logic: clock gates                    41            1,264.6      41            1,264.6
logic: tie cells                      660           4,790.0      660           4,790.0
logic: other cells                    26,594        247,063.2    26,340        244,976.7
placed cells, no fill, no SRAMs       44,618        676,988.9    44,592        677,654.8
all                                   107,533       1,581,286.7  86,471        1,332,478.0
====================================  ============  ===========  ============  ===========

The placed cells equal sign-off's ``placed_cells`` and ``cell_area_um2``
(runs 28 and 38), and the hold buffers equal ``reports/hold_buffers.rpt``:
1.86% of the cell area in run 27 and 1.71% in run 37, against the limit of
under 8%. The clock tree holds 98 ``sg13g2_buf_16``, 564 ``sg13g2_buf_8`` and
179 ``sg13g2_buf_4`` in run 27, and 71, 495 and 259 in run 37. Both spare
sets are 42 groups of 798 cells, 1.51% of the placed logic
(``reports/spares.rpt``). Run 37's groups on the density grid stand on an
8 x 4 grid, run 27's on a 9 x 4 grid.

A resized cell keeps its name, so the DEF does not show it. The stage logs
count resized cells and inserted buffers as follows (RSZ-0027, RSZ-0028,
RSZ-0038, RSZ-0039, RSZ-0040, RSZ-0051, RSZ-0059, RSZ-0132, RSZ-0032,
RSZ-9903):

============  =========================================  ======================  ======================
stage         repair                                     run 27                  run 37
============  =========================================  ======================  ======================
placement     port buffers, in and out                   82, 72                  80, 72
placement     design: cells resized, buffers inserted    91, 348                 99, 376
placement     setup: buffers removed, inserted; cells    642, 817; 5,796;        599, 846; 5,013;
              resized; cones of logic rebuilt            1,532                   1,673
placement     hold: cells resized, hold buffers          11, 2                   8, 3
clock trees   setup: buffers removed, inserted; cells    no change (+0.106 ns)   809, 993; 4,158; 916
              resized; cones of logic rebuilt
clock trees   hold: cells resized, hold buffers          67, 420                 65, 385
global route  design: cells resized, buffers inserted    175, 387                134, 295
global route  setup: buffers removed, inserted; cells    280, 124; 2,444; 263    taken back (RSZ-9930)
              resized; cones of logic rebuilt
global route  hold: cells resized, hold buffers          44, 32                  30, 32
ECO           setup: cells resized                       14                      12
ECO           hold: cells resized, hold buffers          24, 803                 50, 703
============  =========================================  ======================  ======================

In run 37 the global route stage's setup repair reached +0.136 ns and was
taken back: "The repair is taken back (WNS 0.136, TNS -4.8, area +0.7%): it
cost hold slack". The 19 hold buffers inserted within it went with it. Each
run's hold buffers add up to the final count (run 27: 2 + 420 + 32 + 803;
run 37: 3 + 385 + 32 + 703).

Wire and congestion
-------------------

Signal wire by layer from sign-off's ``wire_length_MetalN_um`` (runs 28 and
38; the grade does not change it). Metal2 and Metal4 run vertically, Metal3
and Metal5 horizontally. Metal1, TopMetal1 and TopMetal2 carry no signal
wire in either run.

======================================  ============  ============  ======
figure                                  run 27        run 37        change
======================================  ============  ============  ======
Metal2                                  467,372 um    413,653 um    -11.5%
Metal3                                  648,890 um    623,822 um    -3.9%
Metal4                                  463,928 um    418,103 um    -9.9%
Metal5                                  522,832 um    499,865 um    -4.4%
all layers (``wire_length_um``)         2,103,021 um  1,955,444 um  -7.0%
vertical (Metal2, Metal4)               931,300 um    831,757 um    -10.7%
horizontal (Metal3, Metal5)             1,171,722 um  1,123,687 um  -4.1%
vias                                    333,694       329,960       -1.1%
wire capacitance, slow                  318.8 pF      305.4 pF      -4.2%
wire capacitance, typical               284.7 pF      272.7 pF      -4.2%
wire capacitance, fast                  250.5 pF      240.0 pF      -4.2%
half-perimeter wire after global route  1,929,458 um  1,786,960 um  -7.4%
======================================  ============  ============  ======

The half-perimeter wire is the global route log's last ``legalized HPWL``.
The band between the SRAM rows is 590.26 um high in run 37 against
662.08 um (plan, Compact derivative, SRAMs), and the core 7.9% narrower.

Global-route overflow, from the GRT-9010 lines of ``global_route.log``:

* Run 27: one line, ``[INFO GRT-9010] 11 gcell edges exceed the adjusted
  capacity by 11 tracks; all have free tracks.`` After the repair the
  incremental route reported the same overflow of 11 and rerouted those
  nets (GRT-0752). It stored no congestion marker (GRT-1279).
* Run 37: no GRT-9010 line and no overflow.

The detailed router ended with 0 violations in both runs, and every
antenna check of the flow with 0 nets and 0 pins. The route stage found 56
nets over an antenna rule in run 27 and 59 in run 37, and inserted 67 and 71
jumpers on them. The ECO stage found none in run 27 and 6 in run 37, with 6
jumpers.

Closure at 6.25 ns
------------------

The flow's figures at the slow corner (setup) and the fast corner (hold),
``clk_dsp`` at 6.25 ns (``constraints/ctr_flow.sdc``), from
``reports/*_summary.rpt`` and the ECO stage's ``eco: before`` line. The ECO
and finish stages read ``flow/extraction.tcl``. In run 37 they read its
capacitance at 0.88 at the fast corner and repair setup to a margin of
0.04 ns. Run 27 reads it unscaled, with a margin of 0.02 ns.

=================  ========  ========  ========  ========  ========================
stage              setup,    setup,    hold,     hold,     parasitics
                   run 27    run 37    run 27    run 37
=================  ========  ========  ========  ========  ========================
synthesis          -1.244    -1.244    --        --        ideal clocks, fan-out
placement          +0.156    +0.152    -0.326    -0.331    placement estimate
clock trees        +0.106    +0.140    +0.100    +0.100    placement estimate
global route       +0.102    -0.100    +0.102    +0.101    global-route estimate
detailed route     +0.102    -0.101    +0.101    +0.101    global-route estimate
ECO, before        -0.062    -0.168    +0.082    +0.064    ``flow/extraction.tcl``
ECO and final      +0.025    +0.057    +0.120    +0.133    ``flow/extraction.tcl``
=================  ========  ========  ========  ========  ========================

Slacks in ns. The synthesized netlist is the same file in both, so its
figure is the same (``synth.log`` of run 27). At run 37's global route the
worst path runs from ``u_fd4.s6_z2_q[15]`` to ``u_acq.s7_metric[12]``
(LPN-0116: it needs a period of 6.350 ns). The ECO stage repaired 22
endpoints from -0.168 ns to +0.057 ns by resizing 12 cells (run 27: 39
endpoints, 14 cells).

Stage slack at the slow corner on each run's final SPEF (``make measure``,
``reports/stage_slack_slow*.rpt``): in stages 1 to 7 at least 0.947 ns at
7.04 ns and 0.157 ns at 6.25 ns in run 37, against 0.933 and 0.143 ns in run
27. The worst stage is 6 in run 37 (``u_ted.s6_e[8]``) and in run 27
(``u_cpd.s6_ec_valid``).

Figures
-------

The table is the output of::

    python3 scripts/compare_runs.py "run 28, 142 MHz=build/signoff/r28-ctr/report.json" \
        "run 38, 142 MHz=build/signoff/r38-compact/report.json" \
        "run 28g, 160 MHz=build/signoff/r28-ctr_g160/report.json" \
        "run 38g, 160 MHz=build/signoff/r38-compact_g160/report.json"

==========================  ===============  ===============  ================  ================
figure                      run 28, 142 MHz  run 38, 142 MHz  run 28g, 160 MHz  run 38g, 160 MHz
==========================  ===============  ===============  ================  ================
verdict                     PASS             PASS             PASS              PASS
clk_dsp period, func        7.04 ns          7.04 ns          6.25 ns           6.25 ns
cells after synthesis       37,086           37,086           37,086            37,086
placed cells                44,618           44,592           44,618            44,592
registers                   4,794            4,794            4,794             4,794
standard-cell area          676,989 um2      677,655 um2      676,989 um2       677,655 um2
setup WNS, func, slow       +0.863 ns        +0.910 ns        +0.073 ns         +0.120 ns
setup WNS, func, typ        +2.487 ns        +2.533 ns        +1.732 ns         +1.743 ns
setup WNS, func, fast       +2.954 ns        +3.039 ns        +2.313 ns         +2.304 ns
setup WNS, shift, slow      +1.861 ns        +2.025 ns        +1.071 ns         +1.235 ns
hold WNS, func, fast        +0.118 ns        +0.126 ns        +0.118 ns         +0.126 ns
hold WNS, func, slow        +0.386 ns        +0.388 ns        +0.386 ns         +0.388 ns
hold WNS, shift, fast       +0.118 ns        +0.126 ns        +0.118 ns         +0.126 ns
longest set_max_delay       7.04 ns          7.04 ns          6.25 ns           6.25 ns
clk_dsp mean arrival, slow  1.458 ns         1.370 ns         1.458 ns          1.370 ns
clk_dsp mean arrival, fast  0.636 ns         0.601 ns         0.636 ns          0.601 ns
clock skew                  0.101 ns         0.152 ns         0.101 ns          0.152 ns
power, workload, typical    38.0 mW          37.6 mW          42.7 mW           42.3 mW
static IR drop, worst rail  0.062 %          0.202 %          0.070 %           0.227 %
DRC violations              0                0                0                 0
router violations           0                0                0                 0
output latency              7 cycles         7 cycles         7 cycles          7 cycles
loop latency                12 cycles        12 cycles        12 cycles         12 cycles
samples per cycle           1.0              1.0              1.0               1.0
==========================  ===============  ===============  ================  ================

Setup and hold by mode and corner
---------------------------------

Worst slack of each mode and corner, sign-off's extraction with 5% OCV, in
ns (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of
each run's ``report.json``). Corners: slow 1.08 V, 125 C; typical 1.20 V,
25 C; fast 1.32 V, -40 C. Mode ``shift`` runs both clocks at 20 ns, and its
setup slack is set by the crossings' ``set_max_delay`` of the grade.

=====  =====  ======  ======  ======  =======  =======
check  mode   corner  run 28  run 38  run 28g  run 38g
=====  =====  ======  ======  ======  =======  =======
setup  func   slow    +0.863  +0.910  +0.073   +0.120
setup  func   typ     +2.487  +2.533  +1.732   +1.743
setup  func   fast    +2.954  +3.039  +2.313   +2.304
setup  shift  slow    +1.861  +2.025  +1.071   +1.235
setup  shift  typ     +3.867  +3.949  +3.077   +3.159
setup  shift  fast    +5.018  +5.024  +4.228   +4.234
hold   func   slow    +0.386  +0.388  +0.386   +0.388
hold   func   typ     +0.210  +0.229  +0.210   +0.229
hold   func   fast    +0.118  +0.126  +0.118   +0.126
hold   shift  slow    +0.386  +0.388  +0.386   +0.388
hold   shift  typ     +0.210  +0.229  +0.210   +0.229
hold   shift  fast    +0.118  +0.126  +0.118   +0.126
=====  =====  ======  ======  ======  =======  =======

Setup slack in mode ``func`` at the fast corner is the only figure in which
run 38g has less slack than run 28g (-0.009 ns).

Worst setup paths at 160 MHz
----------------------------

The ten endpoints of least setup slack, ``clk_dsp`` at 6.25 ns, slow corner,
mode ``func``, each with its worst path's startpoint (rows ``slack max
setup`` of ``timing/func/slow_1p08V_125C/sta.tsv`` in runs 28g and 38g). The
cells of a path are counted from ``setup.rpt`` where it lists the path
(paths 1 to 5 of each run), from the launching register's output to the
capturing register's input.

Run 28g (release 1.3):

==  ========  ===================================  ================================  ========================================
#   slack ns  from                                 to                                crosses
==  ========  ===================================  ================================  ========================================
1   +0.073    ``u_in.s0_select[1]``                ``u_tnco.s1_tacc[19]``            ``u_in`` to ``u_tnco`` through
                                                                                     ``u_farrow`` cells, 32 cells, no SRAM
2   +0.081    ``u_in.s0_select[1]``                ``u_tnco.s1_tacc[18]``            as 1, 32 cells
3   +0.083    ``u_in.s0_select[1]``                ``u_tnco.s1_tacc[17]``            as 1, 30 cells
4   +0.097    ``u_apb.u_config.cfg_mode[4]``       ``u_ted.s6_e[14]``                ``u_apb`` to ``u_ted``, 36 cells, no
                                                                                     SRAM
5   +0.109    ``u_derot.s5_z_i[2]``                ``u_cpd.s6_ec_valid``             ``u_derot`` to ``u_cpd``, 31 cells, no
                                                                                     SRAM
6   +0.110    ``g_sram[2]`` ``A_DOUT[26]``         ``u_acq.capture[2][26]``          SRAM read of channel 2 into ``u_acq``
7   +0.110    ``u_acq.capture[0][0]``              ``u_cloop.s7_carrier[29]``        ``u_acq`` to ``u_cloop``, no SRAM
8   +0.111    ``u_ted.s6_e[6]``                    ``u_tloop.s7_timing[31]``         ``u_ted`` to ``u_tloop``, no SRAM
9   +0.113    ``u_acq.capture[0][0]``              ``u_cloop.s7_carrier[35]``        as 7
10  +0.115    ``u_acq.capture[0][0]``              ``u_cloop.s7_carrier[33]``        as 7
==  ========  ===================================  ================================  ========================================

Run 38g (derivative):

==  ========  ===================================  ================================  ========================================
#   slack ns  from                                 to                                crosses
==  ========  ===================================  ================================  ========================================
1   +0.120    ``u_fd4.s6_z2_q[3]``                 ``u_acq.s7_metric[12]``           ``u_fd4`` to ``u_acq``, 41 cells, no
                                                                                     SRAM
2   +0.125    ``u_in.s5_select[5]``                ``u_ted.s6_e[8]``                 ``u_in`` to ``u_ted``, 36 cells, no SRAM
3   +0.129    ``g_sram[0]`` ``A_DOUT[15]``         ``u_acq.capture[0][15]``          SRAM read of channel 0 into ``u_acq``,
                                                                                     2 cells
4   +0.130    ``u_in.s5_select[5]``                ``u_ted.s6_e[12]``                as 2, 36 cells
5   +0.135    ``g_sram[0]`` ``A_DOUT[17]``         ``u_acq.capture[0][17]``          as 3, 2 cells
6   +0.135    ``g_sram[0]`` ``A_DOUT[4]``          ``u_acq.capture[0][4]``           as 3
7   +0.137    ``g_sram[0]`` ``A_DOUT[6]``          ``u_acq.capture[0][6]``           as 3
8   +0.138    ``g_sram[0]`` ``A_DOUT[14]``         ``u_acq.capture[0][14]``          as 3
9   +0.138    ``g_sram[0]`` ``A_DOUT[5]``          ``u_acq.capture[0][5]``           as 3
10  +0.139    ``u_fd4.s6_z2_i[11]``                ``u_acq.s7_metric[15]``           as 1
==  ========  ===================================  ================================  ========================================

Register names are given without the ``$_DFF_PP0_`` or ``$_DFFE_PP0P_``
suffix of the netlist. The cells counted include the repair's cells on the
path. In run 38g path 1 launches at 1.436 ns and captures at 1.293 ns
(derated clock arrivals, before a reconvergence credit of 0.039 ns). Path 3
is the SRAM's access of 5.437 ns and two ``sg13g2_nand2_2``; its capture
clock passes ``u_acq.g_channel[0].u_capture_gate`` and arrives 0.095 ns
before the SRAM's clock pin. Six of run 38g's ten are reads of the north-west
SRAM (channel 0), against one SRAM read in run 28g.

Power by group
--------------

Sign-off's power, typical corner (1.20 V, 25 C), mode ``func``, on
``workload`` at 7.04 ns (runs 28, 38) and ``g160_workload`` at 6.24 ns
(runs 28g, 38g), in mW, from each run's ``report.json``. Glitch power is
left out: the activity comes from a simulation without cell delays.

=============  ======  ======  ======  =======  =======  ======
group          run 28  run 38  change  run 28g  run 38g  change
=============  ======  ======  ======  =======  =======  ======
internal       22.910  22.677  -0.233  25.774   25.512   -0.262
switching      15.064  14.933  -0.131  16.937   16.791   -0.147
leakage        0.009   0.009   0.000   0.009    0.009    0.000
clock          5.692   5.120   -0.572  6.398    5.752    -0.646
sequential     15.886  15.898  +0.012  17.879   17.889   +0.010
combinational  16.403  16.600  +0.197  18.442   18.669   +0.227
macro (SRAMs)  0.001   0.001   0.000   0.001    0.001    0.000
total          37.983  37.619  -0.364  42.720   42.312   -0.408
=============  ======  ======  ======  =======  =======  ======

Internal, switching and leakage add to the total, and so do clock,
sequential, combinational and macro. The derivative takes 0.96% less power
at each grade.

The largest changes among the rows of own cells of runs/r38-power.rst
(``make power_breakdown``), in mW, the clock tree's six rows added into one:

=======================================  ======  ======  ======  =======  =======  ======
row                                      run 28  run 38  change  run 28g  run 38g  change
=======================================  ======  ======  ======  =======  =======  ======
clock tree buffers, all clocks           5.563   4.992   -0.571  6.254    5.608    -0.646
of these, free ``clk_dsp``               4.235   3.740   -0.495  4.778    4.219    -0.559
repair: ``remapN``                       0.780   0.993   +0.213  0.881    1.136    +0.255
``u_acq``                                2.851   2.780   -0.071  3.230    3.150    -0.080
repair: ``fanoutN``                      0.378   0.438   +0.060  0.425    0.495    +0.070
repair: ``rebufferN``                    3.401   3.447   +0.046  3.824    3.876    +0.052
hold buffers                             0.050   0.089   +0.039  0.057    0.099    +0.042
=======================================  ======  ======  ======  =======  =======  ======

Every other row moves by 0.023 mW or less at 142 MHz and 0.028 mW or less
at 160 MHz. The clock gates take 0.129 and 0.128 mW at 142 MHz. That file
also attributes the repair cells to units by their connections, and lists
the registers of most power.

IR drop
-------

Static IR drop at the typical corner at each run's power, from sign-off's
``ir`` check (``drop/VDD``, ``drop/VSS``) with the worst pin it names; the
limit is 3% of 1.20 V on each rail. Run 27's grid has 24 TopMetal1 stripe
pairs at 75.6 um and 72 feed points a net, run 37's 11 pairs at 151.2 um and
33 feed points a net.

=======  =====================================  =====================================
run      VDD                                    VSS
=======  =====================================  =====================================
28       0.701 mV, 0.058%,                      0.746 mV, 0.062%,
         ``clkbuf_5_4__f_clk_dsp``              ``clkbuf_5_7__f_clk_dsp``
38       2.420 mV, 0.202%,                      1.897 mV, 0.158%, ``rebuffer17902``
         ``u_sincos.s3_sin[8]``
28g      0.781 mV, 0.065%,                      0.840 mV, 0.070%,
         ``clkbuf_5_4__f_clk_dsp``              ``clkbuf_5_7__f_clk_dsp``
38g      2.725 mV, 0.227%,                      2.139 mV, 0.178%, ``rebuffer17902``
         ``u_sincos.s3_sin[7]``
=======  =====================================  =====================================

The drop rose from 0.070% to 0.227% of the supply on the worst rail at
160 MHz, and keeps 2.77 points of the 3% limit. runs/r38-ir.rst gives the
analysis: the derivative's worst pins sit at rail ends fed from one side, by
the north SRAM row's keep-out (VDD) and at the east core edge (VSS). At run
38g's VSS worst drop, that file names ``u_ted.s6_e[0]`` at the same drop.

Clocks
------

Insertion delay and skew from ``make measure`` on each build's final SPEF
(``reports/clock_skew_slow.rpt``, ``reports/clock_skew_fast.rpt``), rising
edge, mode ``func``, in ns. The ``_g160`` reports equal these figure for
figure: the grade does not move the clock arrivals.

=======  ======  ==============  ===================  ===================
clock    corner  sinks           run 27 min/mean/max  run 37 min/mean/max
                                 (skew)               (skew)
=======  ======  ==============  ===================  ===================
clk_dsp  slow    3,905 flops     1.363/1.447/1.488    1.294/1.370/1.436
                                 (0.125)              (0.142)
clk_dsp  slow    6 SRAM clocks   1.345/1.402/1.439    1.316/1.326/1.335
                                 (0.094)              (0.019)
clk_dsp  fast    3,905 flops     0.622/0.654/0.681    0.593/0.618/0.645
                                 (0.059)              (0.051)
clk_dsp  fast    6 SRAM clocks   0.626/0.633/0.646    0.592/0.597/0.605
                                 (0.020)              (0.012)
pclk     slow    931 flops       1.149/1.174/1.188    1.027/1.058/1.074
                                 (0.039)              (0.047)
pclk     fast    931 flops       0.488/0.507/0.515    0.443/0.459/0.471
                                 (0.027)              (0.027)
=======  ======  ==============  ===================  ===================

Sign-off's mean arrival at the registers, mode ``func``
(``clock_arrival_CLOCK_func_CORNER_ns``), and its clock figures; runs 28g and
38g read the same as runs 28 and 38:

==============================================  ========  ========
figure                                          run 28    run 38
==============================================  ========  ========
``clk_dsp`` mean arrival, slow                  1.458 ns  1.370 ns
``clk_dsp`` mean arrival, typical               0.936 ns  0.881 ns
``clk_dsp`` mean arrival, fast                  0.636 ns  0.601 ns
``pclk`` mean arrival, slow                     1.153 ns  1.041 ns
``pclk`` mean arrival, typical                  0.731 ns  0.664 ns
``pclk`` mean arrival, fast                     0.494 ns  0.447 ns
clock skew (``clock_skew_ns``)                  0.101 ns  0.152 ns
port register skew, ``clk_dsp``, slow           0.038 ns  0.041 ns
clock slew, typical (``clock_slew_ps``)         57.4 ps   63.2 ps
==============================================  ========  ========

The insertion delay of ``clk_dsp`` fell by 0.088 ns at the slow corner, and
that of ``pclk`` by 0.112 ns. Sign-off's clock skew rose by 0.051 ns at the
same tree settings. The flow's skew over the ``clk_dsp`` flip-flops rose by
0.017 ns at the slow corner and fell by 0.008 ns at the fast corner. The
cause of sign-off's rise was not traced in this record; run 46 traces it
(runs/clock-skew.rst).

DRC, LVS and antennas
---------------------

From the ``drc``, ``lvs``, ``routing`` and ``antenna`` checks of each
run's ``report.json``. Runs 28g and 38g read the same as runs 28 and 38.

=================================  ================================  ================================
item                               run 28                            run 38
=================================  ================================  ================================
DRC deck                           862 KLayout rules, 0 markers      862 KLayout rules, 0 markers
GDS against database               0 shapes missing, 0 cells differ  0 shapes missing, 0 cells differ
LVS                                107,533 instances, 44,812 nets,   86,471 instances, 44,786 nets,
                                   163 ports; 0 opens, 0 shorts      163 ports; 0 opens, 0 shorts
router rules                       0 violations                      0 violations
signal nets open                   0 of 44,222                       0 of 44,196
antenna                            0 nets                            0 nets
=================================  ================================  ================================

Each DRC check notes that density was not checked. DRC and LVS each note
the SRAM as a black box, not checked inside. The LVS instance count
includes the fillers.

Latencies and throughput
------------------------

The bench's ``workload`` gives an output latency of 7 cycles, a loop latency
of 12 cycles and 1.0 sample a cycle in runs 28, 28g, 38 and 38g
(``bench_*`` of ``report.json``). Sign-off's gate-level simulation of the
final netlist passes ``workload`` in each run (``gatesim``, item
``final/test=workload``). ``tests/netlist/bench_figures.py`` on run 37's
final netlist, at 7.04 ns, reads 7 cycles, 12 cycles and 1.0000 samples a
cycle (``build/r37/tests/netlist_latency_final.rpt``).

Flow timing against sign-off timing
-----------------------------------

``make correlate`` and ``make correlate_hold`` on run 37 against run 38g
(runs/r37-correlation.rst, runs/r37-correlation-hold.rst): the flow's setup
slack at the slow corner is at most 0.014 ns above sign-off's over the
1,000 worst endpoints, within the ECO margin of 0.04 ns at all 1,000. Hold
at the fast corner is at most 0.026 ns above sign-off's, within the hold
margin of 0.1 ns at all 1,000 in each mode. On run 27 the same comparison
read up to 0.035 ns for setup, and for hold up to 0.036 ns on register
paths and 0.105 ns on one port path (runs/r27-correlation.rst,
runs/r27-correlation-hold.rst).

Candidates
----------

Three candidates were judged at placement and global route, then taken on to
a routed layout for power (plan, Compact derivative, Candidates and
choice). Setup at 6.25 ns, slow corner, on the flow's estimates at placement
and global route and on ``flow/extraction.tcl`` after routing; hold at the
fast corner. Power is ``signoff run --only power`` on the routed layout
(142 MHz, ``workload``, typical corner).

=================================  ===============  ===============  ===============
figure                             A (run 34)       compact (37)     B (run 36)
=================================  ===============  ===============  ===============
die, um                            1701.12 x        1701.12 x        1663.20 x
                                   850.50           850.50           831.60
die area, um2                      1,446,802.6      1,446,802.6      1,383,117.1
stripe pairs, first from core      11, 20.00 um     11, 73.28 um     11, 54.32 um
utilization, placement             68.30%           68.30%           71.47%
utilization, routed                70.33%           70.64%           73.61%
placed setup                       +0.157 ns        +0.152 ns        +0.156 ns
global-route setup                 +0.118 ns        -0.100 ns        +0.123 ns
gcell edges over adjusted cap.     2 (free)         0                0
half-perimeter wire, global route  1,791,473 um     1,786,960 um     1,735,420 um
hold buffers, global route         425              420              434
setup before ECO, extracted        -0.010 ns        -0.168 ns        -0.108 ns
setup after ECO, extracted         +0.045 ns        +0.057 ns        +0.002 ns
hold after ECO, extracted          +0.119 ns        +0.133 ns        +0.123 ns
hold buffers, routed               918              1,123            1,133
power, 142 MHz                     37.377 mW (39a)  37.619 mW (38)   37.341 mW (39b)
=================================  ===============  ===============  ===============

The table is the plan's. Each figure of it was read again for this record
and agrees with its source: the stage summaries of ``build/candA``,
``build/r37`` and ``build/ctr_compact_b``, each ``eco.log``'s ``eco:
before`` line, the last ``legalized HPWL`` of each ``global_route.log``,
the ``holdN`` cells of each ``global_route.def`` and ``final.def``, and the
``power_mw`` figure of ``build/signoff/r39-candA-power.log``,
``build/signoff/r39-candB-power.log`` and run 38. Candidate A's global route
log has two GRT-9010 lines: 5 gcell edges over the adjusted capacity at the
first route and 2 after the repair's reroute, each with free tracks. The
table gives the second.

* Run 34 is ``make global_route VARIANT=compact THREADS=8`` at 9bd1098,
  whose stripes start 20 um from the west core edge. Its routed layout, in
  ``build/candA``, was built from the same commit at 4 threads (stamps
  ``-threads 4``).
* Run 35 is ``signoff run --only power`` on candidate A's global-route DEF.
  It failed: ``ERROR power 0 of 1 items passed``, ``extraction found no
  routed net`` (``build/signoff/candA-gr-power.log``). The flow gives no
  power before routing, so each candidate was routed.
* Run 36 is ``make finish VARIANT=compact_b THREADS=3`` at 704a5a0, in
  ``build/ctr_compact_b`` (stamps ``-threads 3``).
* Runs 39 (A and B) are ``signoff run --only power`` of
  ``signoff/ctr_compact.toml`` on the routed candidates, each ``SIGNOFF
  PARTIAL`` with ``power`` passed (``build/signoff/r39-candA-power``,
  ``build/signoff/r39-candB-power``).

Variant ``compact`` was chosen: the largest outline within 1,450,000 um2,
and the only candidate whose ECO stage met its margin with the grid chosen
from the drop analysis. The plan gives the reasons.

Project scripts on run 37
-------------------------

The project's own checks ran on run 37's build (``build/r37``) with its
stage stamps held (make's ``-o`` on each stamp, so that nothing was rebuilt),
at f7c6ff0, by::

    make -k targets measure measure_g160 scan_flush xcheck netlist_latency VARIANT=compact \
        BUILD=build/r37 THREADS=8 TEST_BUILD=build/r37/tests TEST_STAGE=final -o ...

All passed (exit 0):

- ``targets``: the floorplan and the placement meet variant ``compact``'s
  outline (1701.12 x 850.50 um die, 1666.56 x 827.82 um core), SRAM rows,
  keep-outs, pin edges and nine chains, with no fault.
- ``scan_flush``: SCAN CHAINS PASS (chains 0 to 6 of 485 flip-flops, chain 7
  of 482 and chain 8 of 917, on ``clk_dsp`` and ``pclk``), then SCAN PASS: 9
  chains, 949 shifts at 20.0 ns, 0 mismatches.
- ``xcheck``: XCHECK PASS on the RTL and on the final netlist, 215
  ``clk_dsp`` and 76 ``pclk`` cycles judged, no unknown or non-zero output.
- ``netlist_latency``: NETLIST LATENCY PASS, output latency 7 cycles, loop
  latency 12 cycles, 1.000 sample per cycle, on the bench's ``workload``
  with the final netlist.
- ``measure`` and ``measure_g160``: the utilization, hold-buffer,
  insertion-delay and stage-slack reports of this record.

Run 41 (``make signoff``, part ``VARIANT=compact``) runs the same scripts on
its own build of the release commit.

Release runs 41 and 42
----------------------

Run 41 is ``make signoff THREADS=8 SIGNOFF_RUN=r41`` in a clean clone of
f7c6ff0, the release commit, from 23:54 to 01:47 UTC (113 minutes): part
``VARIANT=ctr`` in 61 minutes, part ``VARIANT=compact`` in 52. Each part
built its layout from the commit in its own folder
(``build/ctr/signoff-build``, ``build/ctr_compact/signoff-build``), ran the
layout's two configurations side by side at 4 cores each, then the
project's scripts. Part ``ctr``'s final DEF, netlist and SPEF equal run
27's byte for byte, and part ``compact``'s synthesized netlist, final DEF,
netlist and SPEF equal run 37's. All four runs gave SIGNOFF PASS with 30
checks passed, ``record`` among them (``lock``, ``frozen``, ``rebuilt`` and
``levels`` not applicable), and their figures equal those of runs 28, 28g,
38 and 38g. Every script passed on both builds: scan flush, X check,
targets, measurements at both grades, register-file reports at both grades,
netlist latency and the hand-off views with their eleven read-back checks.

Run 42 is ``signoff run signoff/ctr.toml --release -j 4`` from a checkout of
f7c6ff0 on run 27's build: SIGNOFF PASS, 31 checks passed, ``lock`` and
``record`` among them.

Findings
--------

* The derivative's die is 14.96% smaller than run 27's (1,446,802.6 against
  1,701,348.4 um2) with the same synthesized netlist. Cells and SRAMs fill
  70.64% of the core after routing, against 59.81%.
* The placed cells are 26 fewer (44,592 against 44,618) and take 665.9 um2
  more (677,654.8 against 676,988.9 um2). The repair rebuilt 2,589 cones of
  logic in run 37 (placement 1,673, clock trees 916) against 1,795 in run 27
  (placement 1,532, global route 263). Run 37 holds 3,089 ``remapN`` cells
  against 2,483, and 1,123 hold buffers against 1,257.
* Signal wire fell by 7.0% (1,955,444 against 2,103,021 um). The vertical
  layers fell by 10.7% and the horizontal ones by 4.1%. Wire capacitance
  fell by 4.2% at each corner.
* The global route of run 37 left no gcell edge over its adjusted capacity
  (run 27: 11, each with free tracks).
* Power fell by 0.364 mW at 142 MHz (37.619 against 37.983 mW, runs 38 and
  28) and by 0.408 mW at 160 MHz (42.312 against 42.720 mW, runs 38g and
  28g), 0.96% at each grade. The clock group fell by 0.572 and 0.646 mW:
  the clock tree holds 825 buffers, 71 of them ``sg13g2_buf_16``, against
  841 and 98, in 8.3% less area. The combinational group rose by 0.197 and
  0.227 mW, most of it in the ``remapN`` cells (+0.213 and +0.255 mW).
* Setup slack in mode ``func`` at the slow corner rose to +0.910 ns at
  7.04 ns and +0.120 ns at 6.25 ns (runs 38 and 38g), from +0.863 and
  +0.073 ns. Hold slack at the fast corner rose to +0.126 ns from +0.118 ns.
* At 6.25 ns the worst path moved from ``u_in`` into ``u_tnco`` (+0.073 ns,
  run 28g) to ``u_fd4`` into ``u_acq.s7_metric`` (+0.120 ns, run 38g, 41
  cells). Six of run 38g's ten worst endpoints are reads of SRAM 0 into
  ``u_acq.capture[0]``, within 0.019 ns of the worst.
* In the flow the derivative missed 6.25 ns after global route (-0.100 ns,
  its repair taken back for hold) and before the ECO stage (-0.168 ns on
  extracted wires). The ECO stage closed it to +0.057 ns, above its margin
  of 0.04 ns, by resizing 12 cells.
* The insertion delay of ``clk_dsp`` fell from 1.458 to 1.370 ns at the slow
  corner (sign-off's mean arrival), and that of ``pclk`` from 1.153 to
  1.041 ns. Sign-off's clock skew rose from 0.101 to 0.152 ns. Its cause was
  not traced in this record; run 46 traces it (runs/clock-skew.rst).
* The worst static IR drop rose from 0.070% to 0.227% of the supply at
  160 MHz (VDD, run 38g). The grid has 11 stripe pairs at 151.2 um against
  24 at 75.6 um, and 33 feed points a net against 72. The limit is 3%.
  runs/r38-ir.rst gives the cause.
* DRC, LVS, antennas and routing are clean in runs 38 and 38g. The output
  latency (7 cycles), loop latency (12 cycles) and throughput (1.0 sample a
  cycle) are unchanged.
