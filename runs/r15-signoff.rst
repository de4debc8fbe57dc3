Run 15: the VSB lock detector and the grid without core Metal5 stripes
======================================================================

Run 15 builds the RTL with the VSB lock detector and ``VLOCK`` (a4a3002,
dde4138) in the outline frozen at RTL freeze, with the power grid of
2e21a35, which leaves Metal5 over the standard cells to signals (run 14).
Synthesis gives 36,194 cells (sign-off's count; 36,200 by ``make synth``)
against 35,881 in run 12, and the starting utilization is 55.24%. The
layout was built by ``make finish THREADS=8`` in ``build/ctr`` at c737ac8
(about two minutes to GDS) and judged there by::

    signoff run signoff/ctr.toml -j 8 --record --out build/signoff/run15

The sign-off took about 22 minutes (DRC 1,279 s, mutants 603 s). Its
``--record`` wrote the run's 17 figures into ``runs/signoff.csv``, the new
outline figure ``die_aspect`` among them, so the record check of a later run
on the same layout compares against them. A rebuild of the layout during
the run, after a change of ``tools/tools.mk``, gave the same DEF, GDS and
netlist, byte for byte (sha256 equal to the run's inputs).

Verdict
-------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures
-------

Slow corner is ``slow_1p08V_125C`` with maximum RC, fast corner
``fast_1p32V_m40C`` with minimum RC, both with 5% OCV.

==========================================  ============  ============
figure                                      run 12        run 15
==========================================  ============  ============
setup WNS, ``func``, slow                   +0.341 ns     +0.465 ns
hold WNS, ``func`` and ``shift``, fast      +0.089 ns     +0.077 ns
setup WNS, ``shift``, slow                  +1.844 ns     +2.105 ns
static IR drop, VDD (workload, typical)     0.068%        0.058%
static IR drop, VSS                         0.060%        0.056%
power, workload, typical                    45.9 mW       46.1 mW
cell area                                   644,571 um2   646,707 um2
utilization after routing                   57.82%        57.95%
hold buffers, share of cell area            0.96%         1.02%
DRC markers, LVS faults, antenna nets       0, 0, 0       0, 0, 0
coverage, lines and branches                99.9%, 98.0%  99.9%, 98.1%
mutants, all and control                    27/30, 20/20  27/30, 19/20
==========================================  ============  ============

The worst setup path runs from ``u_in.s6_select[3]`` to
``u_cloop.s7_carrier[34]``; the worst hold endpoint is ``u_in.s0_i[0]`` from
``in_i[0]``, under the channelizer's port budget. The 77 port registers of
``clk_dsp`` lie within 0.063 ns of the clock's mean arrival at the slow
corner.

The mutants check found a new control survivor, 94: ``apply_now`` inverted
in the load of ``u_apb.u_config.cfg_pilot_level``, which then follows the
holding register outside ``APPLY``. 4aa53ee adds a ``VLOCK`` write with
``CLEAR_ERR`` alone to the ``vsb`` run, after which the lock bits must stay
set; the mutants check after it is recorded with the release.

The equivalence check left 339 of 15,339 compare points to 20,000 random
cycles, against 288 of 15,240 in run 12.

Project scripts on the routed layout
------------------------------------

``make measure``, ``make regfile SIGNOFF_RUN=run15`` and ``make
netlist_latency TEST_STAGE=final``, on the same build:

* Stage slack at the slow corner on the flow's extraction: stages 1 to 7
  keep 0.693, 0.625, 0.752, 0.576, 1.003, 0.624 and 0.521 ns, stage 8
  (the context file's write) 1.766 ns. Stage 4 (``u_derot.s4_i_sin``) is
  the lowest of the first five; run 12 had stage 2 at 0.566 ns.
* Clock insertion at the slow corner: ``clk_dsp`` 1.277 to 1.404 ns
  (skew 0.128 ns at the flip-flops), the SRAM clock pins 0.005 to 0.055 ns
  before the flip-flops' mean; ``pclk`` 0.764 to 0.788 ns.
* Register-file report on the run's own parasitics: ``r15-regfile.rst``.
  The block's worst setup and hold slack in that session equal the
  sign-off's to 0.0001 ns at both corners.
* Final netlist, workload run: output latency 7 cycles, loop latency 12
  cycles, 1.0 sample per cycle (``NETLIST LATENCY PASS``).

``r15-routed.png`` shows the layout.

Not judged here
---------------

The sign-off's DRC does not check metal density. The SRAMs are black boxes
to DRC and LVS. The VSB timing miss (``signoff/pending``, row
``vsb_timing_lock``) is a model test and no check of the sign-off command.
