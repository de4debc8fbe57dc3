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

![Routed layout of ctr, release 1.3 (run 27): SRAM rows north and south, logic band between them, data from west to east](runs/r27-routed.png)

The plan, which is the specification with its floorplan, clocking and speed
grade, is [doc/plan.rst](doc/plan.rst). The review findings and their tests
are in [doc/design_review.rst](doc/design_review.rst), and the user documents
are in [doc/](doc/index.rst).

## Release

This is release 1.3 of the block, at commit b73b500. It is one new
full-layer layout in the outline frozen at RTL freeze, signed off at two
speed grades on the same GDS, with the sign-off workload power 17.0% and
16.5% below release 1.2's:

- 142 MHz (`clk_dsp` 7.04 ns), the specification's limits:
  `signoff/ctr.toml`, which includes the locked `signoff/ctr.limits.toml`.
- 160 MHz (`clk_dsp` 6.25 ns in mode `func`, every other limit the
  specification's): `signoff/ctr_g160.toml`, which includes
  `signoff/ctr_g160.limits.toml` ahead of the locked limits.

Release 1.3 changes three things against release 1.2:

- Power: 17 clock gates behind `ctr_clock_gate` on registers that change
  far less often than their clock (456c0d3; the plan's section Power). The
  change alters no cycle, latency, bit or port: the locked bench passes,
  and run 31 proves the RTL equal to release 1.2's in the functional mode.
- Acquisition: the QAM sweep programming (4 passes of 64 symbols,
  `LOCK_ERR` 200) is derived from the fourth-power metric's spread
  (`model/sweep_rates.py`), with a software restart rule; the `acquisition`
  run no longer shows a false lock, and it is back in the bench's list
  beside `g160_acquisition`.
- Flow: the ECO and finish stages extract the routed wires as sign-off's
  slow corner (`flow/extraction.tcl`), and the ECO stage's setup margin is
  0.02 ns, derived from a correlation with sign-off (`make correlate`).

The layout is built with the 160 MHz constraints (`constraints/ctr_flow.sdc`).
Release 1.0 builds from 46ffa84, release 1.1 from 08e76ce and release 1.2
from 9b8d160.

The release runs were made at b73b500. Run 32 is `make signoff` in a
clean clone: both grades in the clone's own build, then every project
script. It gave SIGNOFF PASS at 142 MHz (30 checks passed) and at 160 MHz
(30 passed), every project script passing, and rebuilt run 27's final DEF,
netlist and SPEF byte for byte. Run 33 is `signoff run signoff/ctr.toml
--release` from a checkout of b73b500 on the layout of run 27: SIGNOFF
PASS, 31 checks passed, the lock and record checks among them. Run 29, the
same `make signoff` at 8ebdcbf, failed the `record` check alone at both
grades, since that commit still held release 1.2's rows of
`runs/signoff.csv`; b73b500 holds release 1.3's. The commits after b73b500
change documents and records only.

The block is not signed off as a whole. Misses of the project's own stand
in `signoff/pending` (Open, below). The sign-off command does not judge the
model tests, so its verdicts do not show them.

## Targets and results

Figures are from sign-off runs 28 (142 MHz, `signoff/ctr.toml`) and 28g
(160 MHz, `signoff/ctr_g160.toml`) on the layout that `make finish
THREADS=8` builds at fafebe2 (run 27), and from the project's scripts on
that build. Every commit from fafebe2 to b73b500 builds the same layout.
Release 1.2's figures are from runs 23 and 23g. Slow corner is
`slow_1p08V_125C` with maximum RC, fast corner `fast_1p32V_m40C` with
minimum RC, both with 5% OCV; power and IR drop at the typical corner
`typ_1p20V_25C`.

| target | limit | 142 MHz (run 28) | 160 MHz (run 28g) | source |
|---|---|---|---|---|
| power, sign-off workload | at most 41.1 mW at 142 MHz, 46.0 mW at 160 MHz (10% below release 1.2) | 37.98 mW on `workload` (run 23: 45.75 mW) | 42.72 mW on `g160_workload` (run 23g: 51.18 mW) | power |
| `clk_dsp` setup, mode `func`, slow | 7.04 ns; 6.25 ns at 160 MHz; 0.2 ns uncertainty | +0.863 ns WNS, TNS 0 | +0.073 ns WNS, TNS 0 | slack |
| hold, modes `func` and `shift`, fast | 0.05 ns uncertainty | +0.118 ns WNS, TNS 0 | +0.118 ns WNS, TNS 0 | slack |
| setup, mode `shift` (both clocks 20 ns), slow | 20 ns | +1.861 ns WNS | +1.071 ns WNS | slack |
| `pclk` and crossings | 20 ns, asynchronous; crossings bounded by the `clk_dsp` period | met; bound 7.04 ns | met; bound 6.25 ns in the constraints, 7.04 ns the command's bar | slack, constrained, crossings |
| port budgets | in 2.8 ns, out 3.2 ns, APB 9 ns | met | met | sdc, slack |
| stage slack | 0.6 ns at first synthesis (142 MHz) | met at the freeze; routed, 0.933 ns or more in stages 1 to 7 | routed, 0.143 ns or more in stages 1 to 7, 0.119 ns at the SRAM capture registers | `make measure`, `make measure_g160` (flow's extraction) |
| outline | rectangle 2:1, 53% start, fixed at RTL freeze | 1844.64 x 922.32 um (1,701,348 um2, aspect 2.000), 52.98% at freeze, 55.99% on the current RTL | the same layout | goals; `make targets` |
| utilization after routing | | 59.81% (cells and SRAMs) | the same | placement, `make measure` |
| spare cells | about 1.5% of the logic's cell area, off scan, kept | 798 cells in 42 groups, 9,449 um2, 1.51% of the placed logic | the same | `build/ctr/reports/spares.rpt` |
| equivalence | every register proved | 4,794 of 4,794 against synthesis | the same | equiv |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | met | met | routing, grid |
| static IR drop | 3% per rail | 0.062% (0.75 mV) at 37.98 mW | 0.070% (0.84 mV) at 42.72 mW | ir and power |
| hold buffers | under 8% of cell area | 1.86% | 1.86% | `make measure` |
| clock tree, slow | | `clk_dsp` mean insertion 1.447 ns, skew 0.125 ns at the flops; `pclk` 1.174 ns | the same | `make measure` |
| output latency | 10 cycles | 7 cycles (49.3 ns) | 7 cycles (43.8 ns) | bench workload, on RTL and on the final netlist |
| loop latency | 12 cycles | 12 cycles (84.5 ns) | 12 cycles (75.0 ns) | bench workload, on RTL and on the final netlist |
| throughput | 1 sample per cycle | 1.0 | 1.0 | bench workload |
| size | about 31,000 cells, at most 62,000 | 37,086 cells, six SRAMs | the same | size |
| DRC, LVS | clean, no waiver | clean | clean | drc, lvs |
| VSB timing lock | every channel carries 10.76 Msym/s VSB | missed: 2 of 6 channels of the `vsb` run meet the model test | missed: 0 of 6 | `test_vsb_timing_locks`, [runs/vsb-timing-attempts.rst](runs/vsb-timing-attempts.rst) |

Power by group and by unit at both grades, beside release 1.2's, is in
[runs/r27-release.rst](runs/r27-release.rst), the record of runs 27 to 33,
and in full in [runs/r28-power.rst](runs/r28-power.rst). The plan's section
Power gives the causes and fixes.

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
- release 1.3: power recovery by 17 clock gates, planned from the power
  breakdown of release 1.2 (`make power_breakdown`, runs/r23-power.rst) and
  met at both grades; the RTL proved equal to release 1.2's (run 31)
- the acquisition false lock of release 1.2, closed by programming: the
  QAM programming derived by `make sweep_rates` (rates over the carrier's
  position between steps, noise, lock times and allowances), the
  `acquisition` and `g160_acquisition` runs reprogrammed, model tests on
  seeds and carrier positions chosen after the programming was fixed, and
  `acquisition` back in the bench's list (`reset_traffic` and `restart`
  merged into `reset_restart` to keep twelve runs)
- the flow's timing correlated with sign-off's on two layouts (setup at the
  slow corner, hold at the fast corner in both modes), and the flow's
  extraction and ECO margin set from it
- a new mutant survivor of the clock-gated RTL (29, the lock detector's
  hysteresis) killed by STATUS reads in `qam256_offset`
- one review of release 1.3's power plan, RTL change, acquisition
  programming and correlation (cases R-1 to R-16 in the design review)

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
  2.5 kHz off but from no seed one step off (`make sweep_rates`); no run
  acquires 256-QAM by a sweep.
- QAM acquisition: P 4, D 64 seeds 1.32% of 64-QAM sweeps one step or more
  off at the worst carrier position (the stated bar is 2%; P 5 would give
  0.54%); the software restart rule has no model run of its own.
- The ECO stage's setup margin of 0.02 ns, derived on release 1.2's layout,
  is below the flow's greatest optimism on release 1.3's (0.035 ns, at
  endpoints with 0.130 ns or more at sign-off); the layout keeps +0.073 ns
  of setup slack at 6.25 ns at sign-off. The flow's fast corner is not
  scaled as sign-off's.
- The 160 MHz grade's crossings are bounded by 6.25 ns in its constraints;
  the sign-off command holds them to the locked 7.04 ns, since an included
  file cannot set that bar again.
- A moved write to a writable address completes with `apb_pslverr` = 0 and
  is lost; no status records it. Other APB3 breaches and reset cases that no
  bench run drives are listed in the design review (AR-4 to AR-10).
- Mutant survivors 4 and 23 (release 1.2's 4 and 25) change no output by
  reasoning, but the equivalence checker left both proofs undecided.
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
  script passes. About 70 minutes on 8 cores (`THREADS=8`; run 32).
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
