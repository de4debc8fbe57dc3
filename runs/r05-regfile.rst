Register file u_ctx, run 05
===========================

First register-file report of the context file, from
``scripts/regfile_report.tcl`` on the final layout of run 05 (RTL of
657528e, flow of 85d14b4). Parasitics are the flow's extraction with the
platform's nominal rules, and the constraints are those of mode ``func``;
the figures are estimates beside sign-off's, which times every path with
its own extraction but reports no slack by port.

Ports are found as the RTL of ``ctr_ctx`` builds them. A write port is the
data pins of its group's registers in all six channels. Synthesis merges
the read multiplexers into the readers' logic, so a read port is the cells
where its select lines (``s0_select``, ``s1_select``, ``s4_select``,
``s5_select``) first meet the stored data, and its slack is that of the
worst path from those registers through those cells.

=====  ==================================  =====  =========  =========  =========  =========
port   paths                               cells  setup ns   hold ns    setup ns   hold ns
                                                  slow       slow       fast       fast
=====  ==================================  =====  =========  =========  =========  =========
RA     through the s0_select multiplexer     333     +0.709     +0.653     +4.290     +0.241
RB     through the s1_select multiplexer     114     +0.621     +0.742     +4.270     +0.270
RC     through the s4_select multiplexer      76     +3.442     +0.663     +5.469     +0.240
RD     through the s5_select multiplexer     552     +0.725     +0.569     +4.315     +0.205
WA     into ``stored_a``                     558     +5.346     +0.366     +6.242     +0.120
WB     into ``stored_b``                     120     +2.199     +0.588     +4.936     +0.212
WC     into ``stored_c``                    1092     +1.921     +0.513     +4.829     +0.180
=====  ==================================  =====  =========  =========  =========  =========

Cells named ``u_ctx.*``: 3,682, 127,492 um2. Read multiplexer cells named
after other units: 11,681 um2. Repair buffers carry no unit name and are
not counted. Hold buffers on the file's registers and multiplexers: 3,
39.9 um2.

Not covered: the clock-gate enables of the file (checked by sign-off's
gating slack, not split by port), and the typical corner.
