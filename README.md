# Callirrhoe-CTR

Callirrhoe-CTR is the carrier and timing recovery front end of a six-channel
QAM/VSB cable demodulator. It takes one 12-bit complex sample per cycle from
the channelizer, in channel round robin, and gives each of the six equalizers
derotated T/2 interpolants with a symbol strobe. Each channel has a Farrow
resampler with a Gardner timing loop, a carrier NCO with derotator and
reduced-constellation or pilot phase detector, and a fourth-power frequency
sweep whose metrics live in the channel's own 256x32 SRAM. The block is one
flat IHP SG13G2 macro, `ctr` (top module `ctr_top`), on `clk_dsp` at
142 MHz, or at 160 MHz in the 160 MHz speed grade, with an APB3 register
bank on `pclk`.

![Routed layout of ctr, release 1.2 (run 22): SRAM rows north and south, logic band between them, data from west to east](runs/r22-routed.png)

The plan, which is the specification with its floorplan, clocking and speed
grade, is [doc/plan.rst](doc/plan.rst). The review findings and their tests
are in [doc/design_review.rst](doc/design_review.rst), and the user documents
are in [doc/](doc/index.rst).

## Release

This is release 1.2 of the block, at commit 9b8d160. It is one new
full-layer layout in the outline frozen at RTL freeze, signed off at two
speed grades on the same GDS:

- 142 MHz (`clk_dsp` 7.04 ns), the specification's limits:
  `signoff/ctr.toml`, which includes the locked `signoff/ctr.limits.toml`.
- 160 MHz (`clk_dsp` 6.25 ns in mode `func`, every other limit the
  specification's): `signoff/ctr_g160.toml`, which includes
  `signoff/ctr_g160.limits.toml` ahead of the locked limits.

The layout is built with the 160 MHz constraints (`constraints/ctr_flow.sdc`).
Release 1.1's change, made there by a metal-only ECO, is in the RTL: a
write whose APB word address moves between the setup and the access phase
writes nothing (`rtl/ctr_apb_regs.sv`, bench `tb/ctr_tb_apb.sv`). Its ten
registers are ordinary scanned registers. Release 1.0 builds from 46ffa84
and release 1.1 from 08e76ce.

The release runs were made at 9b8d160. Run 24 is `make signoff` in a
clean clone: both grades in the clone's own build, then every project
script. It gave SIGNOFF PASS at 142 MHz (30 checks passed) and at 160 MHz
(30 passed), every project script passing, and rebuilt run 22's final DEF
and netlist byte for byte. Run 25 is `signoff run signoff/ctr.toml
--release` from the checkout on the layout of run 22: SIGNOFF PASS, 31
checks passed, the lock check among them. The commits after 9b8d160 change
documents and records only.

The block is not signed off as a whole. Misses of the project's own stand
in `signoff/pending` (Open, below). The sign-off command does not judge the
model tests, so its verdicts do not show them.

## Targets and results

Figures are from sign-off runs 23 (142 MHz, `signoff/ctr.toml`) and 23g
(160 MHz, `signoff/ctr_g160.toml`) on the layout that `make finish
THREADS=8` builds at 083a6b0 (run 22), and from the project's
scripts on that build. Every commit from bcadf69 on builds the same layout. Slow corner is `slow_1p08V_125C` with
maximum RC, fast corner `fast_1p32V_m40C` with minimum RC, both with 5% OCV.

| target | limit | 142 MHz (run 23) | 160 MHz (run 23g) | source |
|---|---|---|---|---|
| `clk_dsp` setup, mode `func`, slow | 7.04 ns; 6.25 ns at 160 MHz; 0.2 ns uncertainty | +0.856 ns WNS, TNS 0 | +0.066 ns WNS, TNS 0 | slack |
| hold, modes `func` and `shift`, fast | 0.05 ns uncertainty | +0.119 ns WNS, TNS 0 | +0.119 ns WNS, TNS 0 | slack |
| setup, mode `shift` (both clocks 20 ns), slow | 20 ns | +2.481 ns WNS | +1.691 ns WNS | slack |
| `pclk` and crossings | 20 ns, asynchronous; crossings bounded by the `clk_dsp` period | met; bound 7.04 ns | met; bound 6.25 ns in the constraints, 7.04 ns the command's bar | slack, constrained, crossings |
| port budgets | in 2.8 ns, out 3.2 ns, APB 9 ns | met | met | sdc, slack |
| stage slack | 0.6 ns at first synthesis (142 MHz) | met at the freeze; routed, 0.969 ns or more in stages 1 to 7 | routed, 0.179 ns or more in stages 1 to 7, 0.107 ns at the SRAM capture registers | `make measure`, `make measure_g160` |
| outline | rectangle 2:1, 53% start, fixed at RTL freeze | 1844.64 x 922.32 um (1,701,348 um2, aspect 2.000), 52.98% at freeze, 55.80% on the current RTL | the same layout | goals; `make targets` |
| utilization after routing | | 59.44% (cells and SRAMs) | the same | placement, `make measure` |
| spare cells | about 1.5% of the logic's cell area, off scan, kept | 798 cells in 42 groups, 9,449 um2, 1.50% of the placed logic | the same | `build/ctr/reports/spares.rpt` |
| equivalence | every register proved | 4,794 of 4,794 against synthesis | the same | equiv |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | met | met | routing, grid |
| static IR drop | 3% per rail | 0.062% (0.74 mV) at 45.7 mW | 0.070% (0.84 mV) at 51.2 mW | ir and power (workload of each grade, typical corner) |
| hold buffers | under 8% of cell area | 1.53% | 1.53% | `make measure` |
| clock tree, `clk_dsp`, slow | | mean insertion 1.408 ns, skew 0.142 ns at the flops | the same | `make measure` |
| output latency | 10 cycles | 7 cycles (49.3 ns) | 7 cycles (43.8 ns) | bench workload, on RTL and on the final netlist |
| loop latency | 12 cycles | 12 cycles (84.5 ns) | 12 cycles (75.0 ns) | bench workload, on RTL and on the final netlist |
| throughput | 1 sample per cycle | 1.0 | 1.0 | bench workload |
| size | about 31,000 cells, at most 62,000 | 36,868 cells, six SRAMs | the same | size |
| DRC, LVS | clean, no waiver | clean | clean | drc, lvs |
| VSB timing lock | every channel carries 10.76 Msym/s VSB | missed: 2 of 6 channels of the `vsb` run meet the model test | missed: 0 of 6 | `test_vsb_timing_locks`, [runs/vsb-timing-attempts.rst](runs/vsb-timing-attempts.rst) |

The records are [runs/r22-grade160.rst](runs/r22-grade160.rst) (the layout,
its sign-off at both grades, and run 18 beside it) and
[runs/r24-release.rst](runs/r24-release.rst) (runs 24 and 25).

## Status

Closed:
- release 1.0 (46ffa84): specification, reference model, RTL, testbench
  (twelve runs), coverage, mutants, constraints, flow to GDS, scan, clock
  trees, hand-off views and the project's own checks, signed off by runs 15
  to 17
- release 1.1 (08e76ce): spare cells in the base layers and the APB
  address change as a metal-only ECO on 43 spares (runs 18 to 21)
- release 1.2: release 1.1's change folded into the RTL, bench, model and
  tests; the ECO's patches, script and configuration left the tree, its
  fault stands in `tests/faults/`; `flow/spare_eco.tcl` stays as the
  block's metal-only ECO stage
- the 160 MHz grade: constraints from one variable (`grade_period`), its
  configuration and limits, the plan's section Speed grade 160 MHz (run
  18's paths at 6.25 ns, the fixes planned, the first layout's outcome),
  the model's runs programmed for 160 MHz and judged by the 142 MHz bars,
  the programming at both rates in the interface notes, bench cases
  generated at 160 MHz (`g160_acquisition` in the bench's list,
  `g160_workload` for the grade's power), and one review (cases G-1 to G-14
  in the design review)
- one layout closed at 6.25 ns and signed off at both grades, with the
  project's measurements, register-file reports and hand-off views
  (both grades' SDCs) of that layout

Open:
- VSB timing lock (review findings LR-2 and SR-1; `signoff/pending`, rows
  `vsb_timing_lock` and `vsb_timing_lock_g160`): the `vsb` run passes
  bit-exact, but the model test `test_vsb_timing_locks` fails on channels
  0, 2, 4 and 5 at 142 MHz (worst: channel 2, tail mean +0.058 symbol
  periods against 0.02) and on all six at 160 MHz (worst +0.098). Five
  model attempts missed (runs/vsb-timing-attempts.rst); the RTL is
  unchanged.
- Model misses at 160 MHz (`signoff/pending`, rows `qam_fast_slip_g160`
  and `qam256_corner_g160`): channel 4 of `qam_fast` (+80 ppm) slips at the
  Gardner detector's null; channel 3 of `qam256_offset` decides 1 of 17
  corner points wrongly after lock (the 142 MHz run's pass there depends on
  its seed).
- 256-QAM acquisition by a sweep of 25 kHz steps is not supported: with
  the gains and lock settings tried, its carrier loop locks from a seed
  2.5 kHz off but from no seed one step off (`make sweep_rates`, ideal
  symbols); no run acquires 256-QAM by a sweep. The QAM programming of 16-
  and 64-QAM (4 passes of 64 symbols, `LOCK_ERR` 200, the software restart
  rules) is in the interface notes, section QAM acquisition; its rates hold
  on ideal symbols and at an Es/N0 of 18 dB (16-QAM) and 24 dB (64-QAM).
- The 160 MHz grade's crossings are bounded by 6.25 ns in its constraints;
  the sign-off command holds them to the locked 7.04 ns, since an included
  file cannot set that bar again.
- The ECO stage's setup margin of 0.2 ns is fitted to one path; the layout
  keeps +0.066 ns of setup slack at 6.25 ns at sign-off.
- A moved write to a writable address completes with `apb_pslverr` = 0 and
  is lost; no status records it. Other APB3 breaches and reset cases that no
  bench run drives are listed in the design review (AR-4 to AR-10).
- Mutant survivors 4 and 25 change no output by reasoning, but the
  equivalence checker left both proofs undecided.
- Not judged by the sign-off command: metal density, the inside of the
  SRAMs, glitch power. The static IR drop assumes three chip TopMetal2
  straps across the block's TopMetal1 pins; the chip's grid adds its own
  drop.

## Test command

    make test

It runs the model's unit tests, regenerates the bench vectors and compares
them with `tests/cases`, runs the bench, coverage and mutants through the
sign-off command (`--only lock,design,bench,coverage,mutants`), builds the
layout through placement and checks its constraints at both grades, its
floorplan and scan targets, runs the early sign-off of both grades, proves
the placed netlist equal to the RTL, and flushes the scan chains and checks
for unknown outputs after reset on that netlist. CI runs it through
`.ci/run`. The model tests that are listed misses run as expected failures.

## Build

- `make signoff`: the release's sign-off. It builds a copy of the committed
  files to GDS, runs `signoff run signoff/ctr.toml` and `signoff run
  signoff/ctr_g160.toml` on it side by side (each `record` check compares
  the figures with its rows of `runs/signoff.csv`), then the scan flush,
  the four-state reset check, the floorplan and scan targets, the
  measurements at both grades, the register-file reports at both grades,
  both latencies on the final netlist and the hand-off views with their
  read-back. It fails unless both verdicts are SIGNOFF PASS and every
  script passes. About 65 minutes on 8 cores (`THREADS=8`).
- `make finish`: synthesis, floorplan, power grid, placement with scan,
  clock trees, routing, ECO, fill and GDS under `build/ctr`, about four
  minutes with `THREADS=8`. A stage runs again only when the content of its
  inputs or its command changes; the thread count is part of the command.
- `make fresh`: the same from a copy of the committed files.
- `make handoff SIGNOFF_RUN=NAME`: GDS, abstract LEF, Liberty at three
  corners, netlist, SPEF per corner and SDC for modes `func` and `shift` at
  both grades, each read back; it takes the SPEF from the sign-off run
  `NAME` of the same layout.
- `make measure`, `make measure_g160`, `make regfile SIGNOFF_RUN=NAME`,
  `make regfile_g160 SIGNOFF_RUN=NAME`, `make netlist_latency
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
| `model/` | bit-exact reference model, speed grades, vector generator, VSB timing attempts |
| `tests/` | model tests, generated vectors, scan, reset and netlist tests, mutant, fault and proof patches |
| `constraints/` | SDC by clock and interface, with the mode files of both grades |
| `flow/` | layout scripts by stage, spare cells, the metal-only ECO procedures |
| `scripts/` | the project's measurements of the layout and run comparison |
| `tools/` | tool settings, synthesis script, equivalence, RTL release proof, mutant proof and test commands |
| `signoff/` | sign-off configurations of both grades, the grade's limits and the pending list |
| `doc/` | plan (specification, floorplan, clocking, speed grade), review table, interface and integration notes |
| `runs/` | table and records of the layout and sign-off runs |
