Run 21: release 1.1
===================

Run 21 is the release run of 08e76ce, the commit whose tree holds release
1.1. A clean clone of the repository at that commit ran::

    make signoff THREADS=8 SIGNOFF_RUN=r21

It built a ``git archive`` copy to GDS (the base) and the ECO on it, ran
``signoff/ctr.toml`` on the base in the copy and ``signoff/ctr_eco.toml`` on
the ECO from its patched copy, and after each every project script. It took
113 minutes (09:51 to 11:43); DRC took 2,749 s on the base and 2,888 s on the ECO.
The base's final DEF and netlist are those of run 18, and the ECO's those of
run 19, byte for byte (sha256 equal). Then, from the checkout, on the base
build of the run::

    signoff run signoff/ctr.toml --release -j 8 -D build=<clone>/build/ctr/signoff-build --out build/signoff/r21-release

Run from the checkout, the release run's ``lock`` check compares the limits
with the locked copy; inside the copies of ``make signoff`` it is not
applicable. The ECO's configuration runs only from its patched copy, since
its ``design.json`` must name the patched RTL, so its ``lock`` check is not
applicable in this run; it includes the same locked limits file.

Verdicts
--------

``make signoff`` (exit 0)::

    SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_eco: 31 passed; not applicable: lock, rebuilt, levels

``--release`` on the base::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ctr: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

Slow corner is ``slow_1p08V_125C`` with maximum RC, fast corner
``fast_1p32V_m40C`` with minimum RC, both with 5% OCV. Every figure of the
base equals run 18's, and every figure of the ECO run 19's (``record``
passed on both).

==========================================  ==============  ==============  ==============
figure                                      1.0 (run 15)    base (run 21)   ECO (run 21)
==========================================  ==============  ==============  ==============
cells added, removed, resized, moved        --              779 spares      0, 0, 0, 0
nets rerouted                               --              --              92
setup WNS, ``func``, slow                   +0.465 ns       +0.342 ns       +0.342 ns
hold WNS, ``func``, fast                    +0.077 ns       +0.090 ns       +0.090 ns
setup WNS, ``shift``, slow                  +2.105 ns       +2.077 ns       +2.086 ns
hold WNS, ``shift``, fast                   +0.077 ns       +0.090 ns       +0.090 ns
static IR drop, VDD and VSS                 0.058%, 0.056%  0.069%, 0.051%  0.069%, 0.051%
power, workload, typical                    46.1 mW         45.6 mW         45.6 mW
utilization after routing                   57.95%          58.70%          58.70%
DRC markers, LVS faults, antenna nets       0, 0, 0         0, 0, 0         0, 0, 0
mutants, all and control                    28/30, 20/20    28/30, 20/20    28/30, 20/20
coverage, lines and branches                99.9%, 98.1%    99.9%, 98.1%    99.9%, 98.3%
==========================================  ==============  ==============  ==============

Project scripts
---------------

=====================  ============================================  ============================================
script                 base                                          ECO
=====================  ============================================  ============================================
``scan_flush``         ``SCAN PASS``, 9 chains, 939 shifts at 20 ns   ``SCAN PASS``; 41 spare flip-flops off the chains
``xcheck``             ``XCHECK PASS`` on the RTL and the netlist    ``XCHECK PASS`` on the patched RTL and the netlist
``targets``            floorplan and scan targets met                floorplan and scan targets met (the base's databases)
``measure``            utilization 58.70%, hold buffers 1.01%        utilization 58.70%, hold buffers 1.01%
``regfile``            block slack equal to the sign-off's           block slack equal to the sign-off's
                       (difference 0.0000 ns)
``netlist_latency``    7 and 12 cycles, 1.0 sample per cycle         7 and 12 cycles, 1.0 sample per cycle
``handoff``            eleven views, nine read-back checks passed    eleven views, nine read-back checks passed
=====================  ============================================  ============================================

Open at release
---------------

The project's own row ``vsb_timing_lock`` stands in ``signoff/pending``: the
model test ``test_vsb_timing_locks`` fails on four of six VSB channels
(Design review findings, and README). The sign-off command does not judge
that test, so its verdicts do not show it.
