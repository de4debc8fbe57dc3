Runs 64 to 71: release 1.7
==========================

Release 1.7 adds the memory test to all three layouts. These runs renewed the
sign-off's recorded figures, judged the test's power, and signed off the three
layouts at both grades in clean clones.

Recorded figures and the test's power
-------------------------------------

Run 64 is ``signoff run NAME.toml --only bench,size,placement,routing,power,
slack,constrained,exceptions,goals --record`` for the six configurations, each
in its own copy of 7d37bf4, on the layouts of runs 60 (``ctr``) and 59 (the
derivatives). It renewed the rows of ``runs/signoff.csv`` (30024cd). Run 65 is
``make memtest_power`` on the same layouts (``signoff/NAME_memtest.toml``,
``--only power,ir``): power and static drop at the typical corner on the
third test of part ``mbist`` (``mbist_pair`` in ``ctr_pair``), 50.46 us at
142 MHz with no sample traffic.

==============  ==========  ===============  ==============
run 65          ``ctr``     ``ctr_compact``  ``ctr_pair``
==============  ==========  ===============  ==============
power           44.566 mW   43.529 mW        42.457 mW
of it, SRAMs    22.707 mW   22.707 mW        23.716 mW
clock tree      7.010 mW    5.929 mW         5.315 mW
static drop     0.081%      0.205%           0.110%
==============  ==========  ===============  ==============

Part ``ctr`` of ``make signoff``
--------------------------------

Run 66 is ``make signoff_layout VARIANT=ctr SIGNOFF_RUN=r66 THREADS=8`` in a
clean clone at 4a78a0c, after ``make limits_check``, beside part
``compact``. It took 110 minutes on the machine's 15 cores, shared with the
other part and with ``.ci/run``. Both configurations gave SIGNOFF PASS with 30
checks passed (``lock``, ``frozen``, ``rebuilt`` and ``levels`` not
applicable), the ``record`` and ``faults`` checks among them, and every
project script passed: the scan flush through nine chains, the four-state
reset check on the RTL and the final netlist, the floorplan and scan targets,
the measurements at both grades, the register-file reports, both latencies
on the final netlist, the hand-off views with their read-back and
``make memtest_power`` (44.566 mW, drop 0.081%, as run 65).

::

    SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels

Part ``compact`` of run 66 failed sign-off's electrical check at both grades
(``fail port_buffers: 1 ports meet logic with no buffer or pad between:
rst_n``) and was stopped; run 67 and the fix are in
``r59-memory-test-layouts.rst``, section Port buffers. The fix leaves layout
``ctr`` byte for byte as run 66 built it: at 70258f6 and at the release
commit 5c20d9a the synthesized netlist, the final DEF and the final netlist
of ``ctr`` equal run 66's (``cmp``). Run 68 renewed the derivatives' rows of
``runs/signoff.csv`` on run 67's layouts with the electrical check added
(5c20d9a).

Parts ``compact`` and ``pair`` at the release commit
----------------------------------------------------

Run 69 is ``make signoff_layout SIGNOFF_RUN=r69 THREADS=8`` for variants
``compact`` and ``pair`` side by side in a clean clone at the release commit
5c20d9a, after ``make limits_check``. Part ``pair`` took 109 minutes: both
configurations gave SIGNOFF PASS with 30 checks passed (``faults`` 25 of 25
with the memory faults of ``ctr_pair``), and every project script passed,
``make memtest_power`` among them (42.453 mW, drop 0.131%).

::

    SIGNOFF PASS ctr_pair: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_pair_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels

Part ``compact`` took 98 minutes and ended with exit status 2. Its 142 MHz
configuration gave SIGNOFF PASS with 30 checks passed (``faults`` 19 of 19).
Its 160 MHz configuration did not finish: the kernel's out-of-memory killer
stopped that sign-off process at 18:00, while five sign-off runs shared the
machine's 47 GB: the two of each part and run 70. With no report of that run, the script ``make regfile_g160`` failed;
every other script passed, ``make memtest_power`` among them (43.550 mW,
drop 0.190%).
The 160 MHz configuration was then run again alone on the same build, with
the part's own command (``signoff run signoff/ctr_compact_g160.toml -j 4``
in the part's copy of 5c20d9a, run 69cg): SIGNOFF PASS with 30 checks passed (``record`` 19 of
19, ``faults`` 19 of 19, ``mutants`` 26 of 30 and 20 of 20) in 62 minutes
35 seconds. ``make regfile_g160`` with the part's arguments and this run's
folder then passed (exit 0, 5 minutes 29 seconds).

::

    SIGNOFF PASS ctr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS ctr_compact_g160: 30 passed; not applicable: lock, frozen, rebuilt, levels (run 69cg)

The lesson for later releases: at most four whole sign-off runs at a time on
this machine (47 GB).

Release check
-------------

Run 70 is ``signoff run signoff/ctr.toml --release -j 4`` from a checkout of
the release commit 5c20d9a beside the lock folder, on run 66's build of
``ctr``, which is byte for byte the release commit's layout. It gave SIGNOFF
PASS with 31 checks passed, the ``lock``, ``record``, ``faults`` (19 of 19)
and ``mutants`` checks among them, in 37 minutes 35 seconds.

::

    SIGNOFF PASS ctr: 31 passed; not applicable: frozen, rebuilt, levels

CI
--

Run 71 is ``.ci/run`` on a clean clone with an empty HOME at b7cd2da, a
commit after the release commit that changes documents only: it passed in 14
minutes 32 seconds (groups ``ctr`` 670 s, ``derivatives`` 592 s, ``model``
869 s, ``proofs`` 338 s), beside one sign-off run and two scripts of the
release parts. At 4a78a0c it had passed in 20 minutes 13 seconds beside two
release parts.

Register-file reports
---------------------

Each part ran ``make regfile`` on its final netlist with its 142 MHz
sign-off run's parasitics (``reports/regfile_slow.rpt`` and
``regfile_fast.rpt``): setup at the slow corner and hold at the fast corner
of each port of ``u_ctx``, in ns, mode ``func`` at 142 MHz. In each session
the block's worst slack equals the sign-off's ``report.json``.

==========  =========  =========  =========  =========  =========  =========
port        ``ctr``    ``ctr``    compact    compact    pair       pair
            setup      hold       setup      hold       setup      hold
==========  =========  =========  =========  =========  =========  =========
RA          0.986      0.232      1.000      0.207      0.953      0.231
RB          0.934      0.247      0.976      0.257      0.989      0.261
RC          3.615      0.221      3.247      0.248      2.982      0.244
RD          0.948      0.171      0.941      0.203      0.966      0.199
WA          5.358      0.142      5.330      0.156      5.394      0.148
WB          2.390      0.198      2.563      0.206      2.079      0.230
WC          2.024      0.181      2.221      0.163      2.169      0.183
WA gate     3.928      0.584      3.838      0.640      4.041      0.526
WB gate     2.929      0.422      3.112      0.402      2.600      0.390
WC gate     2.475      0.634      2.356      0.746      2.336      0.722
==========  =========  =========  =========  =========  =========  =========

What was not run
----------------

Part ``ctr`` of ``make signoff`` ran at 4a78a0c, not at the release commit
5c20d9a; the commits between add the port-buffer step, which leaves ``ctr``
unchanged byte for byte, the derivatives' rows of ``runs/signoff.csv``, the
pending list and records. The test's power at 160 MHz was not run.
