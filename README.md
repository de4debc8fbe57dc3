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

![Routed layout of ctr: SRAM rows north and south, logic band between them, data from west to east](runs/r15-routed.png)

The plan, which is the specification with its floorplan and clocking, is
[doc/plan.rst](doc/plan.rst). The review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), and the user documents are in
[doc/](doc/index.rst).

## Release

This is release 1.0 of the block, at commit 46ffa84. Its release run, run 17
([runs/r17-release.rst](runs/r17-release.rst)), ran `make signoff` in a
clean clone at that commit: SIGNOFF PASS, with every project script passing.
`signoff run signoff/ctr.toml --release` on that build then gave SIGNOFF
PASS, 31 checks passed. The commits after 46ffa84 add the release run's
records only.

The block is not signed off as a whole. One miss of the project's own stands
in `signoff/pending`: the timing loop of a VSB channel does not meet the model
test `test_vsb_timing_locks` (row `vsb_timing_lock`, below). The sign-off
command does not judge that test, so its verdict does not show the miss.

## Targets and results

Figures are from sign-off run 15 (`signoff run signoff/ctr.toml`) on the
layout that `make finish` builds at c737ac8, and from `make signoff` run 16
at 64e3197, which rebuilds the same DEF and netlist byte for byte and gives
the same figures. The commits after 64e3197 change documents and records
only. The source column names the check or command. Slow corner is
`slow_1p08V_125C` with maximum RC, fast corner `fast_1p32V_m40C` with
minimum RC, both with 5% OCV.

| target | limit | result | source |
|---|---|---|---|
| `clk_dsp` setup, mode `func`, slow | 7.04 ns, 0.2 ns uncertainty | +0.465 ns WNS, TNS 0 | run 15, slack |
| hold, modes `func` and `shift`, fast | 0.05 ns uncertainty | +0.077 ns WNS, TNS 0 | run 15, slack |
| setup, mode `shift` (both clocks 20 ns), slow | 20 ns | +2.105 ns WNS | run 15, slack |
| `pclk` | 20 ns, asynchronous | met, crossings bounded by 7.04 ns | run 15, slack, constrained, crossings |
| port budgets | in 2.8 ns, out 3.2 ns, APB 9 ns | met | run 15, sdc, slack |
| stage slack, stages 1 to 5 | 0.6 ns at first synthesis | met at the freeze; synthesis's estimate now leaves 0.58 ns on a stage-7 path; routed, 0.576 ns at stage 4 and 0.625 ns or more at stages 1, 2, 3 and 5 | `make synth`, `make measure`, [runs/r15-signoff.rst](runs/r15-signoff.rst) |
| outline | rectangle 2:1, 53% start, fixed at RTL freeze | 1844.64 x 922.32 um (1,701,348 um2, aspect 2.000), 52.98% at freeze, 55.24% on the current RTL | run 15, goals; `make targets` |
| utilization after routing | | 57.95% (cells and SRAMs) | `make measure` |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | met | run 15, routing, grid |
| static IR drop | 3% per rail | VDD 0.058% (0.69 mV), VSS 0.056% at 46.1 mW | run 15, ir and power (workload, typical corner; 72 feed points a rail where three chip straps cross the TopMetal1 pins) |
| hold buffers | under 8% of cell area | 1.02% | `make measure` |
| output latency | 10 cycles | 7 cycles | bench workload, on RTL (run 15) and on the signed-off netlist (run 16) |
| loop latency | 12 cycles | 12 cycles | bench workload, on RTL (run 15) and on the signed-off netlist (run 16) |
| throughput | 1 sample per cycle | 1.0 | bench workload |
| size | about 31,000 cells, at most 62,000 | 36,194 cells, six SRAMs | run 15, size |
| DRC, LVS | clean, no waiver | clean | run 15, drc, lvs |
| VSB timing lock | every channel carries 10.76 Msym/s VSB | missed: 2 of 6 channels of the `vsb` run meet the model test | `test_vsb_timing_locks`, [runs/vsb-timing-attempts.rst](runs/vsb-timing-attempts.rst) |

The register-file report of `u_ctx` (cell area, slack by port at both
corners on the sign-off's parasitics, hold buffers) is
[runs/r15-regfile.rst](runs/r15-regfile.rst).

## Status

Sign-off runs 15, 16 and 17 give SIGNOFF PASS: every check of the sign-off
command passed or was not applicable, and the bench caught each of the six
faults planted in `tests/faults/`. The RTL is frozen as of 65648b2 with three
later changes, each for a named finding (plan, RTL freeze and outline). The
latest, the VSB lock detector, brings the starting utilization in the frozen
outline to 55.24%.

Closed:
- specification, reference model, RTL, testbench (twelve runs), coverage
  (99.9% lines, 98.1% branches) and mutants (28 of 30, 20 of 20)
- the second plan review (cases SR-2 to SR-5) and the review of the VSB lock
  detector (cases VL-1 to VL-8, in the design review)
- a VSB lock detector that measures pilot lock: the in-phase interpolant
  low-passed in `fd_i` against `VLOCK`; model tests show lock within 2,000
  symbols at carrier gains 2, 8 and never without a pilot or with a pilot
  that the loop has not pulled in
- mutant survivor 23, caught by a directed APB case
- the power grid without Metal5 stripes over the standard cells, measured
  both ways (run 14)
- constraints for modes `func` and `shift`, the flow to GDS, scan (nine
  chains, flushed by `make scan_flush`), clock trees, hand-off views with a
  SPEF per corner
- the project's own checks: scan flush, four-state reset check, equivalence
  of the placed netlist, floorplan targets, utilization, clock skew, hold
  buffers, register-file report on sign-off parasitics, latencies on the
  final netlist; `make signoff` runs them all after the sign-off

Open:
- VSB timing lock (review findings LR-2 and SR-1; `signoff/pending`, row
  `vsb_timing_lock`): the `vsb` run passes bit-exact, but the model test
  `test_vsb_timing_locks` fails on channels 0, 2, 4 and 5 (worst: channel 2,
  tail mean +0.058 symbol periods against 0.02). Three model attempts missed;
  the best, a low-passed pilot error with a decision-directed timing error,
  passed 4 of 6. Every VSB timing error on the in-phase rail shifts by 0.3 to
  0.6 symbol periods per radian of carrier phase error, and the pilot loop
  leaves 0.04 to 0.08 rad rms.
- Stage slack, a weakness and no miss: the 0.6 ns that the plan asks of
  stages 1 to 5 at the first synthesis was met at the freeze. On the current
  RTL synthesis's estimate leaves 0.58 ns on a stage-7 path from `u_fd4`
  into `u_acq`, and the routed stage 4 keeps 0.576 ns. The clock is met with
  +0.465 ns at sign-off.
- Mutant survivors 4 and 25 change no output by reasoning, but the
  equivalence checker left both proofs undecided.
- Not judged by the sign-off command: metal density, the inside of the
  SRAMs, glitch power. 290 to 339 of 15,339 equivalence compare points rest
  on random cycles (runs 15 and 16). The static IR drop assumes three chip TopMetal2 straps
  across the block's TopMetal1 pins; the chip's grid adds its own drop.

## Test command

    make test

It runs the model's unit tests, regenerates the bench vectors and compares
them with `tests/cases`, runs the bench, coverage and mutants through the
sign-off command (`--only lock,design,bench,coverage,mutants`), builds the
layout through placement and checks its constraints, floorplan and scan
targets, runs the early sign-off in both modes, proves the placed netlist
equal to the RTL, and flushes the scan chains and checks for unknown outputs
after reset on that netlist. CI runs it through `.ci/run`. The model test
`test_vsb_timing_locks` runs as an expected failure.

## Build

- `make signoff`: the release's sign-off. It builds a copy of the committed
  files to GDS, runs `signoff run signoff/ctr.toml` on it (its `record`
  check compares the figures with `runs/signoff.csv`), then the scan flush,
  the four-state reset check, the floorplan and scan targets, the
  measurements, the register-file report, both latencies on the final
  netlist and the hand-off views with their read-back. It fails unless the
  verdict is SIGNOFF PASS and every script passes. About 30 minutes on 8
  cores (`THREADS=8`).
- `make finish`: synthesis, floorplan, power grid, placement with scan,
  clock trees, routing, ECO, fill and GDS under `build/ctr`, about two
  minutes. A stage runs again only when the content of its inputs changes.
- `make fresh`: the same from a copy of the committed files.
- `make handoff SIGNOFF_RUN=NAME`: GDS, abstract LEF, Liberty at three
  corners, netlist, SPEF per corner and SDC by mode for chip integration,
  each read back; it takes the SPEF from the sign-off run `NAME` of the same
  layout.
- `make measure`, `make regfile SIGNOFF_RUN=NAME`, `make netlist_latency
  TEST_STAGE=final`: the project's own measurements of the routed layout.

`build/` may be a link to a folder elsewhere.

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with their versions. It also uses
Verilator, OpenROAD (pictures, register-file report), KLayout (GDS merge),
OpenSTA (hand-off read-back) and Python 3 with NumPy (model and vectors),
and the IHP SG13G2 kit under `$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, vector generator, VSB timing attempts |
| `tests/` | model tests, generated vectors, scan, reset and netlist tests, mutant and fault patches |
| `constraints/` | SDC by clock and interface, with the mode files |
| `flow/` | layout scripts by stage |
| `scripts/` | the project's measurements of the layout |
| `tools/` | tool settings, synthesis script, equivalence, mutant proof and test commands |
| `signoff/` | sign-off configuration, limits and the pending list |
| `doc/` | plan (specification, floorplan, clocking), review table, interface and integration notes |
| `runs/` | table and records of the layout and sign-off runs |
