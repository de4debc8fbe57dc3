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

![Routed layout of the derivative ctr_compact, release 1.4 (run 37): SRAM rows north and south, logic band between them, data from west to east, TopMetal1 stripe pairs at 151.2 um](runs/r37-routed.png)

The plan, which is the specification with its floorplan, clocking, speed
grade and compact derivative, is [doc/plan.rst](doc/plan.rst). The review
findings and their tests are in [doc/design_review.rst](doc/design_review.rst),
and the user documents are in [doc/](doc/index.rst).

## Release

This is release 1.4 of the block, at commit f7c6ff0. It has two layouts of
the same RTL, constraints, function, speed grades, edges and pin order, each
signed off at both grades:

- `ctr`, release 1.3's layout in the specification's outline, 1844.64 x
  922.32 um (1,701,348 um2): variant `ctr` (`flow/variants/ctr.tcl`), built
  in `build/ctr`, signed off by `signoff/ctr.toml` (142 MHz, the locked
  `signoff/ctr.limits.toml`) and `signoff/ctr_g160.toml` (160 MHz).
- `ctr_compact`, the derivative for a chip with less room, 1701.12 x
  850.50 um (1,446,802.6 um2, 15.0% smaller): variant `compact`
  (`flow/variants/compact.tcl`), built in `build/ctr_compact`
  (`make finish VARIANT=compact`), signed off by
  `signoff/ctr_compact.toml` (142 MHz) and `signoff/ctr_compact_g160.toml`
  (160 MHz). Its limits, `signoff/ctr_compact.limits.toml`, are generated
  from the locked limits by `scripts/derived_limits.py` and differ from them
  in the outline goal alone (`make limits_check`).

Release 1.4 changes no file under `rtl/` or `tb/`. The flow builds either
layout from one set of scripts; a variant sets the outline, the placement
density, the TopMetal1 stripe pitch and offset, the ECO stage's setup
margin and the fast corner's capacitance scale. Variant `ctr` keeps run
27's settings, and the flow at this release rebuilds run 27's final DEF,
netlist and SPEF byte for byte (run 40). The derivative's floorplan, grid,
candidates and choice are in the plan's section Compact derivative.

Release 1.5 adds the memory derivative `ctr_pair`, in work and not signed
off: the block's function on three `RM_IHPSG13_1P_256x64_c2_bm_bist` in
place of six `RM_IHPSG13_1P_256x32_c2_bm_bist` (plan, Memory derivative).
Variant `pair` (`flow/variants/pair.tcl`, die 1679.04 x 839.16 um) builds
the file list `designs/ctr_pair.json` in `build/ctr_pair`. Its
configurations are `signoff/ctr_pair.toml` and `signoff/ctr_pair_g160.toml`,
and its limits, `signoff/ctr_pair.limits.toml`, differ from the locked
limits in the outline goal alone, at most the compact die. The flow takes
the SRAM cell from the design file's `macros` and places the SRAMs by one
rule for either organization, so that layouts `ctr` and `ctr_compact`
build as released.

Release 1.0 builds from 46ffa84, release 1.1 from 08e76ce, release 1.2 from
9b8d160 and release 1.3 from b73b500.

The release runs were made at f7c6ff0. Run 41 is `make signoff THREADS=8`
in a clean clone, both layouts one after the other. Part `ctr` rebuilt run
27's final DEF, netlist and SPEF byte for byte and gave SIGNOFF PASS at
142 MHz and at 160 MHz (30 checks passed each, the `record` check among
them); part `compact` rebuilt run 37's synthesized netlist, final DEF,
netlist and SPEF byte for byte and gave SIGNOFF PASS at both grades (30
passed each). Every project script passed on both builds, the hand-off
views with their eleven read-back checks among them. Run 42 is `signoff run
signoff/ctr.toml --release` from a checkout of f7c6ff0 on run 27's layout:
SIGNOFF PASS, 31 checks passed, the lock and record checks among them. The
commits after f7c6ff0 change documents, records, the correlation scripts
and the test targets (`make test` checks the derivative through placement,
`make signoff` runs the limits test first); none changes `rtl/`,
`constraints/`, `flow/`, `signoff/` or a layout.

The block is not signed off as a whole. Misses of the project's own stand
in `signoff/pending` (Open, below). The sign-off command does not judge the
model tests, so its verdicts do not show them.

## Targets and results

Figures are from sign-off runs 28 and 28g (layout `ctr`, run 27, built by
`make finish THREADS=8` at fafebe2 and unchanged since) and 38 and 38g
(layout `ctr_compact`, run 37, built by `make finish VARIANT=compact` at
704a5a0), and from the project's scripts on those builds. Slow corner is
`slow_1p08V_125C` with maximum RC, fast corner `fast_1p32V_m40C` with
minimum RC, both with 5% OCV; power and IR drop at the typical corner
`typ_1p20V_25C`.

| target | limit | `ctr`, 142 MHz (run 28) | `ctr`, 160 MHz (run 28g) | `ctr_compact`, 142 MHz (run 38) | `ctr_compact`, 160 MHz (run 38g) | source |
|---|---|---|---|---|---|---|
| outline | 2:1; `ctr`: the specification's, fixed at RTL freeze; `ctr_compact`: at most 1,450,000 um2 | 1844.64 x 922.32 um, 1,701,348 um2 | the same | 1701.12 x 850.50 um, 1,446,803 um2, aspect 2.0001 | the same | goals; `make targets` |
| power, sign-off workload | `ctr_compact`: at most release 1.3's (37.98, 42.72 mW) | 37.98 mW | 42.72 mW | 37.62 mW | 42.31 mW | power |
| `clk_dsp` setup, mode `func`, slow | 7.04 ns; 6.25 ns at 160 MHz; 0.2 ns uncertainty | +0.863 ns WNS, TNS 0 | +0.073 ns | +0.910 ns | +0.120 ns | slack |
| hold, modes `func` and `shift`, fast | 0.05 ns uncertainty | +0.118 ns | +0.118 ns | +0.126 ns | +0.126 ns | slack |
| setup, mode `shift` (both clocks 20 ns), slow | 20 ns | +1.861 ns | +1.071 ns | +2.025 ns | +1.235 ns | slack |
| `pclk` and crossings | 20 ns, asynchronous; crossings bounded by the `clk_dsp` period | met; bound 7.04 ns | met; bound 6.25 ns in the constraints | met; bound 7.04 ns | met; bound 6.25 ns | slack, constrained, crossings |
| port budgets | in 2.8 ns, out 3.2 ns, APB 9 ns | met | met | met | met | sdc, slack |
| utilization after routing | | 59.81% | the same | 70.64% | the same | placement, `make measure` |
| spare cells | about 1.5% of the logic's cell area, off scan, kept | 798 cells, 42 groups, 1.51% | the same | 798 cells, 42 groups, 1.51% | the same | `reports/spares.rpt` |
| equivalence | every register proved | 4,794 of 4,794 | the same | 4,794 of 4,794 | the same | equiv |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | met | met | met | met | routing, grid |
| static IR drop | 3% per rail | 0.062% (0.75 mV) | 0.070% (0.84 mV) | 0.202% (2.42 mV) | 0.227% (2.73 mV) | ir and power |
| hold buffers | under 8% of cell area | 1.86% | the same | 1.71% | the same | `make measure` |
| clock tree, slow | | `clk_dsp` mean arrival 1.458 ns, skew 0.101 ns | the same | 1.370 ns, skew 0.152 ns | the same | clocks (report.json) |
| output latency | 10 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | bench workload, RTL and final netlist |
| loop latency | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | bench workload, RTL and final netlist |
| throughput | 1 sample per cycle | 1.0 | 1.0 | 1.0 | 1.0 | bench workload |
| size | about 31,000 cells, at most 62,000 | 37,086 cells, six SRAMs | the same | 37,086 cells, six SRAMs | the same | size |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean | drc, lvs |
| scan | nine chains, full scan | flush passes | the same | flush passes | the same | `make scan_flush` |
| VSB timing lock | every channel carries 10.76 Msym/s VSB | missed: 2 of 6 channels meet the model test | missed: 0 of 6 | the same RTL: missed | missed | `test_vsb_timing_locks`, [runs/vsb-timing-attempts.rst](runs/vsb-timing-attempts.rst) |

The derivative's record beside release 1.3's is
[runs/r37-release.rst](runs/r37-release.rst); its power by group and unit is
in [runs/r38-power.rst](runs/r38-power.rst), its IR drop in
[runs/r38-ir.rst](runs/r38-ir.rst), and its flow timing against sign-off in
[runs/r37-correlation.rst](runs/r37-correlation.rst) and
[runs/r37-correlation-hold.rst](runs/r37-correlation-hold.rst). Release
1.3's layout is recorded in [runs/r27-release.rst](runs/r27-release.rst).

## Status

Closed:
- release 1.0 (46ffa84): specification, reference model, RTL, testbench
  (twelve runs), coverage, mutants, constraints, flow to GDS, scan, clock
  trees, hand-off views and the project's own checks, signed off by runs 15
  to 17
- release 1.1 (08e76ce): spare cells in the base layers and the APB
  address change as a metal-only ECO on 43 spares (runs 18 to 21)
- release 1.2 (9b8d160): release 1.1's change folded into the RTL, and a
  160 MHz grade on one layout signed off at both grades (runs 22 to 25)
- release 1.3 (b73b500): power recovery by 17 clock gates at both grades,
  the acquisition false lock closed by programming, the flow's timing
  correlated with sign-off's (runs 26 to 33)
- release 1.4: the derivative `ctr_compact` in a 2:1 outline 15.0% smaller,
  signed off at both grades with power below release 1.3's (runs 34 to 43);
  its limits generated from the locked limits and tested to differ in the
  outline alone; three candidate outlines judged at placement and global
  route; the ECO stage's setup margin (0.04 ns) and the fast corner's
  capacitance scale (0.88) set from release 1.3's correlation and shown on
  the derivative's (setup optimism at most 0.014 ns, hold at most
  0.026 ns); the static IR drop of both layouts explained by supply path
  (`scripts/ir_drop.py`); hand-off views and integration notes of the
  derivative
- one review of the derivative's plan, limits, configurations, correlation
  and margins (cases D-1 to D-13 in the design review), twelve fixed or
  measured

Open:
- VSB timing lock (review findings LR-2 and SR-1; `signoff/pending`, rows
  `vsb_timing_lock` and `vsb_timing_lock_g160`): the `vsb` run passes
  bit-exact, but the model test `test_vsb_timing_locks` fails on channels
  0, 2, 4 and 5 at 142 MHz (worst: channel 2, tail mean +0.058 symbol
  periods against 0.02) and on all six at 160 MHz (worst +0.098). Five
  model attempts missed (runs/vsb-timing-attempts.rst); the RTL is
  unchanged. Both layouts carry the same RTL.
- Model misses at 160 MHz (`signoff/pending`, rows `qam_fast_slip_g160`
  and `qam256_corner_g160`): channel 4 of `qam_fast` (+80 ppm) slips at the
  Gardner detector's null; channel 3 of `qam256_offset` decides 1 of 17
  corner points wrongly after lock (the 142 MHz run's pass there depends on
  its seed).
- 256-QAM acquisition by a sweep of 25 kHz steps is not supported: with
  the gains and lock settings tried, its carrier loop locks from a seed
  2.5 kHz off but from no seed one step off (`make sweep_rates`); no run
  acquires 256-QAM by a sweep.
- QAM acquisition: P 4, D 64 seeds 1.32% of 64-QAM sweeps one step or more
  off at the worst carrier position (the stated bar is 2%; P 5 would give
  0.54%); the software restart rule has no model run of its own.
- Layout `ctr` keeps release 1.3's ECO settings (setup margin 0.02 ns, fast
  corner unscaled), below the flow's greatest optimism on its own layout
  (0.035 ns), so that its layout stays as signed off; it keeps +0.073 ns at
  6.25 ns at sign-off.
- The derivative's worst IR drop lies at rail ends fed from one side, by the
  north SRAM row's keep-out and at the east core edge (runs/r38-ir.rst);
  its grid keeps them at 0.227%, against 3%.
- The 160 MHz grade's crossings are bounded by 6.25 ns in its constraints;
  the sign-off command holds them to the locked 7.04 ns, since an included
  file cannot set that bar again.
- A moved write to a writable address completes with `apb_pslverr` = 0 and
  is lost; no status records it. Other APB3 breaches and reset cases that no
  bench run drives are listed in the design review (AR-4 to AR-10).
- Mutant survivors 4 and 23 change no output by reasoning, but the
  equivalence checker left both proofs undecided.
- Not judged by the sign-off command: metal density, the inside of the
  SRAMs, glitch power. The static IR drop assumes three chip TopMetal2
  straps across the block's TopMetal1 pins; the chip's grid adds its own
  drop.
- About half of the derivative's worst static drop lies at joints through
  cells' pin shapes, whose resistance the sign-off's current files do not
  give, so its split by supply path is incomplete (design review D-2).
- Candidate B (1663.20 x 831.60 um, 1,383,117 um2) was not signed off; its
  ECO stage ended at +0.002 ns at 6.25 ns, under the 0.04 ns margin.

## Test command

    make test

It checks that each derivative's limits differ from the locked limits in
the outline goal alone, runs the model's unit tests, regenerates the bench
vectors and compares them with `tests/cases`, runs the bench, coverage and
mutants through the sign-off command (`--only
lock,design,bench,coverage,mutants`), builds layout `ctr` through placement
and checks its constraints at both grades, its floorplan and scan targets,
runs the early sign-off of both grades, proves the placed netlist equal to
the RTL, flushes the scan chains and checks for unknown outputs after reset
on that netlist, and builds layout `ctr_compact` through placement with its
constraint checks, floorplan targets and early sign-off at both grades
(`make compact_check`). Last, it runs the bench on the RTL of `ctr_pair`
through the sign-off command (`--only design,bench`), builds `ctr_pair`
through placement with the same checks and proves its placed netlist equal
to its RTL (`make pair_check`). CI runs it through `.ci/run`. The model
tests that are listed misses run as expected failures.

## Build

- `make signoff`: the sign-off of the three layouts, one after the
  other, after the limits test: `make signoff_layout VARIANT=ctr`,
  `make signoff_layout VARIANT=compact`, then `make signoff_layout
  VARIANT=pair`. Each part builds a copy of the committed files to GDS,
  runs the layout's two configurations on it side by side (each `record`
  check compares the figures with its rows of `runs/signoff.csv`), then the
  scan flush, the four-state reset check, the floorplan and scan targets,
  the measurements at both grades, the register-file reports at both
  grades, both latencies on the final netlist and the hand-off views with
  their read-back. A part fails unless both its verdicts are SIGNOFF PASS
  and every script passes. Each part may be run alone on the same commit.
  Run 41, before `ctr_pair`, took 113 minutes on 8 cores (`THREADS=8`): 61
  for `ctr` and 52 for `compact`.
- `make finish` (layout `ctr`, in `build/ctr`), `make finish
  VARIANT=compact` (layout `ctr_compact`, in `build/ctr_compact`) and
  `make finish VARIANT=pair` (layout `ctr_pair`, in `build/ctr_pair`):
  synthesis, floorplan, power grid, placement with scan, clock trees,
  routing, ECO, fill and GDS, about four minutes with `THREADS=8`. A stage
  runs again only when the content of its inputs or its command changes;
  the thread count is part of the command, so every make call on a build
  must name the same `THREADS`.
- `make fresh`: the same from a copy of the committed files.
- `make picture PICTURE_STAGE=NAME`: a picture of the layout at a stage
  (default `final`), built up to that stage only.
- `make handoff SIGNOFF_RUN=NAME` (with `VARIANT=compact` or
  `VARIANT=pair` for a derivative): GDS, abstract LEF, Liberty at three
  corners, netlist, SPEF per corner and SDC for modes `func` and `shift`
  at both grades, each read back; it takes the SPEF from the sign-off run
  `NAME` of the same layout.
- `make measure`, `make measure_g160`, `make regfile SIGNOFF_RUN=NAME`,
  `make regfile_g160 SIGNOFF_RUN=NAME`, `make netlist_latency
  TEST_STAGE=final`: the project's own measurements of the routed layout.
- `make skew_trace BUILD=FOLDER SIGNOFF_OUT=FOLDER`: the pair of registers
  behind a sign-off run's clock skew figure and the clock path of each,
  stage by stage (`scripts/skew_trace.tcl`, run 46 in
  [runs/clock-skew.rst](runs/clock-skew.rst)).
- `make correlate`, `make correlate_hold`, `make power_breakdown`,
  `make power_sources`, `make derived_limits VARIANT=NAME`: flow timing
  against sign-off, power by group and unit, the sign-off's feed points
  (from the grid stage), and a derivative's limits.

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
| `designs/` | the file list of the memory derivative `ctr_pair` (the block's is `design.json`) |
| `model/` | bit-exact reference model, speed grades, vector generator, VSB timing attempts |
| `tests/` | model tests, limits test, generated vectors, scan, reset and netlist tests, mutant, fault and proof patches |
| `constraints/` | SDC by clock and interface, with the mode files of both grades |
| `flow/` | layout scripts by stage, the layout variants (`flow/variants`), spare cells, the metal-only ECO procedures |
| `scripts/` | the project's measurements of the layout, drop and power analysis, the derivatives' limits, run comparison |
| `tools/` | tool settings, synthesis script, equivalence, RTL release proof, mutant proof and test commands |
| `signoff/` | sign-off configurations of the three layouts at both grades, the grade's and the derivatives' limits, feed points, the pending list |
| `doc/` | plan (specification, floorplan, clocking, speed grade, power, compact derivative), review table, interface and integration notes |
| `runs/` | table and records of the layout and sign-off runs |
