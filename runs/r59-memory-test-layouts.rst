Runs 59 to 67: the three layouts with the memory test
=====================================================

Release 1.7 adds the memory test (plan, Memory test) to the RTL of all three
layouts. Run 59 built ``ctr``, ``ctr_compact`` and ``ctr_pair`` at dcae77b
(the test's RTL) with the scripts and settings of release 1.6, 8 threads
each, side by side. Run 60 rebuilt ``ctr`` with the ECO stage's setup margin
raised from 0.02 to 0.04 ns (413fc0e, ``flow/variants/ctr.tcl``).
Run 61 is sign-off's slack and clock checks at 160 MHz on run 59's layouts,
run 62 sign-off's power check of the workload at both grades on the layouts
of runs 60 (``ctr``) and 59 (the derivatives), and run 63 sign-off's
coverage and mutant checks of both memory organizations. Each layout took
about 5 minutes from synthesis to GDS.

Size
----

The test adds 2,379 cells and 45,274 um2 to the synthesized netlist of
``ctr`` and 1,621 cells and 28,673 um2 to ``ctr_pair`` (slow corner, before
scan insertion). The plan estimated 1,900 cells and 36,000 um2 for ``ctr``.
The checks' three-stage delay of each read (33 flip-flops a macro) and the
196 flip-flops that the status crossing gains are most of the difference.
After repair the cell area of ``ctr`` grows by 69,733 um2, 4.3 points of
utilization.

==============  ==========================  ==========================  ==========================
figure          ``ctr`` 1.6 / 1.7           ``ctr_compact`` 1.6 / 1.7   ``ctr_pair`` 1.6 / 1.7
==============  ==========================  ==========================  ==========================
synth cells     37,092 / 39,471             37,092 / 39,471             36,888 / 38,509
registers       4,794 / 5,428               4,794 / 5,428               4,794 / 5,137
synth area um2  841,940.5 / 887,214.6       841,940.5 / 887,214.6       822,231.8 / 850,905.0
utilization,    57.77% / 61.76%             68.30% / 72.61%             68.44% / 72.21%
placed
utilization,    59.81% / 64.09%             70.64% / 75.33%             70.53% / 74.46%
ECO
cell area, ECO  676,988.9 / 746,721.8       677,654.8 / 742,298.3       667,470.6 / 720,189.8
spare cells     798 / 874                   798 / 874                   760 / 836
==============  ==========================  ==========================  ==========================

Release 1.6's figures are from its rebuild in run 55. The spare cells
follow ``flow/spares.tcl``, whose share is 1.5% of the placed logic's area,
so the larger logic takes four more groups of 19 cells. The count of 798
was not held.

Placement and the test's paths
------------------------------

``scripts/mbist_paths.tcl`` gives the worst setup path of each group of the
test's paths at a stage, slow corner, on the flow's constraints (6.25 ns).
At placement every group has 0.38 ns or more in all three layouts. The
tightest is the compare, from ``u_acq.capture`` through the 32- or 64-bit
difference, its lowest set bit and the test for a second set bit, into the
result registers of ``ctr_mbist_check``. From the sequencer to the farthest
port register the slack is 2.7 to 3.9 ns, so one register stage at the
centre serves every macro, as the plan expects.

==============================  ==============  ==============  ==============
group, final stage, slack ns    ``ctr`` (60)    compact (59)    pair (59)
==============================  ==============  ==============  ==============
start into the sequencer        +2.862          +2.280          +3.110
sequencer to ports              +2.816          +2.996          +3.775
sequencer to checks             +1.640          +1.566          +1.681
ports to macros                 +3.154          +3.262          +1.728
checks to capture               +1.041          +1.559          +1.466
capture to checks               +0.059          +0.169          +0.186
checks to status                +4.430          +4.694          +4.788
sequencer to status             +4.005          +3.713          +4.213
==============================  ==============  ==============  ==============

The global router left 4, 4 and 1 congestion markers after repair in
``ctr``, ``ctr_compact`` and ``ctr_pair`` (``global_route_congestion.rpt``),
each one gcell edge over by one track, and detailed routing ended with no
DRC marker in all three. The placement was taken as it came: no path of the
test is near its limit at placement, and no region needed a fix.

Timing
------

================================  ================  ================  ================
figure                            ``ctr``           ``ctr_compact``   ``ctr_pair``
================================  ================  ================  ================
ECO setup margin, ns              0.02 (59), 0.04   0.04              0.04
                                  (60)
flow setup WNS after ECO, ns      +0.013 (59),      +0.039            +0.038
                                  +0.023 (60)
flow hold WNS after ECO, ns       +0.133            +0.122            +0.141
sign-off setup at 6.25 ns (61)    +0.071 (59)       +0.077            +0.089
sign-off hold at 6.25 ns (61)     +0.130 (59)       +0.126            +0.127
================================  ================  ================  ================

The ECO stage keeps a setup margin of at least the flow's measured
optimism (0.035 ns, release 1.3's correlation, ``r27-correlation.rst``) in
``ctr_compact`` (+0.039 ns) and ``ctr_pair`` (+0.038 ns). ``ctr`` falls
short by 0.012 ns: with a margin of 0.04 ns the ECO stage reached +0.023 ns.
Its worst path runs from ``u_acq.capture[0][10]`` into
``u_cloop.s7_carrier[35]``, and repair leaves a ``sg13g2_buf_1`` driving
0.176 pF there (0.88 ns). On run 59's layouts sign-off read 0.04 to 0.06 ns
more setup slack at 160 MHz than the flow, so the flow was not optimistic
on them.

Power of the workload
---------------------

Run 62 gives the workload's power with no test running (typical corner):

=============  ==============  ==============  ======  ==================
layout, grade  release 1.6     release 1.7     change  bound (+2%)
=============  ==============  ==============  ======  ==================
ctr, 142       37.98 mW        39.495 mW       +4.0%   38.74 mW, missed
ctr, 160       42.72 mW        44.418 mW       +4.0%   43.57 mW, missed
compact, 142   37.62 mW        38.430 mW       +2.2%   38.37 mW, missed
compact, 160   42.31 mW        43.227 mW       +2.2%   43.16 mW, missed
pair, 142      36.93 mW        38.028 mW       +3.0%   37.67 mW, missed
pair, 160      41.50 mW        42.750 mW       +3.0%   42.33 mW, missed
=============  ==============  ==============  ======  ==================

The bound of 2% is missed in all six. In ``ctr`` at 142 MHz, against run 55's
rebuild of release 1.6 (per instance, ``power/instances.tsv``), the clock
tree takes 0.892 mW more, repair cells (``rebuffer``, ``remap``) 0.645 mW
more, and the status crossing 0.144 mW more. The test's own registers and
gates take 0.043 mW: their clocks stop while no test runs. The free-running
part of the ``clk_dsp`` tree drives the same registers as in release 1.6 and
27 more sinks (the test's 19 clock gates, six ``A_BIST_CLK`` pins and two
registers), but the tree builder placed ``sg13g2_buf_8`` where it placed
``sg13g2_buf_4`` before (170 and 36 against 70 and 152 of its 252 and 259
buffers) and went one level deeper (9 against 8 levels, 785 against 682
buffers in all), which takes 4.370 to 5.211 mW. The tree builder's choice
follows the added 542 sinks behind the test's gates and the denser placement
(4.3 points of utilization); no setting of the builder was changed. The
misses stand in ``signoff/pending`` as the project's own rows.

Mutants and coverage
--------------------

Run 63 (at de3b8cd): coverage passes for both organizations. The mutant
check caught 25 of the 30 mutants of the ``ctr`` draw, against a bar of 26,
and passed for ``ctr_pair``. The survivors of the ``ctr`` draw are:

* 5: ``u_farrow.s1_a1_q`` never reset;
* 9: ``u_mbist.active`` stuck at 0 in the logic of ``u_mbist.tail``; the tail
  counter then also counts the 7,168 operations, a multiple of its range of
  4, so the test ends at the same edge;
* 23: ``A_BIST_WEN`` of macro 3 stuck at 1, which turns each test read into
  a write-through of the expected word and shows only where the array
  differs from it;
* 27: bit 27 of the zero word in ``u_acq.word``, which no metric reaches
  (at most 2^21);
* 32: bit 3 of the constant 11 in the lowest-failing-bit search of macro 5,
  which shows only when macro 5 fails first at bit 11.

Survivor 23 got a better test: case t8 of parts ``mbist`` and
``mbist_pair``, a fifth test with ``test_mode`` held at 1 over the writes of
pass 1's first element to words 0x32 to 0x95, so that the next element's
reads meet words that differ from the expected ones; every macro then
reports word 0x32, bit 1, more than one bit, and a macro whose reads are
write-throughs reports none (run record 58). With it the mutant check
catches 26 of 30 in both draws and 20 of 20 in control logic (sign-off
``--only bench,coverage,mutants`` at 33134e1, 7 minutes each). Survivors
5, 9, 27 and 32 of ``ctr`` and 5, 9, 27 and 20 of ``ctr_pair`` (a clock
gate's test enable stuck at 1) have no new test: 9 and 27 change no output
that a run can reach, as given above, and 32 shows only on a failure of
macro 5 at bit 11, which no memory of the bench has.

Port buffers
------------

The first release run of ``ctr_compact`` (part ``compact`` of run 66, at
4a78a0c) failed sign-off's electrical check at both grades: ``fail
port_buffers: 1 ports meet logic with no buffer or pad between: rst_n``.
Timing repair at the clock stage had split the net of ``rst_n`` into three
buffers and hung the reset bypass multiplexer of ``u_reset_sync_apb``
(``u_apb._0663_``) on the port itself. The same repair had left ``scan_en``
on an inverter and ``test_mode`` on a multiplexer in ``ctr_pair``. Runs 62
to 64 did not include the electrical check, so none showed it earlier. The
part was stopped.

From 70258f6 the clock, global-route and ECO stages end their repair with
``keep_port_buffers`` (``flow/port_buffers.tcl``): where an input port
drives a cell that is neither a buffer, a delay buffer nor its antenna
diode, one ``sg13g2_buf_4`` goes between the port and those cells. Run 67
rebuilt the three layouts at 70258f6. The step added one buffer in
``ctr_compact`` (``rst_n``) and two in ``ctr_pair`` (``scan_en``,
``test_mode``), each at the clock stage, and none in ``ctr``, whose
synthesized netlist, final DEF and final netlist equal run 60's (``cmp``).

====================================  ===============  ==============
figure, run 67                        ``ctr_compact``  ``ctr_pair``
====================================  ===============  ==============
flow setup WNS after ECO, 6.25 ns     +0.040 ns        +0.043 ns
flow hold WNS after ECO               +0.126 ns        +0.140 ns
====================================  ===============  ==============

Both derivatives now keep an ECO margin above the flow's measured optimism
of 0.035 ns.
