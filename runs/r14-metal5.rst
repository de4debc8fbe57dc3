Run 14: Metal5 stripes over the standard cells
==============================================

The grid of run 12 had Metal5 stripes over the standard cells, 2.2 um wide,
a VDD and a VSS stripe every 37.8 um, each midway between two Metal1 rails.
They lay in a grid of their own and joined only TopMetal1, so no rail
current reached them. The rails reach TopMetal1 by their own via stacks,
one at every crossing of a rail with a TopMetal1 stripe of its net. Run 14
builds the layout with and without the core stripes. The Metal5 stripes
over the six SRAMs, which reach their ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins on Metal4, stay in both layouts.

Builds
------

Both layouts were built by ``make finish THREADS=4`` from a copy of their
commit, each in a folder of its own.

* Run 14a is commit 688e096, the grid of run 12. Its final DEF equals run
  12's byte for byte, so it is the layout that run 12 signed off.
* Run 14b is commit 2e21a35, which differs from 688e096 only in
  ``flow/grid.tcl``: the core Metal5 grid (``core_metal5``) is gone. It was
  built twice, from the change before its commit and from the commit, and
  both gave the same final DEF.

Synthesis, floorplan, placement and clock tree are the same in both. The grid
is first read by global routing, so the layouts part from there on.

Both grids passed the flow's ``check_power_grid`` on each net. In sign-off
the grid check passed on 14b (every rail and pin connected and fed), and the
IR solver, fed on TopMetal1 alone, found every shape of each net connected.

Figures
-------

Sign-off ran ``signoff run signoff/ctr.toml --only ir`` and ``--only slack``
on each layout with ``-D build=`` set to its folder. The ``ir`` check runs
the workload on the final netlist first (mode ``func``, typical corner
1.20 V and 25 C, 7.04 ns clock). It feeds each rail at the 72 points of
``signoff/ctr_power.toml`` and uses the kit's resistances.
``scripts/power_sources.py`` gives the same feed points for both layouts,
because the TopMetal1 stripes did not move. In the table (so) marks a figure
of the sign-off command and (flow) one of the flow's own reports.

=================================================  ===================  ===================
figure                                             14a, with stripes    14b, without
=================================================  ===================  ===================
power, workload, typical corner (so)               45.89 mW             45.81 mW
static IR drop, VDD (so)                           0.068 % (0.821 mV)   0.071 % (0.851 mV)
static IR drop, VSS (so)                           0.060 % (0.717 mV)   0.060 % (0.714 mV)
setup WNS, func, slow (so)                         +0.341 ns            +0.589 ns
setup WNS, shift, slow (so)                        +1.844 ns            +1.876 ns
hold WNS, fast (so)                                +0.089 ns            +0.092 ns
setup WNS, slow, finish stage (flow)               +0.468 ns            +0.642 ns
hold WNS, fast, finish stage (flow)                +0.073 ns            +0.066 ns
overflow, first global route, edges (flow)         1                    0
overflow, route after repair, edges (flow)         0                    0
Metal5 tracks on gcell edges, before reserve       432,077              488,135
Metal5 tracks on gcell edges, after 0.15 reserve   352,047              398,184
global-route usage Metal3, Metal5                  41.8 %, 19.0 %       36.8 %, 19.5 %
routed wire Metal3, Metal5 (flow)                  651,179, 477,265 um  647,367, 476,229 um
routed wire, all layers (flow)                     2,041,099 um         2,033,205 um
vias (flow)                                        321,002              315,693
router violations (flow)                           0                    0
cell area, no fill (flow)                          644,571 um2          644,718 um2
=================================================  ===================  ===================

The worst drop on VDD lies at the same clock buffer in both layouts
(``clkbuf_4_9_0_clk_dsp``, at 1527.6, 301.9 um). Removing the stripes adds
0.030 mV there. The VSS figure moves by 0.003 mV. Both rails stay more than 40 times
below the specification's limit of 3% per rail.

The overflow rows come from the flow's own global route. The first route of
14a left one edge one track over (capacity 8, demand 9, a vertical gcell
edge with ``u_sincos`` nets at x 259 to 266 um, y 814 to 821 um), which run
12 recorded. The incremental route that closes the repair stored no marker
in either layout (GRT-1279 in 14a). 14b printed no overflow line and wrote
no congestion report. The flow's log gives no table by layer, so the track
and usage rows come from a separate global route of each saved
``global_route.odb``, with the flow's layers and reserves but without timing
weights. That route ended with no overflow in both layouts. Its tightest
area is the same in both (x 1,282 to 1,310 um, y 346 to 374 um, 101% of what
detailed routing can fill).

The core stripes took 56,058 of 488,135 Metal5 gcell tracks (11.5%). With
them gone, horizontal routes move from Metal3 to Metal5, and Metal3, the
busiest layer, loses 12% of its global-route demand.

The setup slack of 14b is 0.248 ns better in sign-off, with a different
worst path (``u_fd4.s6_z2_i[7]`` to ``u_acq.s7_metric[14]``, where 14a's ran
from ``u_in.s5_select[0]`` into ``u_ted.s6_e[14]``). One layout of each
cannot tell how much of this is the grid and how much is the spread of
repair between two routes. No other placement seed was tried.

Decision
--------

The core Metal5 stripes are removed (2e21a35). They carried no rail current.
Without them the drop is 0.071% on VDD and 0.060% on VSS, against the limit
of 3%. They took 11.5% of the Metal5 tracks, and the flow's first global
route loses its one overflowed edge. The SRAMs' Metal5 grid, the TopMetal1
stripes and the feed points are unchanged, so ``signoff/ctr_power.toml``
stays as committed. The CI's floorplan and scan targets (``make targets``)
pass on both layouts.

Layout checks of 14b
--------------------

``signoff run signoff/ctr.toml --only grid,routing,antenna,drc,lvs`` on 14b
passed every item::

    PASS  antenna      1 of 1 items passed, 27 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  routing      6 of 6 items passed, 202 s
    PASS  lvs          10 of 10 items passed, 338 s
    PASS  drc          3 of 3 items passed, 1086 s

DRC ran the kit's 862 KLayout rules with no marker, and LVS compared 106,200
instances, 41,197 nets and 163 ports with no open or short. Both leave the
SRAMs as black boxes, as in run 12.

Not run
-------

A whole sign-off of 14b has not been run. The groups above, ``ir`` and
``slack`` are all that ran on it, so bench, equivalence, electrical, clocks,
the record and the other checks wait for the next whole run, and
``runs/signoff.csv`` still holds the figures of run 12. Metal density is not
checked by the sign-off's DRC. Without the core stripes, Metal5 supply
stripes cover 6.5% of the die, against 15.2% before.
