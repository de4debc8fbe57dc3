Stage slack, run 08
===================

Worst setup slack by pipeline stage on the routed layout of run 08 (RTL of
d1f4b32), from ``make measure`` (``scripts/stage_slack.tcl``): mode
``func``, slow corner, the flow's extraction with nominal rules, 0.2 ns
setup uncertainty and 5% OCV. Sign-off's setup slack over the whole block
on its own extraction is +0.490 ns. Stage *N* ends at the ``sN_`` registers;
the context groups end at their write edges (A at edge 2, B at edge 3, C at
edge 8).

::

    worst setup slack by stage, corner slow, constraints constraints/ctr_func.sdc, parasitics build/ctr/final.spef, 4460 endpoints
    stage    ends   slack ns  worst endpoint
    1         177      0.704  u_farrow.s1_a1_q[13]$_DFF_PP0_
    2         748      0.657  u_cnco.s2_dphase[11]$_DFF_PP0_
    3         178      0.725  u_sincos.s3_cos[8]$_DFF_PP0_
    4         106      0.725  u_derot.s4_q_cos[22]$_DFF_PP0_
    5          58      1.170  u_derot.s5_z_i[3]$_DFF_PP0_
    6         254      0.663  u_ted.s6_e[14]$_DFF_PP0_
    7         227      0.574  u_acq.s7_metric[13]$_DFF_PP0_
    8        1100      1.844  u_ctx.g_channel[4].stored_c[79]$_DFF_PP0_
    other    1572      0.602  u_acq.capture[0][0]$_DFFE_PP0P_

Stages 1 to 5 keep more than the 0.6 ns that the plan asks of them at the
first synthesis. Synthesis builds ``clk_dsp`` 0.6 ns short of its period for
that reason, and its layout estimate met the shortened clock with 0.02 ns to
spare. The script fails when a stage has no timed endpoint (seen with a
constraint file that defines ``pclk`` alone) or when its inputs are missing.
