Register file u_ctx, run 12
===========================

Register-file report of the context file on the layout of run 12 (RTL of
7e28222), from ``make measure`` (``scripts/regfile_report.tcl``). Parasitics
are the flow's extraction with the platform's nominal rules, and the
constraints are those of mode ``func``. The figures are estimates beside
sign-off's, which times every path with its own extraction (run 12: setup
+0.341 ns, hold +0.089 ns over the whole block) but reports no slack by port.
Ports are found as in ``r05-regfile.rst``.

=====  =================================  =====  =========  =========  =========  =========
port   paths                              cells  setup ns   hold ns    setup ns   hold ns
                                                 slow       slow       fast       fast
=====  =================================  =====  =========  =========  =========  =========
RA     through the s0_select multiplexer  332    +0.759     +0.595     +4.321     +0.215
RB     through the s1_select multiplexer  115    +0.566     +0.852     +4.244     +0.315
RC     through the s4_select multiplexer  76     +3.296     +0.648     +5.412     +0.236
RD     through the s5_select multiplexer  550    +0.468     +0.525     +4.198     +0.198
WA     into ``stored_a``                  558    +5.312     +0.383     +6.240     +0.127
WB     into ``stored_b``                  120    +2.808     +0.649     +5.202     +0.236
WC     into ``stored_c``                  1092   +1.611     +0.538     +4.727     +0.191
=====  =================================  =====  =========  =========  =========  =========

Cells named ``u_ctx.*``: 3,681, 127,714 um2. Read multiplexer cells merged
into other units: 11,650 um2. Hold buffers on the file's registers and
multiplexers: 5, 72.6 um2. Over the whole block, hold buffers take
6,189 um2, 0.96% of the cell area.

Not covered: the clock-gate enables of the file (judged by sign-off's gating
slack, not split by port), and the typical corner.
