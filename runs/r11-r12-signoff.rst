Runs 11 and 12: VSTART, port diodes and hold into the SRAMs
===========================================================

Both runs build the RTL of 7e28222, which adds ``VSTART[c]`` (review case
SR-4), in the outline frozen at RTL freeze. Synthesis gives 35,881 cells
against 34,169, and the starting utilization in that outline rises from
52.98% to 54.99%. Both layouts were built by ``make finish THREADS=8`` in
``build/ctr`` (about two minutes to GDS) and judged by::

    signoff run signoff/ctr.toml -j 8 --record --out build/signoff/runNN

Run 11
------

Run 11 (at 65dc53c, about 19 minutes of sign-off) adds two flow changes. An
antenna diode stands on each input port's net (``flow/port_diodes.tcl``, 89
diodes), and setup repair at placement, clock tree and global route keeps a
0.2 ns margin. Without the margin, routed stage 2 kept 0.540 ns; with it,
stages 1 to 5 kept 0.652 ns or more and the cell area fell by 6,600 um2.
It gave SIGNOFF PASS with hold +0.026 ns. The five worst hold endpoints all
end at SRAM data pins::

    0.0260 g_sram[2].u_sram.u_macro   (from u_acq.g_channel[2].stored_data[10], A_DIN[10])
    0.0532 g_sram[0].u_sram.u_macro
    0.0567 g_sram[2].u_sram.u_macro
    0.0647 g_sram[2].u_sram.u_macro
    0.0724 g_sram[3].u_sram.u_macro
    0.1234 u_apb.u_regs.lock_off[2]

The flow's own extraction read +0.064 ns at the fast corner on the same
layout. Sign-off takes 0.88 of the nominal capacitance at the fast corner,
where the flow takes the nominal; the SRAM's hold time on that pin is
0.34 ns.

Run 12
------

Run 12 (at d3d65ff) gives the SRAM clock pins 0.15 ns of hold uncertainty in
the flow's constraints (``constraints/ctr_flow.sdc``), 0.1 ns above the
sign-off's. Hold buffers rose from 369 to 421 (0.96% of the cell area). The
bench of run 12 holds the directed cases of the second plan review in the
second part of ``tag_errors``, and six planted faults.

Verdict
-------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures
-------

========================================  ==================  ==================  ==================
figure (sign-off, extracted, 5% OCV)      run 10              run 11              run 12
========================================  ==================  ==================  ==================
setup WNS, func, slow                     +0.490 ns           +0.382 ns           +0.341 ns
setup WNS, shift, slow                    +1.646 ns           +1.961 ns           +1.844 ns
hold WNS, func and shift, fast            +0.065 ns           +0.026 ns           +0.089 ns
cell area (no fill)                       605,326 um2         641,817 um2         644,571 um2
utilisation (cells and SRAMs)             55.41 %             57.65 %             57.82 %
synthesized cells                         34,169              35,881              35,881
power, workload, typical corner           44.0 mW             45.8 mW             45.9 mW
static IR drop, 72 feed points a rail     0.062 %             0.068 %             0.068 % (0.82 mV)
clock skew                                0.140 ns            0.129 ns            0.149 ns
signal wire                               1.881 m             2.028 m             2.041 m
coverage, lines and branches              99.9 %, 98.0 %      same                same
mutants, all and control                  27 of 30, 20 of 20  same                same
faults caught                             3 of 3              3 of 3              6 of 6
========================================  ==================  ==================  ==================

The worst setup path of run 11 runs from the Gardner error
(``u_ted.s6_e[4]``) into the timing loop filter (``u_tloop.s7_timing``).
That of run 12 runs from the RD read select (``u_in.s5_select[0]``) through
the context file into the Gardner error (``u_ted.s6_e[14]``).
The flow's figures for run 12 at the finish stage are setup +0.468 ns
(slow) and hold +0.073 ns (fast, with the extra SRAM uncertainty), on its
extraction with nominal rules. Global routing left one gcell edge over
capacity by one track (in ``u_sincos``); detailed routing ended with 0
violations and no antenna fault. ``make netlist_latency TEST_STAGE=final``
on run 12's routed netlist prints an output latency of 7 cycles, a loop
latency of 12 cycles and 1.0 samples per cycle. ``r12-stages.rst`` and
``r12-regfile.rst`` hold ``make measure``'s stage slack and register-file
report, and ``r12-routed.png`` shows the layout.

Not judged
----------

DRC density rules, the inside of the SRAMs, and glitch power. 288 of 15,240
compare points of the RTL check rest on 20,000 random cycles rather than
proof. The chip's grid adds its own drop to the block's static IR drop.
