Runs 55 to 57: release 1.6
==========================

Release 1.6 keeps release 1.5's RTL, constraints, flow and layouts, and
adds the bench parts of runs 52 and 53 (``r52-bench-parts.rst``), the five
planted faults and the survivor proofs (``survivor-proof.rst``). These runs
sign off the three layouts again with the new bench.

Run 55: make signoff in parts
-----------------------------

A clean clone at 1ac22d2, with ``build`` a link to a folder of its own::

    make limits_check
    make signoff_layout VARIANT=ctr SIGNOFF_RUN=r55 THREADS=8
    make signoff_layout VARIANT=compact SIGNOFF_RUN=r55 THREADS=8
    make signoff_layout VARIANT=pair SIGNOFF_RUN=r55 THREADS=8

Parts ``ctr`` and ``compact`` ran side by side from 10:35 UTC, then part
``pair`` from 11:58 UTC, on the machine's 15 cores:

===========  ==========  ============  =====================  ===============
part         runs        wall time     verdicts               project scripts
===========  ==========  ============  =====================  ===============
``ctr``      55, 55g     81 min 49 s   SIGNOFF PASS, 30 each  all pass
``compact``  55c, 55cg   82 min 48 s   SIGNOFF PASS, 30 each  all pass
``pair``     55p, 55pg   67 min 30 s   SIGNOFF PASS, 30 each  all pass
===========  ==========  ============  =====================  ===============

The last line of each run's log (``build/signoff/r55*.log``), sign-off
command version 1.6d::

    SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_compact_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_pair: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_pair_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` is not applicable in a clone with no locked limits beside it; run
56 passes it. Every project script passed on each build:
``SCAN PASS 9 chains, 949 shifts at 20.0 ns``, ``SCAN CHAINS PASS``,
``XCHECK PASS`` twice, ``NETLIST LATENCY PASS`` (out latency 7 cycles, loop
latency 12 cycles), the floorplan and scan targets, the measurements and
register-file reports at both grades, and the hand-off views with their
eleven read-back checks (``handoff_lef``, three ``handoff_lib``, four
``handoff_sdc``, three ``handoff_spef``: pass).

Figures, from each run's ``report.json``; slow corner ``slow_1p08V_125C``
for setup, fast corner ``fast_1p32V_m40C`` for hold, typical corner
``typ_1p20V_25C`` for power and IR drop:

=======  ===========  ============  ===========  ==========  ==============
run      layout       setup WNS ns  hold WNS ns  power mW    IR drop, worst
=======  ===========  ============  ===========  ==========  ==============
55       ``ctr``      +0.863        +0.118       37.98       0.062%
55g      ``ctr``      +0.073        +0.118       42.72       0.070%
55c      compact      +0.910        +0.126       37.62       0.202%
55cg     compact      +0.120        +0.126       42.31       0.227%
55p      pair         +0.895        +0.125       36.93       0.237%
55pg     pair         +0.105        +0.125       41.50       0.265%
=======  ===========  ============  ===========  ==========  ==============

These are the figures of runs 28, 28g, 38, 38g, 49 and 49g, which the
README reports; each ``record`` check passed (19 of 19 items).

Function by sign-off, with the new bench: every run gave ``bench`` 16 of 16
items, the twelve runs with their parts (``test=apb,part=apb_reset``,
``test=reset_restart,part=dsp_late``, ``test=sweep_change,part=sweep_wide``),
``gatesim`` 24 of 24 (the twelve runs on the synthesized and on the final
netlist, each from four start states) and ``faults`` 12 of 12 (``ctr`` and
``ctr_compact``) or 18 of 18 (``ctr_pair``, with its six merge faults).

==================  ===========================  ===========================
figure              ``ctr``, ``ctr_compact``     ``ctr_pair``
==================  ===========================  ===========================
lines               99.905% (1,052 of 1,053)     99.905% (1,057 of 1,058)
branches            96.935% (506 of 522)         96.958% (510 of 526)
mutants, all        28 of 30                     28 of 30
mutants, control    20 of 20                     20 of 20
survivors           4, 23                        4, 23
==================  ===========================  ===========================

Survivors 4 and 23 are proved by ``make survivor_proof``, survivor 23 in
mode func (``survivor-proof.rst``). In the draws of ``ctr`` and
``ctr_compact`` the sign-off also proved mutant 18 equivalent and set
aside mutants 3, 19 and 107 by its rules; in ``ctr_pair``'s it proved
mutant 19 equivalent and set aside mutants 3 and 107. Mutant 13 of
``ctr_pair``'s draw (channel 3's address bit 5 held at 1), which survived
run 47, is caught by ``test=sweep_change,part=sweep_wide``.

Same layouts
~~~~~~~~~~~~

The previous machine's builds of runs 27, 37 and 48 were not kept. Layouts
``ctr``, ``ctr_compact`` and ``ctr_pair`` of 2dadaf0, whose run 50 rebuilt
those three byte for byte, were built again on this machine with ``make
finish VARIANT=NAME THREADS=8`` in a clone at 2dadaf0 (12:08 to 12:19 UTC).
Run 55's builds equal them (cmp) in ``synth.v``, ``eco.def``,
``final.def``, ``final.v`` and the flow's ``final.spef`` and
``final_slow.spef``:

===============  ==================  ==================  ==================
file             ``ctr``             ``ctr_compact``     ``ctr_pair``
===============  ==================  ==================  ==================
``synth.v``      908a38f9bc45f0e2    908a38f9bc45f0e2    748b1252ad128cd4
``final.def``    1e5bc0762068d2fb    924336589482e3e6    b10afa91c650baa6
``final.v``      e175cbd775e302d8    47e98c23627941fa    630eaa8de7e09308
===============  ==================  ==================  ==================

The hashes are the first 16 hexadecimal digits of each file's sha256. The
sign-off's own extraction of 2dadaf0's layouts was not run again here, so
run 55's sign-off SPEF was compared with no earlier file; its figures equal
those of runs 28 to 49g.

Run 56: the release bars
------------------------

A checkout of 54d2605 beside the project's folder, on part ``ctr``'s build::

    signoff run signoff/ctr.toml --release -j 4 -D build=BUILD --out OUT

The last line of its log::

    SIGNOFF PASS ctr: 31 passed; not applicable: frozen, rebuilt, levels

It took 30 minutes 25 seconds (12:35 to 13:05 UTC, beside part ``pair``). ``lock``
(2 of 2 items) and ``record`` (19 of 19) passed, with the figures of run
55.

Commits 1ac22d2 to 54d2605 add ``tests/formal`` and ``tests/mutants``
files of the survivor proofs, ``tools/survivor_proof.sh``, the Makefile
targets ``survivor_proof`` and ``test_proofs``, and documents. None changes
``rtl/``, ``constraints/``, ``flow/``, ``signoff/``, ``tb/``,
``tests/cases``, ``model/``, ``design.json`` or ``designs/``.

Run 57: CI
----------

A clean clone at 54d2605, with an empty HOME and the environment that CI
gives (``PATH``, ``PDK_ROOT``, ``FLOW_HOME``), on the machine's 15 cores
with nothing else running, 13:06 to 13:19 UTC::

    .ci/run

Exit 0 in 804 s (13 minutes 24 seconds). ``make test`` ran its four groups
side by side: ``ctr`` 545 s, ``derivatives`` 488 s, ``model`` 799 s and
``proofs`` 270 s (``pair_proof``, then ``survivor_proof`` on 4 cores), each
with exit 0. The group ``model`` sets the time. Run 5f80519's ``.ci/run``,
before the groups, took 32 minutes 53 seconds.
