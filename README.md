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

![Routed layout of ctr, release 1.1: SRAM rows north and south, logic band between them, data from west to east](runs/r19-routed.png)

The plan, which is the specification with its floorplan and clocking, is
[doc/plan.rst](doc/plan.rst). The review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), and the user documents are in
[doc/](doc/index.rst).

## Release

This is release 1.1 of the block, at commit 08e76ce. It adds spare
cells to the base layers and one functional change made in metal alone: a
write whose APB word address moves between the setup and the access phase
writes nothing. Release 1.0 wrote the register that the access phase names.

- The base layout is release 1.0's RTL with 41 groups of spare cells
  (`flow/spares.tcl`). `make` builds it from `rtl/` and `tb/`, which stay
  as in release 1.0.
- The change is `eco/ctr_apb_regs.patch` with its bench change
  `eco/apb_bench.patch`. `make eco_finish` applies both to a copy and runs
  the ECO script `eco/apb_address.tcl` on the routed base: 43 spares take
  the new logic, no cell is added, removed, moved or resized, and only
  wires and vias on Metal1 to Metal5 change. The hand-off views are the
  ECO's.
- Release 1.0 still builds from its commit, 46ffa84.

The release run, run 21 ([runs/r21-release.rst](runs/r21-release.rst)), ran
`make signoff` in a clean clone at 08e76ce: the base gave SIGNOFF PASS (30
checks passed) and the ECO SIGNOFF PASS (31 checks passed), and every
project script passed on each. `signoff run signoff/ctr.toml --release`
from the checkout on that base build then gave SIGNOFF PASS, 31 checks
passed, the lock check among them. The ECO's configuration runs from its
patched copy, where the lock check is not applicable; it includes the same
locked limits. The commits after 08e76ce change documents, records and the
VSB study script `model/vsb_attempts.py` only; `rtl/`, `tb/`, `eco/`,
`flow/` and `constraints/` are as at 08e76ce.

A release 1.2 was planned as a full-layer respin with a pilot loop planned
for VSB tracking. Its model attempts (4 and 5 in
[runs/vsb-timing-attempts.rst](runs/vsb-timing-attempts.rst)) missed the
model test, so the RTL was not changed, no respin was made, and release 1.1
stands.

The block is not signed off as a whole. One miss of the project's own stands
in `signoff/pending`: the timing loop of a VSB channel does not meet the model
test `test_vsb_timing_locks` (row `vsb_timing_lock`, below). The sign-off
command does not judge that test, so its verdicts do not show the miss.

## Targets and results

Figures are from sign-off run 18 (base, `signoff/ctr.toml`) on the layout
that `make finish` builds at 7a7ba05, from sign-off run 19 (ECO,
`signoff/ctr_eco.toml`) on the ECO that `make eco_finish` builds on it at
c8ead9c, and from release run 21, which rebuilds both byte for byte (final DEF and netlist).
The source column names the check or command. Slow corner is
`slow_1p08V_125C` with maximum RC, fast corner `fast_1p32V_m40C` with
minimum RC, both with 5% OCV.

| target | limit | base (run 18) | ECO (run 19) | source |
|---|---|---|---|---|
| `clk_dsp` setup, mode `func`, slow | 7.04 ns, 0.2 ns uncertainty | +0.342 ns WNS, TNS 0 | +0.342 ns WNS, TNS 0 | slack |
| hold, modes `func` and `shift`, fast | 0.05 ns uncertainty | +0.090 ns WNS, TNS 0 | +0.090 ns WNS, TNS 0 | slack |
| setup, mode `shift` (both clocks 20 ns), slow | 20 ns | +2.077 ns WNS | +2.086 ns WNS | slack |
| `pclk` | 20 ns, asynchronous | met, crossings bounded by 7.04 ns | met | slack, constrained, crossings |
| port budgets | in 2.8 ns, out 3.2 ns, APB 9 ns | met | met | sdc, slack |
| stage slack, stages 1 to 5 | 0.6 ns at first synthesis | met at the freeze; routed, 0.574 ns at stage 2 and 0.645 ns or more at stages 1, 3, 4 and 5 | the same cells and clock | `make measure`, [runs/r18-spares.rst](runs/r18-spares.rst) |
| outline | rectangle 2:1, 53% start, fixed at RTL freeze | 1844.64 x 922.32 um (1,701,348 um2, aspect 2.000), 52.98% at freeze, 55.24% on the current RTL | unchanged (`frozen`: outline, pins) | goals, frozen; `make targets` |
| utilization after routing | | 58.70% (cells and SRAMs; spares 9,224 um2) | 58.70% | placement, `make measure` |
| spare cells | about 1 to 2% of the logic's cell area | 779 cells in 41 groups, 1.50% of the placed logic | 43 in use | `build/ctr/reports/spares.rpt`, eco report |
| metal-only ECO | no cell added, removed, resized or moved | -- | 0, 0, 0, 0; 92 nets rerouted | frozen, goals |
| equivalence | every register proved | 4,784 of 4,784 against synthesis | 4,794 of 4,794 against the patched RTL's synthesis | equiv |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | met | met; TopMetal1 and TopMetal2 unchanged | routing, grid, frozen |
| static IR drop | 3% per rail | VDD 0.069% (0.83 mV), VSS 0.051% at 45.6 mW | the same | ir and power (workload, typical corner; 72 feed points a rail where three chip straps cross the TopMetal1 pins) |
| hold buffers | under 8% of cell area | 1.01% | 1.01% | `make measure` |
| output latency | 10 cycles | 7 cycles | 7 cycles | bench workload, on RTL and on the final netlists |
| loop latency | 12 cycles | 12 cycles | 12 cycles | bench workload, on RTL and on the final netlists |
| throughput | 1 sample per cycle | 1.0 | 1.0 | bench workload |
| size | about 31,000 cells, at most 62,000 | 36,194 cells, six SRAMs | 36,107 cells (patched RTL) | size |
| DRC, LVS | clean, no waiver | clean | clean | drc, lvs |
| VSB timing lock | every channel carries 10.76 Msym/s VSB | missed: 2 of 6 channels of the `vsb` run meet the model test | the same | `test_vsb_timing_locks`, [runs/vsb-timing-attempts.rst](runs/vsb-timing-attempts.rst) |

The records of the three runs are [runs/r18-spares.rst](runs/r18-spares.rst),
[runs/r19-eco.rst](runs/r19-eco.rst) and
[runs/r21-release.rst](runs/r21-release.rst).
[runs/r19-spares.svg](runs/r19-spares.svg) marks the spare groups and the
spares that the ECO uses. The ECO's bench case and its result on release
1.0's RTL are in [runs/eco-apb-bench.rst](runs/eco-apb-bench.rst).

## Status

Closed:
- release 1.0 (46ffa84): specification, reference model, RTL, testbench
  (twelve runs), coverage, mutants, constraints, flow to GDS, scan, clock
  trees, hand-off views and the project's own checks, signed off by runs 15
  to 17
- spare cells in the base layers: mix, count and pattern in the plan
  (Floorplan, Spare cells), inputs tied, off the scan chains and kept from
  repair; the base with spares gives SIGNOFF PASS (run 18)
- the ECO: the bench case that fails on release 1.0's RTL (and stands as the
  fault `eco/faults/release_1_0_write.patch` in the ECO's sign-off), the RTL
  and bench patches in `eco/`, the interface notes (APB3 slave), given to one
  reviewer with the requirements alone (cases AR-1 to AR-10 in the
  design review), the metal-only ECO on 43 spares, and its own sign-off
  configuration with a `[frozen]` table (runs 19, 19b)
- mutant survivor 23 on the ECO's RTL, caught by a write without a setup
  phase after a reset (the ECO's mutants: 28 of 30, 20 of 20)
- `make signoff` for both the base and the ECO, and `make test` with the
  ECO's copy checked (model, vectors, bench and faults)

Open:
- VSB timing lock (review findings LR-2 and SR-1; `signoff/pending`, row
  `vsb_timing_lock`): the `vsb` run passes bit-exact, but the model test
  `test_vsb_timing_locks` fails on channels 0, 2, 4 and 5 (worst: channel 2,
  tail mean +0.058 symbol periods against 0.02). Five model attempts missed
  (runs/vsb-timing-attempts.rst): the most channels passing is 4 of 6
  (attempt 3, a low-passed pilot error with a decision-directed timing
  error); the smallest worst-channel error is -0.060 symbol periods
  (attempt 5, a pilot loop planned for tracking with a decision-directed
  timing error). On the true carrier phase the specified Gardner error passes
  2 of 6 and the decision-directed error 6 of 6. The decision-directed error
  moves 0.6 symbol periods per radian of carrier phase error; a pilot loop
  with tracking gains of `KPC` 3 or more holds 0.02 rad of mean and 0.026 rad
  rms, but its transient after the lock bit outlasts the symbols that the
  `vsb` run leaves. A second VSB stimulus, written after attempt 4's gains
  were fixed, passes 1 of 6 as specified and at most 2 of 6 with any
  attempt. The RTL is unchanged.
- Stage slack, a weakness and no miss: the 0.6 ns that the plan asks of
  stages 1 to 5 at the first synthesis was met at the freeze. The routed
  base of run 18 keeps 0.574 ns at stage 2. The clock is met with +0.342 ns
  at sign-off.
- The ten registers of the ECO sit on spare flip-flops off the scan chains,
  so they are not scanned.
- A moved write to a writable address completes with `apb_pslverr` = 0 and
  is lost; no status records it. Other APB3 breaches and reset cases that no
  bench run drives are listed in the design review (AR-4 to AR-10).
- Mutant survivors 4 and 25 change no output by reasoning, but the
  equivalence checker left both proofs undecided.
- Not judged by the sign-off command: metal density, the inside of the
  SRAMs, glitch power. 338 to 347 of about 15,350 equivalence compare points
  rest on random cycles (runs 18 and 19). The static IR drop assumes three
  chip TopMetal2 straps across the block's TopMetal1 pins; the chip's grid
  adds its own drop.

## Test command

    make test

It runs the model's unit tests, regenerates the bench vectors and compares
them with `tests/cases`, runs the bench, coverage and mutants through the
sign-off command (`--only lock,design,bench,coverage,mutants`), builds the
layout through placement and checks its constraints, floorplan and scan
targets, runs the early sign-off in both modes, proves the placed netlist
equal to the RTL, and flushes the scan chains and checks for unknown outputs
after reset on that netlist. It then applies the ECO's patches to a copy
and runs the model tests, the vector check and the bench there, with the
fault of release 1.0's write enable that the bench must catch. CI runs it
through `.ci/run`. The model test `test_vsb_timing_locks` runs as an
expected failure.

## Build

- `make signoff`: the release's sign-off. It builds a copy of the committed
  files to GDS and the ECO on it, runs `signoff run signoff/ctr.toml` on the
  base and `signoff run signoff/ctr_eco.toml` on the ECO from its patched
  copy (each `record` check compares the figures with `runs/signoff.csv`),
  and after each the scan flush, the four-state reset check, the floorplan
  and scan targets, the measurements, the register-file report, both
  latencies on the final netlist and the hand-off views with their
  read-back. It fails unless both verdicts are SIGNOFF PASS and every
  script passes. About 115 minutes on 8 cores (`THREADS=8`).
- `make finish`: synthesis, floorplan, power grid, placement with scan,
  clock trees, routing, ECO, fill and GDS under `build/ctr`, about two
  minutes. A stage runs again only when the content of its inputs changes.
- `make fresh`: the same from a copy of the committed files.
- `make eco_finish`: the ECO of release 1.1 in `build/ctr_eco` on the base
  in `build/ctr`: a copy of the project with `eco/*.patch` applied in
  `build/ctr_eco/source`, the patched RTL's synthesis (the equivalence
  reference), the ECO script on the routed base, and the GDS. Under a
  minute after the base.
- `make eco_TARGET`: a target of the ECO's copy on the ECO's build, such as
  `make eco_handoff SIGNOFF_OUT=DIR` (the release's hand-off views, with the
  parasitics of the ECO's sign-off run `DIR`), `eco_measure` or
  `eco_scan_flush`.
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
| `flow/` | layout scripts by stage, spare cells, the ECO procedures |
| `eco/` | the release 1.1 ECO: RTL and bench patches, the ECO script, the fault it mends |
| `scripts/` | the project's measurements of the layout |
| `tools/` | tool settings, synthesis script, equivalence, mutant proof and test commands |
| `signoff/` | sign-off configuration, limits and the pending list |
| `doc/` | plan (specification, floorplan, clocking), review table, interface and integration notes |
| `runs/` | table and records of the layout and sign-off runs |
