Runs 05 and 06: whole sign-off
==============================

The flow of 85d14b4 on the RTL of 657528e was built with
``make BUILD=build/pnr THREADS=8 finish``, copied to ``build/run05`` and
judged first by ``--only slack,electrical,clocks`` (out
``build/signoff-quick-run05``, all passed) and then by::

    signoff run signoff/ctr.toml -j 8 -D build=build/run05 --out build/signoff-run05 --record

It took about 17 minutes (DRC 1,021 s, LVS 378 s, mutants 464 s).

Verdict
-------

::

    SIGNOFF FAIL ctr (not signed off): 28 passed; failed: mutants; not applicable:
    frozen, rebuilt, levels, faults, record

Every other check passed, the function checks too: bench (16 of 16),
coverage, gatesim (24 of 24 on the synthesized and the final netlist),
power, ir and goals. The failing item::

    FAIL  mutants      1 of 2 items passed, 464 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved
          equivalent, 1 set aside)

The survivors (4, 8, 23, 24, 25, 27) called for better tests, and the
design was not changed for them. The bench of 80d8c22 added APB and
tag-error tests under traffic.

Run 06 judged the same layout (``build/run05``) with the checkout of
80d8c22, whose changes since run 05 are in the bench's tests and a note in
``tools/``; f7794c0, a further APB test, landed while it ran::

    signoff run signoff/ctr.toml -j 8 -D build=build/run05 --out build/signoff-run06 --record

It took 18 min 32 s (DRC 1,107 s)::

    PASS  mutants      2 of 2 items passed, 421 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench caught 27 of 30 mutants over all modules and 20 of 20 in control
logic (one more proved equivalent). Survivors 4, 23 and 25 remain, above
the bar of 85 %. Every figure below is the same in runs 05 and 06, since
the layout and the constraints are the same. ``signoff/pending`` holds no
row, because nothing fails.

==========================================  ===========
figure (sign-off, runs 05 and 06)           value
==========================================  ===========
setup WNS, func, slow                       +0.425 ns
setup WNS, shift, slow                      +1.512 ns
hold WNS, func, fast                        +0.060 ns
hold WNS, shift, fast                       +0.060 ns
TNS, setup and hold                         0
router violations                           0
DRC markers (main and extra rules)          0
LVS                                         clean
cell area (no fill)                         607,947 um2
utilisation (cells and SRAMs)               55.57 %
clock latency / skew                        1.284 / 0.123 ns
power, workload, typical                    44.0 mW
static IR drop                              0.05 % (0.63 mV)
throughput / output / loop latency          1.0 / 7 / 12 cycles
signal wire                                 1.907 m
==========================================  ===========

The project's measurements on the same layout (flow extraction, func
constraints): starting utilization 52.98 %, final 55.57 %; hold buffers
370, 4,848 um2, 0.80 % of the cell area; ``clk_dsp`` insertion delay
1.208 to 1.328 ns at the slow corner with 0.120 ns of skew over 3,770
flops, the six SRAM clock pins 0.012 to 0.058 ns ahead of the flops' mean;
``pclk`` 0.724 to 0.750 ns. The floorplan and scan targets held (nine
chains, 4,463 scan flops). The register file is in ``r05-regfile.rst``.

Not judged, as sign-off's notes say: DRC density rules, the inside of the
SRAMs (black boxes), glitch power, the shift mode's crossings; 292 of
14,376 compare points of the rtl check rest on 20,000 random cycles, not a
proof.
