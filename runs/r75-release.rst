Runs 75 to 78: release 1.8
==========================

Release 1.8 carries the 21-bit ``tacc`` of the timing NCO
(``r72-timing-nco-range.rst``) into the three layouts. Every sign-off run
below is a part of ``make signoff`` in a clean clone (``make limits_check``,
then ``make signoff_layout VARIANT=NAME SIGNOFF_RUN=NAME THREADS=8``), on
the machine's 15 cores and 47 GB. A part rebuilds its layout from the
committed files, runs the layout's two sign-off configurations side by side
(``-j 4`` each) and then the project's scripts.

Run 75: parts at e6db0fd
------------------------

Parts ``ctr`` (2,070 s) and ``compact`` (1,953 s) side by side. Each rebuilt
run 73's layout byte for byte (final DEF, synthesized and final netlists
compared by checksum). In all four sign-off runs every check passed but
``record``, whose rows in ``runs/signoff.csv`` were release 1.7's:

- ``excepted_endpoints``: 17,034 against the recorded 17,020, in all four
  (the 21-bit ``tacc`` adds endpoints under the constraints' exceptions);
- ``wire_length_um`` of ``ctr_compact``: 2.1641e6 against 2.2198e6 (2.5%
  under, outside the 2% window), at both grades.

Every script of both parts passed. The rows of the six configurations were
renewed by ``signoff run NAME.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,electrical
--record -j 2``, each in a clone of e6db0fd of its own, on run 75's builds of
``ctr`` and ``ctr_compact`` and run 73's ``ctr_pair``; each verdict SIGNOFF
PARTIAL with 10 checks passed. The rows were merged into
``runs/signoff.csv`` (2cc9e6b).

Run 76: parts at the release commit a8196af
-------------------------------------------

Parts ``ctr`` and ``pair`` side by side, then ``compact``. Each part rebuilt
run 73's layout byte for byte (final DEF compared by checksum).

===========  =======  ==================================================================  =================================
part         seconds  verdicts (142 MHz, 160 MHz)                                         scripts
===========  =======  ==================================================================  =================================
``ctr``      1,978    SIGNOFF PASS, SIGNOFF PASS; 30 checks each                          all passed; exit 0
``pair``     1,904    SIGNOFF OPEN, SIGNOFF OPEN; 29 checks each, the mutants check open  all passed; exit 2 (the verdicts)
``compact``  1,956    SIGNOFF PASS, SIGNOFF PASS; 30 checks each                          all passed; exit 0
===========  =======  ==================================================================  =================================

The verdict lines of the six sign-off logs::

    SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_compact_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF OPEN ctr_pair (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF OPEN ctr_pair_g160 (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels

and the open item of run 76p (the same in 76pg)::

    OPEN  mutants      1 of 2 items passed, 1322 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Part ``pair``'s open check is the row ``ctr_pair*:mutants:all`` of
``signoff/pending``. Figures of the sign-off runs (slow corner for setup,
fast for hold, typical for power and IR drop; ``report.json`` of each
run):

========================  =========  =========  =========  =========  =========  =========
figure                    76         76g        76c        76cg       76p        76pg
========================  =========  =========  =========  =========  =========  =========
setup, ``func``           +0.875 ns  +0.085 ns  +0.847 ns  +0.057 ns  +0.869 ns  +0.079 ns
hold                      +0.115 ns  +0.115 ns  +0.124 ns  +0.124 ns  +0.127 ns  +0.127 ns
setup, ``shift``          +2.124 ns  +1.334 ns  +2.536 ns  +1.746 ns  +2.652 ns  +1.862 ns
power, workload           39.366 mW  44.281 mW  38.371 mW  43.158 mW  38.232 mW  42.976 mW
IR drop                   0.086%     0.097%     0.239%     0.268%     0.163%     0.184%
``clk_dsp`` mean arrival  1.397 ns   1.397 ns   1.597 ns   1.597 ns   1.301 ns   1.301 ns
``clk_dsp`` skew          0.143 ns   0.143 ns   0.132 ns   0.132 ns   0.170 ns   0.170 ns
synthesized cells         39,561     39,561     39,561     39,561     39,160     39,160
registers                 5,435      5,435      5,435      5,435      5,144      5,144
cell area um2             753,197    753,197    748,672    748,672    721,912    721,912
mutants, all              26 of 30   26 of 30   26 of 30   26 of 30   25 of 30   25 of 30
faults caught             19 of 19   19 of 19   19 of 19   19 of 19   25 of 25   25 of 25
========================  =========  =========  =========  =========  =========  =========

Every run's DRC and LVS are clean, its equivalence proves every register,
and its gate simulation passes 24 of 24 items. The scripts of each part:
scan flush on nine chains (1,051 shifts in ``ctr``, 1,003 in ``ctr_pair``),
the four-state reset check on the RTL and the final netlist, floorplan and
scan targets, the measurements at both grades, the register-file reports at
both grades, ``make register_slack``, the latencies on the final netlist (7
and 12 cycles), the hand-off views with their read-back and ``make
memtest_power``.

``make register_slack`` (``u_tnco.s1_tacc``, 21 registers; the final
netlist with each part's sign-off parasitics):

========================  =========  ===============  ============
slack                     ``ctr``    ``ctr_compact``  ``ctr_pair``
========================  =========  ===============  ============
setup in, 142 MHz, slow   +1.049 ns  +0.896 ns        +1.008 ns
setup in, 160 MHz, slow   +0.259 ns  +0.106 ns        +0.218 ns
hold in, fast             +0.365 ns  +0.385 ns        +0.309 ns
setup out, 160 MHz, slow  +4.841 ns  +4.882 ns        +4.891 ns
========================  =========  ===============  ============

``make memtest_power`` (a whole memory test, 142 MHz, typical corner):
``ctr`` 43.879 mW with the SRAMs at 22.708 mW and a static drop of 0.056%;
``ctr_pair`` 42.467 mW, SRAMs 23.715 mW, drop 0.116%; ``ctr_compact``
43.115 mW, SRAMs 22.705 mW, drop 0.121%.

Run 77: the release bars
------------------------

``signoff run signoff/ctr.toml --release -j 4 -D
build=/var/cache/ctr-build/r76/build/ctr/signoff-build`` from a checkout of
a8196af placed beside the locked files, on part ``ctr``'s build of run 76:
SIGNOFF PASS, 31 checks passed, the lock and record checks among them, in
895 s, beside part ``compact`` and run 78.::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 710 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ctr: 31 passed; not applicable: frozen, rebuilt, levels

Run 78: CI
----------

``.ci/run`` on a clean clone of a8196af with an empty HOME, beside part
``compact`` and run 77: exit 0 in 475 s. Groups ``ctr`` 417 s,
``derivatives`` 330 s, ``model`` 473 s, ``proofs`` 204 s. The commits after
a8196af change documents and records only.
