Register file u_ctx, run 08
===========================

Register-file report of the context file on the layout of run 08 (RTL of
d1f4b32), from ``make measure`` (``scripts/regfile_report.tcl``). Parasitics
are the flow's extraction with the platform's nominal rules, and the
constraints are those of mode ``func``; the figures are estimates beside
sign-off's, which times every path with its own extraction (run 08: setup
+0.490 ns, hold +0.065 ns over the whole block) but reports no slack by port.
Ports are found as in ``r05-regfile.rst``.

=====  ==================================  =====  =========  =========  =========  =========
port   paths                               cells  setup ns   hold ns    setup ns   hold ns
                                                  slow       slow       fast       fast
=====  ==================================  =====  =========  =========  =========  =========
RA     through the s0_select multiplexer     333     +0.704     +0.714     +4.307     +0.260
RB     through the s1_select multiplexer     113     +0.657     +0.743     +4.293     +0.272
RC     through the s4_select multiplexer      76     +3.429     +0.640     +5.469     +0.233
RD     through the s5_select multiplexer     551     +0.711     +0.575     +4.304     +0.213
WA     into ``stored_a``                     558     +5.416     +0.355     +6.266     +0.121
WB     into ``stored_b``                     120     +2.489     +0.611     +5.052     +0.224
WC     into ``stored_c``                    1092     +1.844     +0.573     +4.786     +0.205
=====  ==================================  =====  =========  =========  =========  =========

Cells named ``u_ctx.*``: 3,663, 127,322 um2. Read multiplexer cells merged
into other units: 11,667 um2. Hold buffers on the file's registers and
multiplexers: 1, 7.3 um2. Over the whole block, hold buffers take 5,322 um2,
0.88% of the cell area.

Not covered: the clock-gate enables of the file (judged by sign-off's gating
slack, not split by port), and the typical corner.
