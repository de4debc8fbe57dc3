Run 02: first routed layout
===========================

The flow of 360eda7 took the netlist of 3ee49ad from placement to a filled
GDS: the clock stage of run 01's fix, global routing, detailed routing, the
ECO stage (nothing to repair) and the finish stage.

Routing
-------

Global routing ran on Metal2 to Metal5 with 0.65 of Metal2, 0.5 of Metal3 and
0.15 of Metal4 and Metal5 held back. After repair, two gcell edges near the
centre of the band (``u_derot`` and ``u_sincos``, x 936 to 1,094 um) used
one track more than the adjusted capacity. Both had free tracks, and detailed
routing reached 0 violations in its third iteration. No antenna violation
was found after global or detailed routing.

Timing
------

The first finish stage reported a fast-corner hold slack of -0.226 ns into
``A_DIN`` of ``g_sram[0]`` and ``g_sram[2]``. ``extract_parasitics`` alone
had left the timer without parasitics (the report said so), so the
figure counted no wire at all. The finish and ECO stages now write the
extraction as SPEF and read it back. With it the hold slack read +0.056 ns.

==============================  =========  =========  =========
figure                          clock      global     extracted
                                           route      (finish)
==============================  =========  =========  =========
setup WNS, slow                 +0.503     +0.366     +0.393
hold WNS, fast                  +0.100     +0.100     +0.056
==============================  =========  =========  =========

Sign-off on this layout
-----------------------

``signoff run signoff/ctr.toml --only slack,electrical,clocks`` (out
``build/signoff-quick-1``) passed all three: setup +0.304 ns (func, slow)
and hold +0.035 ns (func and shift, fast). The worst hold paths run from
``u_acq.g_channel[N].stored_data`` into ``A_DIN`` of the SRAMs, so the
0.1 ns margin of the flow left 0.035 ns there.

``--only placement,macros,grid,antenna,routing`` (out
``build/signoff-layout-r02``) passed all five: no router marker, no open,
short or wire outside the die, 1.866 m of signal wire.

Not run here: the function, logic and deck checks, power and drop.
