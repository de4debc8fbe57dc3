Stage slack, run 12
===================

Worst setup slack by pipeline stage on the routed layout of run 12 (RTL of
7e28222), from ``make measure`` (``scripts/stage_slack.tcl``): mode
``func``, slow corner, the flow's extraction with nominal rules, 0.2 ns
setup uncertainty and 5% OCV. Sign-off's setup slack over the whole block
on its own extraction is +0.341 ns. Stage *N* ends at the ``sN_`` registers;
the context groups end at their write edges (A at edge 2, B at edge 3, C at
edge 8).

::

    worst setup slack by stage, corner slow, constraints constraints/ctr_func.sdc, parasitics build/ctr/final.spef, 4748 endpoints
    stage    ends   slack ns  worst endpoint
    1         177      0.759  u_tnco.s1_tacc[19]$_DFF_PP0_
    2         748      0.566  u_cnco.s2_dphase[15]$_DFF_PP0_
    3         178      0.700  u_farrow.s3_y_q[0]$_DFF_PP0_
    4         106      0.704  u_derot.s4_i_sin[22]$_DFF_PP0_
    5          58      1.299  u_derot.s5_z_i[2]$_DFF_PP0_
    6         254      0.468  u_ted.s6_e[14]$_DFF_PP0_
    7         227      0.612  u_tloop.s7_timing[31]$_DFF_PP0_
    8        1100      1.611  u_ctx.g_channel[1].stored_c[26]$_DFF_PP0_
    other    1860      0.616  u_acq.capture[2][16]$_DFFE_PP0P_

The plan asks 0.6 ns of stages 1 to 5 at the first synthesis. Synthesis
builds ``clk_dsp`` 0.6 ns short of its period for that reason. On this
routed layout stage 2 keeps 0.566 ns, at the carrier NCO's ``mu`` x
frequency product (``u_cnco.s2_dphase``). Run 11's layout, with the same
RTL and no extra hold uncertainty at the SRAM clock pins, kept 0.676 ns
there. The two layouts part at the clock stage, whose hold repair the extra
uncertainty changes; the change that cost stage 2 0.11 ns was not traced.
