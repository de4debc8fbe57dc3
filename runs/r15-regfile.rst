Run 15: register-file report
============================

The context register file ``u_ctx`` of the run-15 layout, timed by ``make
regfile SIGNOFF_RUN=run15`` on the final netlist with the sign-off run's own
parasitics: the slow corner's SPEF (maximum RC, 1.12 of the extracted
capacitance) at ``slow_1p08V_125C``, the fast corner's (minimum RC, 0.88) at
``fast_1p32V_m40C``, mode ``func``, 5% OCV, 0.2 ns setup and 0.05 ns hold
uncertainty, as the sign-off times them. The figures are not estimates.

Area and hold buffers
---------------------

Counted on the final netlist:

==============================================  ==========
figure                                          value
==============================================  ==========
cells named ``u_ctx.*``                         3,668
their area                                      127,508.8 um2
read-multiplexer cells merged into other units  11,679.3 um2
hold buffers on its registers, gates and muxes  13 (112.5 um2)
==============================================  ==========

Slack by port
-------------

A read port's paths run through its select multiplexer (``s0_select`` for
RA, ``s1_select`` RB, ``s4_select`` RC, ``s5_select`` RD); a write port's end
at its group's stored registers. The clock-gate enables of the three write
ports are rows of their own. Slack in ns.

=========  =====================================  =====  =========  =========  =========  =========
port       paths                                  cells  setup      hold       setup      hold
                                                         slow       slow       fast       fast
=========  =====================================  =====  =========  =========  =========  =========
RA         through the s0_select multiplexer        331     +0.597     +0.664     +4.346     +0.227
RB         through the s1_select multiplexer        117     +0.563     +0.740     +4.305     +0.264
RC         through the s4_select multiplexer         76     +2.967     +0.622     +5.547     +0.210
RD         through the s5_select multiplexer        551     +0.681     +0.547     +4.374     +0.185
WA         into ``stored_a``                        558     +5.321     +0.410     +6.284     +0.132
WB         into ``stored_b``                        120     +2.373     +0.649     +5.127     +0.234
WC         into ``stored_c``                       1092     +1.641     +0.521     +4.833     +0.188
WA gate    into the GATE pins of ``u_gate_a``         6     +4.225     +1.631     +5.874     +0.585
WB gate    into the GATE pins of ``u_gate_b``         6     +3.085     +1.079     +5.420     +0.394
WC gate    into the GATE pins of ``u_gate_c``         6     +1.594     +1.940     +4.982     +0.696
=========  =====================================  =====  =========  =========  =========  =========

Against the sign-off
--------------------

=======================================  =========  =========  =========  =========
block, worst of every endpoint           setup      hold       setup      hold
                                         slow       slow       fast       fast
=======================================  =========  =========  =========  =========
this session                             +0.4651    +0.2868    +2.9979    +0.0766
sign-off run 15, ``report.json``         +0.4651    +0.2868    +2.9979    +0.0766
difference                               +0.0000    +0.0000    -0.0000    -0.0000
=======================================  =========  =========  =========  =========

The file's read ports RB (+0.563 ns) and RA (+0.597 ns) hold the least setup
slack at the slow corner; the block's worst path (+0.465 ns) lies outside
the file. Every port keeps at least 0.132 ns of hold at the fast corner.
