Run 01: clock tree 22 levels deep
=================================

The first clock stage (``flow/clock.tcl`` of dfe2b2e) was run on the placed
block of 3ee49ad. It built ``clk_dsp`` with ``-distance_between_buffers 150``
and ``-max_skew 0.15``, on ``sg13g2_buf_4``, ``_8`` and ``_16`` with clusters of
eight sinks.

What the tree report showed
---------------------------

::

    Clock net "clk_dsp" has 3781 sinks.
        Created 966 clock buffers.
        Max level of the clock tree: 22.
     Latency 2507.7 - 2654.7 ps, skew 147.0 ps, largest slew at a register 97.9 ps
    clk_dsp reaches a clock gate or divider 1119.6 ps before its last register.

A walk of the built tree from the ``clk_dsp`` port counted the buffers ahead
of each sink. The 24 clock gates sat 12 to 18 buffers deep, the gated flops
20 to 21 deep and the free flops and the six SRAM clock pins 21 to 22 deep.
About 3,800 sinks need four levels at a fanout of eight. The other levels
came from the spacing: the tree builder put a buffer on every 151 um of each
branch, and the clock port lies on the south edge 504 um from the west end of
a die 1,822 um wide. The gated branches were then padded to match.

Fix
---

The spacing was removed, so that the builder spaces its own buffers, and the
skew bound was tightened to 0.08 ns. The hold margin became 0.1 ns, which the
SRAM data and address pins need.

=====================================  ==========  ==========
figure (clock stage, flow estimate)    run 01      run 02
=====================================  ==========  ==========
``clk_dsp`` levels                     22          8
``clk_dsp`` buffers                    966         647
``clk_dsp`` latency, slow              2.51-2.65   1.30-1.39
``clk_dsp`` tree skew, slow            147 ps      93 ps
setup WNS, slow                        +0.434 ns   +0.503 ns
hold WNS, fast                         +0.052 ns   +0.100 ns
hold buffers                           340         382
cell area                              598,369     589,838
=====================================  ==========  ==========

Figures are the tree builder's and the flow's placement estimate (both
corners loaded, flow constraints). The earlier trial on a smaller stand-in
netlist had given 19 levels and 597 buffers for the same reason.
