Run 03: first whole sign-off
============================

The flow of 6c2e1d9 (RTL and synthesis of 85494f7) was built with
``make BUILD=build/pnr THREADS=8 finish``, copied to ``build/run03`` and
judged by::

    signoff run signoff/ctr.toml -j 8 -D build=build/run03 --out build/signoff-run03 --record

It took 16 min 47 s (DRC 1,003 s of it, LVS 402 s).

Verdict
-------

::

    SIGNOFF FAIL ctr (not signed off): 21 passed; failed: bench, coverage, mutants,
    gatesim, structure, power, ir, goals; not applicable: frozen, rebuilt, levels,
    faults, record

Every layout, timing and deck check passed: placement, macros, grid,
routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, and the logic checks equiv, rtl and crossings.

==========================================  ==========
figure (sign-off, extracted)                value
==========================================  ==========
setup WNS, func, slow                       +0.514 ns
setup WNS, shift, slow                      +1.694 ns
hold WNS, func, fast                        +0.038 ns
hold WNS, shift, fast                       +0.038 ns
TNS, setup and hold                         0
router violations                           0
DRC markers (main and extra rules)          0
cell area (no fill)                         596,640 um2
utilisation (cells and SRAMs)               55.63 %
clock latency (clk_dsp, slow)               1.364 ns
clock skew                                  0.141 ns
signal wire                                 1.842 m
==========================================  ==========

Failing items
-------------

- bench: ``run/test=workload``, ``run/test=restart`` and
  ``run/test=timing_slow`` fail on the RTL (9,945, 2,353 and 2,454 errors,
  the first at edge 184: an interpolant of 0 where the model expects one).
  The RTL and the bench were being finished at the time.
- gatesim: the same three tests fail on the synthesized and the final
  netlist, from every start; the other nine pass on both.
- coverage, mutants, power, goals: each needs the workload run to pass, and
  stopped there. ir needs the power run.
- structure: ``unread_input`` on ``apb_paddr[1:0]`` and
  ``apb_pwdata[31:29]``. The register map ignores the former and has no
  writable field in the latter; 59b7e77 lists them under ``[[allow]]``.

The worst hold paths are again from ``u_acq.g_channel[N].stored_data`` into
the SRAMs' ``A_DIN``. Not judged: IR drop and power (no workload), DRC
density rules (not asked for), the inside of the SRAMs (black boxes).
