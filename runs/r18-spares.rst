Run 18: the base layout with spare cells
=========================================

Run 18 builds the RTL of release 1.0 with the spare cells of
``flow/spares.tcl`` (7a7ba05) in the outline frozen at RTL freeze. The layout
was built by ``make finish THREADS=8`` in ``build/ctr`` (under a minute from
the grid to GDS) and judged there by::

    signoff run signoff/ctr.toml -j 8 --record --out build/signoff/r18

The run took about 44 minutes; DRC alone took 2,527 s, since the ECO of
run 19 was built and tested beside it. Its ``--record`` wrote the figures of
the base into ``runs/signoff.csv``, committed as f1e83a8.

Verdict
-------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, record

Spare cells
-----------

``build/ctr/reports/spares.rpt``, written by the placement stage::

    spare cells: 41 groups, 779 cells, area 9224.4 um2
    placed logic before spares: 616277.3 um2; spares 1.50 % of it; group 225.0 um2
    groups: 12 by the register bank, 6 by port registers, 23 on the 9 x 4 density grid

No sign-off check flagged a spare cell: ``structure`` finds no unlisted
unread input, undriven net or constant output, ``electrical`` no fanout
over 8 (the tie cells drive at most 8 inputs), and ``equiv`` proves 4,784 of
4,784 registers against synthesis, with the 41 spare flip-flops, which
synthesis lacks, left out of the comparison. The project's scan check finds
the nine chains of release 1.0 and 41 spare flip-flops off them::

    spare flip-flops off the chains: 41
    scan flops: 4784, on chains: 4784, registers without scan: 0
    SCAN PASS 9 chains, 939 shifts at 20.0 ns

A copy of this netlist with the ``SCE`` of ``spare_apb00_dff0`` moved onto
``scan_en`` fails the check::

    FAIL spare spare_apb00_dff0 has SCE from scan_en, not from a tie-low cell
    SCAN CHAINS FAIL

The register-file report failed at first on this layout: the open outputs
of the 574 spare gates and flip-flops have no wire, so the sign-off's SPEF
leaves them unannotated. cba9d39 allows exactly those drivers; the ECO's
netlist against this run's SPEF still fails the check (43 drivers
unannotated besides open spare outputs, 14 in part).

Figures
-------

Slow corner is ``slow_1p08V_125C`` with maximum RC, fast corner
``fast_1p32V_m40C`` with minimum RC, both with 5% OCV. Run 15 is the layout
of release 1.0.

==========================================  ============  ============
figure                                      run 15        run 18
==========================================  ============  ============
spare cells, area                           0             779, 9,224 um2
placed cells (sign-off)                     --            42,678
cell area                                   646,707 um2   658,939 um2
utilization after routing                   57.95%        58.70%
setup WNS, ``func``, slow                   +0.465 ns     +0.342 ns
hold WNS, ``func``, fast                    +0.077 ns     +0.090 ns
setup WNS, ``shift``, slow                  +2.105 ns     +2.077 ns
hold WNS, ``shift``, fast                   +0.077 ns     +0.090 ns
static IR drop, VDD (workload, typical)     0.058%        0.069%
static IR drop, VSS                         0.056%        0.051%
power, workload, typical                    46.1 mW       45.6 mW
hold buffers, share of cell area            1.02%         1.01%
clock skew at the flops, slow, ``pclk``     --            0.023 ns
DRC markers, LVS faults, antenna nets       0, 0, 0       0, 0, 0
==========================================  ============  ============

The worst setup path of run 18 runs from ``u_derot.s5_z_q[11]`` to
``u_cpd.s6_ec_valid`` (+0.342 ns); the worst hold endpoint is
``u_acq.g_channel[0].stored_address[1]/SCD`` (+0.090 ns). The 921 ``pclk``
clock pins, the 12 spare flip-flops of ``pclk`` among them, arrive between
0.757 and 0.780 ns at the slow corner and between 0.326 and 0.338 ns at the
fast corner (``make measure``, flow's extraction). The routed stage slack
is 0.574 ns or more in stages 1 to 5 (stage 2, ``u_cnco.s2_dphase[13]``) and
0.408 ns in stage 6.

Setup slack fell by 0.123 ns against run 15. The placement differs from
release 1.0's from the spare insertion on, since the 779 cells displace the
logic they are legalized into; the new worst path lies in ``u_derot`` and
``u_cpd``, away from the spare groups, and no path runs through a spare.
The global route left no overflowed edge after its reroute passes.
