Run 04: less of Metal2 held back in global routing
==================================================

Runs 02 and 03 left two gcell edges one track over the adjusted capacity
after repair, both with free tracks. The congestion report placed them in
``u_acq`` (x 1,246, y 281 um) and ``u_sincos`` (x 1,318, y 648 um), on
vertical edges with a capacity of 7 to 10 tracks.

Cause
-----

The grid joins each Metal1 rail straight to TopMetal1. Under every TopMetal1
stripe (4 um wide, a VDD and a VSS stripe every 75.6 um) the via stacks of
the rails repeat every 3.78 um and close Metal2 to Metal4 along a 4 um
column (the router reports it as EST-0332). A gcell beside such a column
keeps about half its vertical tracks, and 0.65 of Metal2 was held back on
top of that. The reserve was set to shorten detailed routing, which takes
under 5 s on this block.

Fix
---

Metal2 and Metal3 now keep back 0.5 (Metal4 and Metal5 0.15), in
``flow/global_route.tcl`` of 3110be7.

=====================================  ===========  ===========
figure (flow)                          run 03       run 04
=====================================  ===========  ===========
commit built                           6c2e1d9      657528e
overflow before repair (edges)         3            0
overflow after repair (edges)          2            0
router violations                      0            0
setup WNS, slow (global route)         +0.570 ns    +0.581 ns
setup WNS, slow (extracted)            +0.560 ns    +0.513 ns
hold WNS, fast (extracted)             +0.073 ns    +0.076 ns
hold buffers                           495 (1.00%)  370 (0.80%)
cell area                              596,640      607,947
=====================================  ===========  ===========

The netlist changed between the two runs (the RTL of 657528e), so the slack
figures do not isolate the change. On the netlist of run 03 alone the same
change left one edge one track over (the ``u_sincos`` edge) and raised the
extracted setup slack from +0.560 to +0.591 ns.
