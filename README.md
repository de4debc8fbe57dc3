# Callirrhoe-CTR

Callirrhoe-CTR is the carrier and timing recovery front end of a six-channel
QAM/VSB cable demodulator. It takes one 12-bit complex sample per cycle from
the channelizer, in channel round robin, and gives each of the six equalizers
derotated T/2 interpolants with a symbol strobe. Each channel has a Farrow
resampler with a Gardner timing loop, a carrier NCO with derotator and
reduced-constellation or pilot phase detector, and a fourth-power frequency
sweep whose metrics live in the channel's own 256x32 SRAM. The block is one
flat IHP SG13G2 macro, `ctr` (top module `ctr_top`), at 142 MHz on `clk_dsp`
with an APB3 register bank on `pclk`.

![Routed layout of ctr: SRAM rows north and south, logic band between them, data from west to east](runs/r12-routed.png)

The plan, which is the specification with its floorplan and clocking, is
[doc/plan.rst](doc/plan.rst). The review findings and
their tests are in [doc/design_review.rst](doc/design_review.rst), and the user documents
are in [doc/](doc/index.rst).

## Targets and results

Figures are from sign-off run 12 (`signoff run signoff/ctr.toml`, at commit
d3d65ff) on the layout that `make finish` builds from the RTL of commit
7e28222 with the flow of commit 1229efc; the commits after it leave the
layout unchanged (`make fresh` at the head of this history rebuilds the same
DEF and netlist, byte for byte). The source column names the check or
command. Slow corner is `slow_1p08V_125C` with
maximum RC, fast corner `fast_1p32V_m40C` with minimum RC, both with 5% OCV.

| target | limit | result | source |
|---|---|---|---|
| `clk_dsp` setup, mode `func`, slow | 7.04 ns, 0.2 ns uncertainty | +0.341 ns WNS, TNS 0 | run 12, slack |
| stage slack, stages 1 to 5 | 0.6 ns at first synthesis | met at the freeze (layout estimate of synthesis met the clock built 0.6 ns short, 0.02 ns to spare); on the current RTL that estimate misses it by 0.12 ns in stage 7; routed, 0.566 ns at stage 2, 0.700 ns or more at stages 1, 3, 4 and 5 | `make synth`, `make measure`, [runs/r12-stages.rst](runs/r12-stages.rst) |
| hold, modes `func` and `shift`, fast | 0.05 ns uncertainty | +0.089 ns WNS, TNS 0 | run 12, slack |
| setup, mode `shift` (both clocks 20 ns), slow | 20 ns | +1.844 ns WNS | run 12, slack |
| `pclk` | 20 ns, asynchronous | met, crossings bounded by 7.04 ns | run 12, slack, constrained |
| port budgets | in 2.8 ns, out 3.2 ns, APB 9 ns | met | run 12, sdc, slack |
| outline | rectangle 2:1, 53% start, fixed at RTL freeze | 1844.64 x 922.32 um, 52.98% at freeze; 54.99% on the current RTL | `make targets`, `make measure` |
| utilization after routing | | 57.82% (cells and SRAMs) | run 12, placement |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | met | run 12, routing |
| static IR drop | 3% per rail | 0.068% (0.82 mV) at 45.9 mW | run 12, ir and power (workload, typical corner; 72 feed points a rail where three chip straps cross the TopMetal1 pins) |
| hold buffers | under 8% of cell area | 0.96% | `make measure` |
| output latency | 10 cycles | 7 cycles | bench workload, RTL and routed netlist |
| loop latency | 12 cycles | 12 cycles | bench workload, RTL and routed netlist |
| throughput | 1 sample per cycle | 1.0 | bench workload |
| size | about 31,000 cells, at most 62,000 | 35,881 cells, six SRAMs | run 12, size |
| DRC, LVS | clean, no waiver | clean | run 12, drc, lvs |

The register-file report of `u_ctx` (cell area, slack by port at both
corners, hold buffers) is [runs/r12-regfile.rst](runs/r12-regfile.rst).
`make measure` reprints it on the current layout.

## Status

Sign-off run 12 gives SIGNOFF PASS: every check of the sign-off command
passed or was not applicable, and the bench caught each of the six faults
planted in `tests/faults/`. RTL is frozen as of 65648b2 with two later
changes, each for a named finding (see "RTL freeze and outline" in the
specification). The later one, `VSTART[c]`, raised the starting utilization
in the frozen outline from 52.98% to 54.99%; the outline was kept, as it is
fixed at RTL freeze.

Closed:
- specification, reference model, RTL, testbench (twelve runs), coverage
  (99.9% lines, 98.0% branches) and mutants (27 of 30, 20 of 20)
- the second plan review (cases SR-1 to SR-5 in the design review): the
  timing NCO's borrow, the realignment after a tag error and the Horner
  operand width are shown by directed cases in the `tag_errors` run, model
  tests and planted faults; each VSB channel has its own start frequency
  `VSTART[c]`, and the channelizer places a VSB pilot at 0 Hz
- an antenna diode on each input port's net, for the chip's antenna check
- constraints for modes `func` and `shift`, the flow to GDS, scan (nine
  chains, flushed by `make scan_flush`), clock trees, hand-off views
- the project's own checks: scan flush, four-state reset check, equivalence
  of the placed netlist, floorplan targets, utilization, clock skew, hold
  buffers, register-file report, latencies on the routed netlist

Open:
- VSB timing lock (review findings LR-2 and SR-1): the `vsb` run passes
  bit-exact, but the model test `test_vsb_timing_locks` fails on channels 0,
  2 and 5, which hold 0.03 to 0.12 symbol periods of timing error. The
  in-phase Gardner error has a third of the QAM error's slope and its zero
  moves with the carrier phase (0.069 symbol periods at 0.2 rad,
  `python3 model/vsb_bias.py`). Model probes put the cause in the detector's
  weak slope and high self-noise, made worse by the pilot loop's phase
  jitter. A fix needs a VSB timing error of lower self-noise (a
  decision-directed error passed with the carrier exact) and a quieter VSB
  carrier error; neither is built (design review, SR-1 and LR-2, measured).
- The lock bit of a VSB channel does not show carrier lock, since the pilot
  error carries the VSB data. Tests judge a VSB pull-in by the carrier
  frequency.
- Stage 2 keeps 0.566 ns of setup slack on the routed layout, against the
  0.6 ns that the plan asks at the first synthesis (met at the freeze). On
  the RTL with `VSTART`, synthesis's layout estimate misses the clock built
  0.6 ns short by 0.12 ns, on a stage-7 path from `u_fd4` into `u_acq`.
- The static IR drop is judged at 72 feed points a rail, where three chip
  TopMetal2 straps are taken to cross the block's TopMetal1 pins (see the
  integration notes). The chip's grid adds its own drop.

## Test command

    make test

It runs the model's unit tests, regenerates the bench vectors and compares
them with `tests/cases`, runs the bench, coverage and mutants through the
sign-off command (`--only lock,design,bench,coverage,mutants`), builds the
layout through placement and checks its constraints, floorplan and scan
targets, runs the early sign-off in both modes, proves the placed netlist
equal to the RTL, and flushes the scan chains and checks for unknown outputs
after reset on that netlist. CI runs it through `.ci/run`.

## Build

- `make finish`: synthesis, floorplan, power grid, placement with scan,
  clock trees, routing, ECO, fill and GDS under `build/ctr`. A stage runs
  again only when the content of its inputs changes.
- `make fresh`: the same from a copy of the committed files.
- `make handoff`: GDS, abstract LEF, Liberty, netlist, SPEF and SDC for chip
  integration.
- `make measure`, `make netlist_latency TEST_STAGE=final`: the project's own
  measurements of the routed layout.
- `signoff run signoff/ctr.toml`: the whole sign-off (about 19 minutes on
  8 cores). `make finish` takes about two minutes from RTL to GDS.

`build/` may be a link to a folder elsewhere.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with their versions. It also uses
Verilator, OpenROAD (pictures), KLayout (GDS merge) and Python 3 with NumPy
(model and vectors), and the IHP SG13G2 kit under `$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | model tests, generated vectors, scan, reset and netlist tests |
| `constraints/` | SDC by clock and interface, with the mode files |
| `flow/` | layout scripts by stage |
| `scripts/` | the project's measurements of the layout |
| `tools/` | tool settings, synthesis script, equivalence and test commands |
| `signoff/` | sign-off configuration and limits |
| `doc/` | plan (specification, floorplan, clocking), review table, interface and integration notes |
| `runs/` | table and records of the layout and sign-off runs |
