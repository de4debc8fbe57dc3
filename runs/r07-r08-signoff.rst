Runs 07 to 10: sign-off at RTL freeze
=====================================

Run 07 judged the first layout with the outline fixed at RTL freeze
(1844.64 x 922.32 um), built by ``make finish THREADS=8`` at 5f6a778::

    signoff run signoff/ctr.toml -j 8 --out build/signoff-run07 --record

It gave SIGNOFF PASS with the figures of runs 05 and 06, since the layout is
the same. The equivalence check of ``make test`` then found nine registers of
the RTL (``u_ted.s6_e[8:0]``) with no partner in the netlist: the timing loop
reads only bits 25 to 9 of the Gardner error, and synthesis had dropped the
rest. d1f4b32 registers only the bits that are read, with the rounding taken
from bit 9 on, bit-exact. The bench passed 16 of 16 before the layout was
rebuilt.

Run 08 judged the rebuilt layout, by the same command with
``--out build/signoff-run08``. It took 19 min 10 s.

Verdict
-------

::

    SIGNOFF PASS ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

========================================  ============  ============
figure (sign-off, extracted, 5% OCV)      run 07        run 08
========================================  ============  ============
setup WNS, func, slow                     +0.425 ns     +0.490 ns
setup WNS, shift, slow                    +1.512 ns     +1.646 ns
hold WNS, func and shift, fast            +0.060 ns     +0.065 ns
cell area (no fill)                       607,947 um2   605,326 um2
utilisation (cells and SRAMs)             55.57 %       55.41 %
synthesized cells                         34,169        34,169
power, workload, typical corner           44.01 mW      44.03 mW
static IR drop                            0.05 %        0.05 %
clock latency, clk_dsp, slow              --            1.322 ns
clock skew                                --            0.140 ns
signal wire                               1.907 m       1.881 m
coverage, lines and branches              --            99.9 %, 98.0 %
mutants, all and control                  27 of 30      27 of 30, 20 of 20
========================================  ============  ============

The flow's own figures for run 08 at the finish stage are setup +0.574 ns
(slow) and hold +0.079 ns (fast), on its extraction with nominal rules.
``make measure`` on the same layout gives 52.98% starting and 55.57% final
utilization, 0.80% of the cell area in hold buffers, and the register-file
report of run 05 unchanged. ``make netlist_latency TEST_STAGE=final`` runs
the workload on the routed netlist and prints an output latency of 7 cycles,
a loop latency of 12 cycles and 1.0 samples per cycle.

Run 09
------

Run 09 judged the layout of run 08 again at c946f15, which adds three
planted faults of this block (``tests/faults/``: the blanking after a tag
mismatch, the carrier restart that keeps the timing fields, and the
``mu`` term of the derotation phase). The bench failed on each. Every figure
equals run 08's::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, record

Run 10
------

Run 10 judged the same layout at 5a69c7f, where the supplies are fed at 72
points a rail (``signoff/ctr_power.toml``, written from the final DEF by
``scripts/power_sources.py``): three chip TopMetal2 straps at 1/6, 1/2 and
5/6 of the die height crossing every TopMetal1 stripe. Fed over every pin
shape, runs 05 to 09 read 0.05% (0.57 mV); run 10 reads 0.062% (0.74 mV) at
the same 44.0 mW. Every other figure equals run 08's::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, record

Not judged
----------

DRC density rules, the inside of the SRAMs, and glitch power. 292 of 14,376
compare points of the RTL check rest on 20,000 random cycles rather than
proof. The chip's grid adds its own drop to the block's static IR drop.
