Runs
====

Each row is one layout of block ``ctr``; from run 34 on, a row names the
derivative ``ctr_compact`` (variant ``compact``) or a candidate outline for
it where it is one, and rows ``pair`` name the memory derivative
``ctr_pair`` (variant ``pair``). Setup WNS and TNS are at the slow corner,
hold WNS at the fast corner. Overflow counts gcell edges over the global
router's adjusted capacity after repair. DRC counts the detailed router's
markers. Area is the standard-cell area without fill, in um2; the six SRAMs
add 296,931 um2, and the three SRAMs of ``ctr_pair`` (runs 47 to 49)
279,542 um2. A figure marked (so) comes from the sign-off
command on extracted parasitics, every other from the flow: the placement or
global-route estimate, and the flow's own extraction (nominal rules) from
the ECO stage on.

=====  =======  =============  =========  =======  =========  ========  ====  =======  ==============================
run    commit   stage          WNS ns     TNS ns   hold ns    overflow  DRC   area     record
=====  =======  =============  =========  =======  =========  ========  ====  =======  ==============================
01     dfe2b2e  clock          +0.434     0        +0.052     --        --    598,369  ``r01-clock-tree.rst``
02     360eda7  GDS            +0.393     0        +0.056     2         0     591,551  ``r02-first-route.rst``
02     360eda7  sign-off (so)  +0.304     0        +0.035     --        0     591,551  ``r02-first-route.rst``
03     6c2e1d9  GDS            +0.560     0        +0.073     2         0     596,640  ``r03-signoff.rst``
03     6c2e1d9  sign-off (so)  +0.514     0        +0.038     --        0     596,640  ``r03-signoff.rst``
04     657528e  GDS            +0.513     0        +0.076     0         0     607,947  ``r04-metal2-reserve.rst``
05     85d14b4  sign-off (so)  +0.425     0        +0.060     --        0     607,947  ``r05-r06-signoff.rst``
06     80d8c22  sign-off (so)  +0.425     0        +0.060     --        0     607,947  ``r05-r06-signoff.rst``
07     5f6a778  sign-off (so)  +0.425     0        +0.060     --        0     607,947  ``r07-r08-signoff.rst``
08     d1f4b32  GDS            +0.574     0        +0.079     0         0     605,326  ``r07-r08-signoff.rst``
08     d1f4b32  sign-off (so)  +0.490     0        +0.065     --        0     605,326  ``r07-r08-signoff.rst``
09     c946f15  sign-off (so)  +0.490     0        +0.065     --        0     605,326  ``r07-r08-signoff.rst``
10     5a69c7f  sign-off (so)  +0.490     0        +0.065     --        0     605,326  ``r07-r08-signoff.rst``
11     65dc53c  GDS            +0.455     0        +0.056     0         0     641,817  ``r11-r12-signoff.rst``
11     65dc53c  sign-off (so)  +0.382     0        +0.026     --        0     641,817  ``r11-r12-signoff.rst``
12     1229efc  GDS            +0.468     0        +0.073     1         0     644,571  ``r11-r12-signoff.rst``
12     d3d65ff  sign-off (so)  +0.341     0        +0.089     --        0     644,571  ``r11-r12-signoff.rst``
13     dbeb7aa  mutants (so)   --         --       --         --        --    --       ``r13-mutants.rst``
14a    688e096  sign-off (so)  +0.341     0        +0.089     1         0     644,571  ``r14-metal5.rst``
14b    2e21a35  GDS            +0.642     0        +0.066     0         0     644,718  ``r14-metal5.rst``
14b    2e21a35  sign-off (so)  +0.589     0        +0.092     --        0     644,718  ``r14-metal5.rst``
15     c737ac8  GDS            +0.521     0        +0.065     0         0     646,707  ``r15-signoff.rst``
15     c737ac8  sign-off (so)  +0.465     0        +0.077     --        0     646,707  ``r15-signoff.rst``
16     64e3197  sign-off (so)  +0.465     0        +0.077     --        0     646,707  ``r16-signoff.rst``
17     46ffa84  release (so)   +0.465     0        +0.077     --        0     646,707  ``r17-release.rst``
18     7a7ba05  GDS            +0.408     0        +0.070     0         0     658,939  ``r18-spares.rst``
18     7a7ba05  sign-off (so)  +0.342     0        +0.090     --        0     658,939  ``r18-spares.rst``
19     c8ead9c  ECO            +0.408     0        +0.070     --        0     658,939  ``r19-eco.rst``
19     c8ead9c  sign-off (so)  +0.342     0        +0.090     --        0     658,939  ``r19-eco.rst``
21     08e76ce  release (so)   +0.342     0        +0.090     --        0     658,939  ``r21-release.rst``
22     bcadf69  GDS, 6.25 ns   +0.107     0        +0.136     0         0     670,940  ``r22-grade160.rst``
23     2f7af8c  sign-off (so)  +0.856     0        +0.119     --        0     670,940  ``r22-grade160.rst``
23g    2f7af8c  160 MHz (so)   +0.066     0        +0.119     --        0     670,940  ``r22-grade160.rst``
24     9b8d160  release (so)   +0.856     0        +0.119     --        0     670,940  ``r24-release.rst``
24g    9b8d160  160 MHz (so)   +0.066     0        +0.119     --        0     670,940  ``r24-release.rst``
25     9b8d160  release (so)   +0.856     0        +0.119     --        0     670,940  ``r24-release.rst``
26     edd087e  mutants (so)   --         --       --         --        --    --       ``r26-mutants.rst``
27     fafebe2  GDS, 6.25 ns   +0.025     0        +0.120     0         0     676,989  ``r27-release.rst``
28     fafebe2  sign-off (so)  +0.863     0        +0.118     --        0     676,989  ``r27-release.rst``
28g    fafebe2  160 MHz (so)   +0.073     0        +0.118     --        0     676,989  ``r27-release.rst``
31     8ebdcbf  RTL proof      --         --       --         --        --    --       ``r31-rtl-proof.rst``
32     b73b500  release (so)   +0.863     0        +0.118     --        0     676,989  ``r27-release.rst``
32g    b73b500  160 MHz (so)   +0.073     0        +0.118     --        0     676,989  ``r27-release.rst``
33     b73b500  release (so)   +0.863     0        +0.118     --        0     676,989  ``r27-release.rst``
34     9bd1098  GR, cand. A    +0.118     0        +0.100     2         --    669,601  ``r37-release.rst``
34     9bd1098  GDS, cand. A   +0.045     0        +0.119     --        0     673,396  ``r37-release.rst``
35     9bd1098  power (so)     --         --       --         --        --    --       ``r37-release.rst``
36     704a5a0  GR, cand. B    +0.123     0        +0.101     0         --    667,650  ``r37-release.rst``
36     704a5a0  GDS, cand. B   +0.002     0        +0.123     --        0     672,874  ``r37-release.rst``
37     704a5a0  GR, compact    -0.100     -0.261   +0.101     0         --    672,449  ``r37-release.rst``
37     704a5a0  GDS, compact   +0.057     0        +0.133     --        0     677,655  ``r37-release.rst``
38     bbc687a  compact (so)   +0.910     0        +0.126     --        0     677,655  ``r37-release.rst``
38g    bbc687a  compact, 160   +0.120     0        +0.126     --        0     677,655  ``r37-release.rst``
39a    bbc687a  power (so)     --         --       --         --        --    --       ``r37-release.rst``
39b    bbc687a  power (so)     --         --       --         --        --    --       ``r37-release.rst``
40     8ee4d92  GDS, 6.25 ns   +0.025     0        +0.120     0         0     676,989  ``r37-release.rst``
41     f7c6ff0  release (so)   +0.863     0        +0.118     --        0     676,989  ``r37-release.rst``
41g    f7c6ff0  160 MHz (so)   +0.073     0        +0.118     --        0     676,989  ``r37-release.rst``
41c    f7c6ff0  compact (so)   +0.910     0        +0.126     --        0     677,655  ``r37-release.rst``
41cg   f7c6ff0  compact, 160   +0.120     0        +0.126     --        0     677,655  ``r37-release.rst``
42     f7c6ff0  release (so)   +0.863     0        +0.118     --        0     676,989  ``r37-release.rst``
43     90d817f  correlation    --         --       --         --        --    --       ``r37-correlation.rst``
44     aaa7398  IR, cand. A    --         --       --         --        --    673,396  ``r37-release.rst``
45     aaa7398  correlation    --         --       --         --        --    --       ``r27-correlation-hold-088.rst``
46     33ef475  skew trace     --         --       --         --        --    --       ``clock-skew.rst``
47     c396494  function (so)  --         --       --         --        --    --       ``r48-release.rst``
48     562744d  GR, pair       +0.088     0        +0.100     0         --    663,347  ``r48-release.rst``
48     562744d  GDS, pair      +0.037     0        +0.130     --        0     667,471  ``r48-release.rst``
49     0e7cf1e  pair (so)      +0.895     0        +0.125     --        0     667,471  ``r48-release.rst``
49g    0e7cf1e  pair, 160      +0.105     0        +0.125     --        0     667,471  ``r48-release.rst``
50     2dadaf0  release (so)   +0.863     0        +0.118     --        0     676,989  ``README.rst``
50g    2dadaf0  160 MHz (so)   +0.073     0        +0.118     --        0     676,989  ``README.rst``
50c    2dadaf0  compact (so)   +0.910     0        +0.126     --        0     677,655  ``README.rst``
50cg   2dadaf0  compact, 160   +0.120     0        +0.126     --        0     677,655  ``README.rst``
50p    2dadaf0  pair (so)      +0.895     0        +0.125     --        0     667,471  ``README.rst``
50pg   2dadaf0  pair, 160      +0.105     0        +0.125     --        0     667,471  ``README.rst``
51     2dadaf0  release (so)   +0.863     0        +0.118     --        0     676,989  ``README.rst``
52     b1f8cfc  function (so)  --         --       --         --        --    --       ``r52-bench-parts.rst``
53     1ac22d2  fault runs     --         --       --         --        --    --       ``r52-bench-parts.rst``
54     bfaf468  mutant proof   --         --       --         --        --    --       ``survivor-proof.rst``
55     1ac22d2  release (so)   +0.863     0        +0.118     --        0     676,989  ``r55-release.rst``
55g    1ac22d2  160 MHz (so)   +0.073     0        +0.118     --        0     676,989  ``r55-release.rst``
55c    1ac22d2  compact (so)   +0.910     0        +0.126     --        0     677,655  ``r55-release.rst``
55cg   1ac22d2  compact, 160   +0.120     0        +0.126     --        0     677,655  ``r55-release.rst``
55p    1ac22d2  pair (so)      +0.895     0        +0.125     --        0     667,471  ``r55-release.rst``
55pg   1ac22d2  pair, 160      +0.105     0        +0.125     --        0     667,471  ``r55-release.rst``
56     54d2605  release (so)   +0.863     0        +0.118     --        0     676,989  ``r55-release.rst``
57     54d2605  CI             --         --       --         --        --    --       ``r55-release.rst``
58     36a41a5  function       --         --       --         --        --    --       ``r58-memory-test-bench.rst``
59     dcae77b  GDS            +0.013     0        +0.133     --        0     746,705  ``r59-memory-test-layouts.rst``
59c    dcae77b  GDS, compact   +0.039     0        +0.122     --        0     742,298  ``r59-memory-test-layouts.rst``
59p    dcae77b  GDS, pair      +0.038     0        +0.141     --        0     720,190  ``r59-memory-test-layouts.rst``
60     413fc0e  GDS            +0.023     0        +0.133     --        0     746,722  ``r59-memory-test-layouts.rst``
61     dcae77b  160 MHz (so)   +0.071     0        +0.130     --        --    746,705  ``r59-memory-test-layouts.rst``
61c    dcae77b  compact, 160   +0.077     0        +0.126     --        --    742,298  ``r59-memory-test-layouts.rst``
61p    dcae77b  pair, 160      +0.089     0        +0.127     --        --    720,190  ``r59-memory-test-layouts.rst``
62     413fc0e  power (so)     --         --       --         --        --    --       ``r59-memory-test-layouts.rst``
63     de3b8cd  mutants (so)   --         --       --         --        --    --       ``r59-memory-test-layouts.rst``
64     7d37bf4  record (so)    +0.861     0        +0.130     --        --    746,722  ``r66-release.rst``
65     52c5f95  test power     --         --       --         --        --    --       ``r66-release.rst``
66     4a78a0c  release (so)   +0.861     0        +0.130     --        0     746,722  ``r66-release.rst``
66g    4a78a0c  160 MHz (so)   +0.071     0        +0.130     --        0     746,722  ``r66-release.rst``
67     70258f6  GDS, compact   +0.040     0        +0.126     --        0     742,589  ``r59-memory-test-layouts.rst``
67p    70258f6  GDS, pair      +0.043     0        +0.140     --        0     720,008  ``r59-memory-test-layouts.rst``
68     70258f6  record (so)    +0.869     0        +0.124     --        --    742,589  ``r66-release.rst``
69c    5c20d9a  compact (so)   +0.869     0        +0.124     --        0     742,589  ``r66-release.rst``
69cg   5c20d9a  compact, 160   +0.079     0        +0.124     --        0     742,589  ``r66-release.rst``
69p    5c20d9a  pair (so)      +0.878     0        +0.125     --        0     720,008  ``r66-release.rst``
69pg   5c20d9a  pair, 160      +0.088     0        +0.125     --        0     720,008  ``r66-release.rst``
70     5c20d9a  release (so)   +0.861     0        +0.130     --        0     746,722  ``r66-release.rst``
71     b7cd2da  CI             --         --       --         --        --    --       ``r66-release.rst``
72     661e899  function       --         --       --         --        --    --       ``r72-timing-nco-range.rst``
73     661e899  GDS            +0.050     0        +0.121     --        0     753,197  ``r72-timing-nco-range.rst``
73c    661e899  GDS, compact   +0.042     0        +0.127     --        0     748,672  ``r72-timing-nco-range.rst``
73p    661e899  GDS, pair      +0.037     0        +0.137     --        0     721,912  ``r72-timing-nco-range.rst``
73g    661e899  160 MHz (so)   +0.085     0        +0.115     --        --    753,197  ``r72-timing-nco-range.rst``
73cg   661e899  compact, 160   +0.057     0        +0.124     --        --    748,672  ``r72-timing-nco-range.rst``
73pg   661e899  pair, 160      +0.079     0        +0.127     --        --    721,912  ``r72-timing-nco-range.rst``
74     1918cca  mutants (so)   --         --       --         --        --    --       ``r72-timing-nco-range.rst``
75     e6db0fd  release (so)   +0.875     0        +0.115     --        0     753,197  ``r75-release.rst``
75c    e6db0fd  compact (so)   +0.847     0        +0.124     --        0     748,672  ``r75-release.rst``
76     a8196af  release (so)   +0.875     0        +0.115     --        0     753,197  ``r75-release.rst``
76g    a8196af  160 MHz (so)   +0.085     0        +0.115     --        0     753,197  ``r75-release.rst``
76c    a8196af  compact (so)   +0.847     0        +0.124     --        0     748,672  ``r75-release.rst``
76cg   a8196af  compact, 160   +0.057     0        +0.124     --        0     748,672  ``r75-release.rst``
76p    a8196af  pair (so)      +0.869     0        +0.127     --        0     721,912  ``r75-release.rst``
76pg   a8196af  pair, 160      +0.079     0        +0.127     --        0     721,912  ``r75-release.rst``
77     a8196af  release (so)   +0.875     0        +0.115     --        0     753,197  ``r75-release.rst``
78     a8196af  CI             --         --       --         --        --    --       ``r75-release.rst``
=====  =======  =============  =========  =======  =========  ========  ====  =======  ==============================

The runs were made with ``make BUILD=build/pnr THREADS=8 finish`` and copied
to a folder of their own for sign-off (``build/run03``, ``build/run05``).
Runs 04, 05 and 06 are one layout: the commits of runs 05 and 06 add no
change that reaches it. Run 05 failed mutants alone; run 06, with a later
bench, gave SIGNOFF PASS. Its DRC count of 0 holds for sign-off's KLayout deck
too (main and extra rules). ``r05-routed.png`` shows it, and
``r05-regfile.rst`` is its register-file report.

Runs 07 and 08 were built in ``build/ctr`` with ``make finish THREADS=8``
and judged there. Run 07 is the layout of the frozen outline; run 08 adds the
Gardner register change of d1f4b32 and is the layout that README.md reports.
Run 09 judged the same layout again at c946f15, with the block's planted
faults, and run 10 at 5a69c7f, with the supplies fed at 72 points a rail.
``r08-routed.png`` shows it.

Runs 11 and 12 build the RTL of 7e28222, which adds ``VSTART[c]``, in
``build/ctr`` with ``make finish THREADS=8``. Run 11 adds the port diodes and
the 0.2 ns setup margin of repair; run 12 adds 0.1 ns of hold uncertainty
at the SRAM clock pins and is the layout that README.md reports.
``r12-routed.png`` shows it, ``r12-stages.rst`` and ``r12-regfile.rst`` are
its stage slack and register-file report.

Run 13 is the mutants check alone, on the bench with the moved-address APB
case. Runs 14a and 14b are the grid with and without the Metal5 stripes over
the standard cells, judged by the sign-off's ir and slack checks (14b also by
its layout checks); 14a is the layout of run 12. Run 15 builds the RTL with
the VSB lock detector on the grid of 14b in ``build/ctr`` with ``make finish
THREADS=8``, and its sign-off recorded ``runs/signoff.csv``.
``r15-routed.png`` shows it, and ``r15-regfile.rst`` is its register-file
report on the sign-off's parasitics.

Run 16 is the first whole ``make signoff``, at 64e3197, in ``build/run16``: it
rebuilds the layout of run 15 from the committed files, and its ``record``
check compares the figures with those that run 15 recorded.

Run 17 is the release run of 1.0: ``make signoff`` in a clean clone at
46ffa84, then ``signoff run signoff/ctr.toml --release`` from the checkout on
that build (SIGNOFF PASS, 31 passed). It rebuilds the same layout again.

Run 18 is the base layout of release 1.1: the RTL of release 1.0 with 41
groups of spare cells (``flow/spares.tcl``), built in ``build/ctr`` with
``make finish THREADS=8`` and judged there; its sign-off recorded the base's
figures in ``runs/signoff.csv``.

Run 19 is the metal-only ECO of release 1.1 on the layout of run 18, built by
``make eco_finish`` in ``build/ctr_eco`` and judged from its patched copy
with ``signoff/ctr_eco.toml``; it failed ``frozen`` on a wrong ``layers``
list and ``faults`` on a copy rebuilt during the run, and run 19b passed both
with the corrected configuration. Its sign-off recorded the ECO's figures in
``runs/signoff.csv``. ``r19-routed.png`` shows it, and ``r19-spares.svg``
marks its spare groups and the spares in use.

Run 20 was started at 7e89461 and stopped in its base sign-off when the
ECO's bench patch changed (1764fa6). Run 21 was started at 610fd8f and at
7981b06 and stopped both times, first for the ``eco_`` make targets, then
because the hand-off SPEF check of both builds failed on the open outputs of
the spare cells (found by ``make eco_handoff``; f9d1e82). None of these
decided a figure. Run 21 is the
release run of 1.1: ``make signoff`` in a clean clone at 08e76ce, which
rebuilds the layouts of runs 18 and 19 byte for byte and gives SIGNOFF PASS
for both configurations (the row gives both: the ECO's figures equal the
base's at this precision), then ``signoff run signoff/ctr.toml --release``
from the checkout on its base build (SIGNOFF PASS, 31 passed).

The VSB timing attempts 4 and 5 and the second VSB stimulus
(``vsb-timing-attempts.rst``) are model runs: none passed the model test, so
the RTL did not change for them.

Run 22 is the layout of release 1.2: the RTL with release 1.1's change
folded in, built with ``clk_dsp`` at 6.25 ns in ``build/ctr`` with ``make
finish THREADS=8``; its row gives the flow's figures at 6.25 ns. Its first
route (``g1``) missed 6.25 ns at sign-off by 0.113 ns on one endpoint, and
the ECO stage's setup margin of bcadf69 closed it. Runs 23 and 23g are its
sign-off at 142 MHz (``signoff/ctr.toml``) and at 160 MHz
(``signoff/ctr_g160.toml``), each with ``--record``; the row of run 23 gives
slack at 7.04 ns, that of run 23g at 6.25 ns. ``r22-routed.png`` shows the
layout.

Run 24 is the release run of 1.2: ``make signoff`` in a clean clone at
9b8d160, which rebuilds the layout of run 22 byte for byte (final DEF and
netlist) and gives SIGNOFF PASS at both grades (24 at 142 MHz, 24g at
160 MHz), with every project script passing. Run 25 is ``signoff run
signoff/ctr.toml --release`` from the checkout on run 22's build (SIGNOFF
PASS, 31 passed, lock included).

``r23-power.rst`` is the power breakdown of runs 23 and 23g (typical
corner, each grade's workload) by group, by unit and by register group,
generated by ``make power_breakdown`` (``scripts/power_breakdown.py``).

Run 27 is the layout of release 1.3: the RTL with 17 clock gates for power
(456c0d3), built with ``clk_dsp`` at 6.25 ns in ``build/ctr`` with ``make
finish THREADS=8`` at fafebe2; its ECO and finish stages extract as
sign-off's slow corner (``flow/extraction.tcl``), so its row gives the
flow's figures on that extraction. Runs 28 and 28g are its sign-off at
142 MHz and 160 MHz, each with ``--record``. Runs 29 (``make signoff`` in a
clean clone at 8ebdcbf, failed on ``record`` alone), 32 (``make signoff`` at
b73b500, SIGNOFF PASS at both grades) and 33 (``--release``, SIGNOFF PASS)
are release 1.3's release runs.
``r27-release.rst`` gives all of them beside runs 23 and 23g;
``r27-routed.png`` shows the layout. ``r28-power.rst`` is the power
breakdown of runs 23, 28, 23g and 28g. ``r22-correlation.rst``,
``r27-correlation.rst`` and ``r27-correlation-hold.rst`` compare the flow's
timing with sign-off's on runs 22 and 27 (``make correlate``, ``make
correlate_hold``). Run 31 proves the RTL of release 1.3 equal to release
1.2's in the functional mode (``make rtl_release_proof``,
``r31-rtl-proof.rst``).

Runs 34 to 43 are release 1.4's: the derivative ``ctr_compact`` in a smaller
outline (plan, section Compact derivative). Runs 34 and 36 are candidates A
(``make global_route VARIANT=compact THREADS=8`` at 9bd1098, stripes from
20 um) and B (``make finish VARIANT=compact_b THREADS=3`` at 704a5a0,
1663.20 x 831.60 um), judged at placement and global route and then routed
for power; candidate A's routed layout was built from the same commit at 4
threads, with the same figures to global route. Run 35, ``signoff run
--only power`` on candidate A's global-route DEF, stopped: the sign-off's
extraction found no routed net. Runs 39a and 39b are that power check on the
routed candidates A and B. Run 37 is the derivative's layout (``make finish
VARIANT=compact`` at 704a5a0), and runs 38 and 38g are its sign-off at
142 MHz and 160 MHz, each with ``--record`` (SIGNOFF PASS). Run 40 rebuilt
release 1.3's layout with the variant flow at 8ee4d92 (``make finish
VARIANT=ctr THREADS=8`` in ``build/ctr_check``): final DEF, netlist and
SPEF equal run 27's byte for byte. Run 43 is ``make correlate`` and ``make
correlate_hold`` on run 37 against run 38g. Run 41 is ``make signoff THREADS=8 SIGNOFF_RUN=r41`` in a clean clone at
f7c6ff0, the release commit: both layouts, one after the other, rebuilt byte
for byte (run 27's and run 37's final DEF, netlist and SPEF), SIGNOFF PASS
four times (30 passed each) and every project script passing, in
113 minutes. Run 42 is ``signoff run signoff/ctr.toml --release`` at
f7c6ff0 on run 27's build: SIGNOFF PASS, 31 passed. Run 44 is ``signoff run
--only power,ir`` on candidate A's routed layout with its own feed points,
and run 45 ``make correlate_hold`` on run 27 with the fast corner at 0.88
(``r27-correlation-hold-088.rst``).
``r37-release.rst`` gives them beside run 27; ``r34-placed.png``,
``r36-placed.png`` and ``r37-placed.png`` show the candidates placed and
``r37-routed.png`` the derivative routed. ``r38-power.rst`` and
``r38-ir.rst`` give power by group and unit and the IR drop by supply path
of runs 28, 38, 28g and 38g; ``r28-ir.rst`` that of release 1.2 and 1.3.
``r37-correlation.rst`` and ``r37-correlation-hold.rst`` compare the flow's
timing with sign-off's on run 37. ``limits-check.rst`` shows the
derivative's limits test failing on changed bars.

Run 46 traces the sign-off's clock skew of runs 41 and 41c (0.101 and
0.152 ns) to its pair of registers and their clock paths, at 33ef475 on
run 41's builds and sign-off runs, with ``make skew_trace`` and
``scripts/stage_skew.tcl`` (``clock-skew.rst``).

Runs 47 to 49 are release 1.5's: the memory derivative ``ctr_pair`` on three
256x64 SRAMs (variant ``pair``, plan, Memory derivative). Run 47 is
``signoff run signoff/ctr_pair.toml --only design,bench,coverage,mutants,faults``
at c396494: its five checks passed, and mutant 13, in the address select of
macro 1, survives. Run 48 is the derivative's layout, ``make global_route``
and ``make finish VARIANT=pair THREADS=8`` at 562744d in ``build/ctr_pair``,
in the plan's target outline, the one candidate judged; its rows give the
flow's figures at 6.25 ns after global route and at GDS. Its ECO stage
ended 0.003 ns under its margin of 0.04 ns. Runs 49 and 49g are its
sign-off at 142 MHz and 160 MHz, each with ``--record`` (SIGNOFF PASS, 30
checks each). They judged the files of 0e7cf1e, whose assertion change
leaves the synthesized netlist and the layout as they are.
``r48-release.rst`` gives them beside run 37, with ``make correlate`` and
``make correlate_hold`` on run 48 against run 49g
(``r48-correlation.rst``, ``r48-correlation-hold.rst``: setup optimism at
most 0.020 ns, hold at most 0.023 ns) and ``make skew_trace`` on runs 49
and 49g. ``r49-power.rst`` and ``r49-ir.rst`` give power by group and unit
and the IR drop by supply path of runs 38, 49, 38g and 49g;
``r48-placed.png`` and ``r48-routed.png`` show run 48.

Runs 50 and 51 are release 1.5's release runs at 2dadaf0. Run 50 is
``make signoff`` in parts in a clean clone (``make limits_check``, then
``make signoff_layout SIGNOFF_RUN=r50 THREADS=8`` for each variant): parts
``ctr`` (50, 50g) and ``compact`` (50c, 50cg) side by side, 79 and 74
minutes, then part ``pair`` (50p, 50pg), 60 minutes. Each part rebuilt its
layout's synthesized netlist, final DEF, netlist and SPEF equal (cmp) to
runs 27, 37 and 48, gave SIGNOFF PASS twice (30 checks each, ``record``
among them) and passed every project script, the hand-off views' eleven
read-back checks among them. Run 51 is ``signoff run signoff/ctr.toml
--release -j 4`` from a checkout of 2dadaf0 on part ``ctr``'s build,
28.5 minutes: SIGNOFF PASS, 31 checks passed, ``lock`` and ``record``
among them. The README gives the figures and the release.

Runs 52 to 57 are release 1.6's. Run 52 is ``signoff run --only
lock,design,bench,coverage,mutants,faults`` of ``signoff/ctr.toml`` and
``signoff/ctr_pair.toml`` on the bench with its parts, and run 53 is
``tools/fault_runs.sh`` with the five new faults (``r52-bench-parts.rst``).
Run 54 is ``make survivor_proof``, which proves mutant survivors 4 and 23
(``survivor-proof.rst``). Run 55 is ``make signoff`` in parts in a clean
clone at 1ac22d2, run 56 ``signoff run signoff/ctr.toml --release`` from a
checkout of 54d2605 on part ``ctr``'s build, and run 57 ``.ci/run`` on a
clean clone (``r55-release.rst``). Run 55 rebuilt the three layouts of
release 1.5 byte for byte, so its rows give their figures again.

Release 1.7 adds the memory test. Run 58 is the model and bench of the test
with ``tools/mem_fault_runs.sh`` (``r58-memory-test-bench.rst``). Runs 59
and 60 are the three layouts with the test, run 61 sign-off's slack and
clock checks at 160 MHz on them, run 62 the workload's power and run 63 the
coverage and mutant checks (``r59-memory-test-layouts.rst``). Run 64
renewed ``runs/signoff.csv``, run 65 is ``make memtest_power``, run 66
part ``ctr`` of ``make signoff`` (its part ``compact`` failed the electrical
check and was stopped), run 67 the derivatives rebuilt with the flow's
port-buffer step, run 68 their recorded figures, run 69 parts ``compact``
and ``pair`` at the release commit 5c20d9a, run 70 ``signoff run
signoff/ctr.toml --release`` and run 71 ``.ci/run``
(``r66-release.rst``).

The ``vsb`` run's timing lock test is split by channel, so that channels 1
and 3 are held by a passing test, and each expected failure of the model
tests is checked channel by channel against its run at the model of 3b950dd
(``vsb-lock-split.rst``).

Release 1.8 widens the timing NCO's ``tacc`` to 21 bits for ``TSTEP[c]``
above 0xF0000: run 72 its bench part and model test, run 73 the three
layouts at 661e899 with sign-off's slack and electrical checks, run 74 the
mutants check and the part ``mbist_bits`` (``r72-timing-nco-range.rst``).
Runs 75 to 78 are release 1.8's: parts of ``make signoff`` at e6db0fd
(run 75, failing only the record check), the ``record`` rows renewed, the
three parts at the release commit a8196af (run 76), ``signoff run
signoff/ctr.toml --release`` (run 77) and ``.ci/run`` (run 78)
(``r75-release.rst``).
