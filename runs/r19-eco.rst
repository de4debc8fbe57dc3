Run 19: the metal-only ECO of release 1.1
==========================================

Run 19 judges the ECO of c8ead9c on the base layout of run 18.
``make eco_finish THREADS=4`` copied the project to
``build/ctr_eco/source``, applied ``eco/apb_bench.patch`` and
``eco/ctr_apb_regs.patch`` there, synthesized the patched RTL into
``build/ctr_eco/synth.v`` (36,113 cells), and ran ``eco/apb_address.tcl``
on ``build/ctr/final.odb`` (14 s to the routed ECO database). From the copy::

    signoff run signoff/ctr_eco.toml -j 8 --record -D build=build/ctr_eco -D base=build/ctr --out build/signoff/r19

The run took about 40 minutes; DRC took 2,417 s. Its ``--record`` wrote the
ECO's figures as rows ``ctr_eco`` into ``runs/signoff.csv`` (7e89461).

Verdict
-------

::

    SIGNOFF FAIL ctr_eco (not signed off): 28 passed; failed: frozen, faults; not applicable: lock, rebuilt, levels, record

Two checks failed, both on the project's side:

* ``frozen``: the ``[frozen]`` table of c8ead9c named Metal1 to Metal5 under
  ``layers``, read as the layers that may change. The sign-off keeps the
  layers that the key names, so it reported the ECO's new wires and vias on
  each of them (66 to 92 changes a layer, all on ``eco_apb_*`` nets). Its
  other six items passed: base layers, placement, clock tree, pins, pin order
  and outline, each with 0 changes. 14b8922 names the layers above Metal5
  instead (``TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2``).
* ``faults``: the copy that the run read was rebuilt by ``make eco_source``
  while the run went on, and the check stopped on a missing file
  (``FileNotFoundError``). No fault was judged.

Run 19b repeated those checks with 7e89461's configuration, which also adds
the fault ``eco/faults/release_1_0_write.patch`` (release 1.0's write enable
planted back) and the goal ``nets_rerouted``::

    signoff run signoff/ctr_eco.toml --only frozen,goals,faults -j 8 -D build=build/ctr_eco -D base=build/ctr --out build/signoff/r19b

    PASS  frozen       10 of 10 items passed, 108 s
    ERROR goals        6 of 11 items passed, 0 s
    PASS  faults       7 of 7 items passed, 97 s

The five goals in error are the bench and outline figures, which a run
with ``--only frozen,goals,faults`` does not measure; the ECO's five goals
passed. The whole configuration runs again in the release run.

The ECO
-------

``build/ctr_eco/reports/eco_apb.rpt``, written by the ECO stage::

    metal-only ECO on build/ctr/final.odb: cells added 0, removed 0, moved or resized 0
    spares used 43, nets rerouted 91
    write enable input u_apb._0532_/C reads !apb_pslverr
    pclk tree: clock arrival at 921 register clock pins 0.759 to 0.782 ns

The script finds the write enable's input from ``apb_pslverr`` by query (the
loads of the register's output through inverters and buffers, less the path
to the port and the register's own hold multiplexer) and feeds it
``ok`` = ``word == setup_word && !apb_pslverr`` in place of
``!apb_pslverr``. It takes each spare nearest to the centre of
``u_apb.u_regs``: 10 flip-flops, 10 MUX2, 10 XOR2, 7 NOR2 and 6 NAND2, all
from the groups ``apb00`` to ``apb10``. No net needed a buffer for fanout,
and no bit needed a delay cell for hold (hold slack at least 0.1 ns on
placement estimates). The detailed router left 0 violations, and
``check_antennas`` found 0 nets. ``r19-spares.svg`` (written by
``scripts/spare_map.py`` from the ECO's DEF) marks the 41 groups and the 43
spares in use; ``r19-routed.png`` is the routed ECO layout.

The ten new registers and their clock, on the flow's extraction (clock
arrival at the slow corner; slack the worst of both corners):

===============  ====================  ==============  ===========  ============
register         spare                 clock arrival   hold slack   setup slack
===============  ====================  ==============  ===========  ============
setup_word[0]    ``spare_apb05_dff0``  0.779 ns        0.250 ns     8.994 ns
setup_word[1]    ``spare_apb01_dff0``  0.779 ns        0.279 ns     8.958 ns
setup_word[2]    ``spare_apb09_dff0``  0.768 ns        0.269 ns     8.927 ns
setup_word[3]    ``spare_apb06_dff0``  0.780 ns        0.258 ns     8.940 ns
setup_word[4]    ``spare_apb04_dff0``  0.779 ns        0.291 ns     8.958 ns
setup_word[5]    ``spare_apb02_dff0``  0.779 ns        0.315 ns     8.788 ns
setup_word[6]    ``spare_apb00_dff0``  0.779 ns        0.306 ns     8.817 ns
setup_word[7]    ``spare_apb08_dff0``  0.776 ns        0.347 ns     8.698 ns
setup_word[8]    ``spare_apb10_dff0``  0.781 ns        0.334 ns     8.750 ns
setup_word[9]    ``spare_apb07_dff0``  0.779 ns        0.282 ns     8.806 ns
===============  ====================  ==============  ===========  ============

The spare flip-flops were sinks of the ``pclk`` tree in the base, so none
joins a tree and the ``clock_tree`` item of ``[frozen]`` finds 0 changes.
They see the tree's own skew: their clock arrives between 0.768 and
0.781 ns, inside the tree's 0.759 to 0.782 ns (0.023 ns). Their hold is met
because their data comes from ``apb_paddr``, whose minimum input delay of
0 ns counts from the tree's mean arrival, through the port's input buffer
and a MUX2 (0.29 ns at the fast corner), while the capture clock arrives
with the same tree delay; the worst margin is 0.250 ns.

Figures
-------

Slow corner is ``slow_1p08V_125C`` with maximum RC, fast corner
``fast_1p32V_m40C`` with minimum RC, both with 5% OCV.

==========================================  ==============  ==============
figure                                      run 18, base    run 19, ECO
==========================================  ==============  ==============
cells added, removed, resized, moved        --              0, 0, 0, 0
nets rerouted (sign-off's ``frozen``)       --              92
spares used                                 0               43
setup WNS, ``func``, slow                   +0.342 ns       +0.342 ns
hold WNS, ``func``, fast                    +0.090 ns       +0.090 ns
setup WNS, ``shift``, slow                  +2.077 ns       +2.086 ns
hold WNS, ``shift``, fast                   +0.090 ns       +0.090 ns
static IR drop, VDD and VSS                 0.069%, 0.051%  0.069%, 0.051%
power, workload, typical                    45.63 mW        45.64 mW
utilization after routing                   58.70%          58.70%
signal wire                                 2,060,698 um    2,069,504 um
DRC markers, LVS faults, antenna nets       0, 0, 0         0, 0, 0
equivalence: registers proved               4,784 of 4,784  4,794 of 4,794
==========================================  ==============  ==============

``equiv`` proves the ECO's netlist against the resynthesized patched RTL
(``files.synth``): 63 of 63 outputs and 4,794 of 4,794 registers, the ten
spare flip-flops among them. ``rtl`` compares it with the patched RTL: 4,456
registers proved and 338 of 15,369 compare points on 64 random runs of
20,000 cycles, with 0 differences. The bench passed 16 of 16 on the RTL and
``gatesim`` 24 of 24 on the netlists. The mutants check gave 27 of 30 and
20 of 20, with survivor 23 back on the patched RTL. 1764fa6 adds to the
ECO's bench a write without a setup phase after a reset, which catches it
(``runs/eco-apb-bench.rst``).
