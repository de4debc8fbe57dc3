# Callirrhoe-CTR

Callirrhoe-CTR is the carrier and timing recovery front end of a six-channel
QAM/VSB cable demodulator. It takes one 12-bit complex sample per cycle from
the channelizer, in channel round robin, and gives each of the six equalizers
derotated T/2 interpolants with a symbol strobe. Each channel has a Farrow
resampler with a Gardner timing loop, a carrier NCO with derotator and
reduced-constellation or pilot phase detector, and a fourth-power frequency
sweep whose metrics live in the channel's own 256x32 SRAM (in the memory
derivative, one 256x64 SRAM for each pair of channels). The block is one
flat IHP SG13G2 macro, `ctr` (top module `ctr_top`), on `clk_dsp` at
142 MHz, or at 160 MHz in the 160 MHz speed grade, with an APB3 register
bank on `pclk`.

![Routed layout of the block ctr, release 1.8 (run 73, the layout of release part 76 byte for byte): three 256x32 SRAMs in the north row and three in the south row, flush with the east core edge, the logic band between them with the memory test's ports at the SRAM pins, data from west to east, TopMetal1 stripe pairs](runs/r73-routed.png)

The plan, which is the specification with its floorplan, clocking, speed
grade and both derivatives, is [doc/plan.rst](doc/plan.rst). The review
findings and their tests are in [doc/design_review.rst](doc/design_review.rst),
and the user documents are in [doc/](doc/index.rst).

## Release

This is release 1.8 of the block, at commit a8196af. It has three layouts
with the same function, bit for bit at the ports, and the same constraints,
speed grades, edges and pin order, each judged by the sign-off command at
both grades: `ctr` and `ctr_compact` SIGNOFF PASS, `ctr_pair` SIGNOFF OPEN
on its mutants check alone (Open, below):

- `ctr`, the block in the specification's outline, 1844.64 x 922.32 um
  (1,701,348 um2), six `RM_IHPSG13_1P_256x32_c2_bm_bist`: variant `ctr`
  (`flow/variants/ctr.tcl`), built in `build/ctr`, signed off by
  `signoff/ctr.toml` (142 MHz, the locked `signoff/ctr.limits.toml`) and
  `signoff/ctr_g160.toml` (160 MHz).
- `ctr_compact`, the derivative for a chip with less room, 1701.12 x
  850.50 um (1,446,802.6 um2), six 256x32: variant `compact`, built in
  `build/ctr_compact`, signed off by `signoff/ctr_compact.toml` and
  `signoff/ctr_compact_g160.toml`.
- `ctr_pair`, the memory derivative, 1679.04 x 839.16 um (1,408,983.2 um2),
  three `RM_IHPSG13_1P_256x64_c2_bm_bist`, each holding two channels' sweep
  metrics, one in each 32-bit half: variant `pair` on the file list
  `designs/ctr_pair.json`, built in `build/ctr_pair`, signed off by
  `signoff/ctr_pair.toml` and `signoff/ctr_pair_g160.toml`.

The derivatives' limits, `signoff/ctr_compact.limits.toml` and
`signoff/ctr_pair.limits.toml`, are generated from the locked limits by
`scripts/derived_limits.py` and differ from them in the outline goal alone
(`make limits_check`). The package `ctr_memory_pkg` selects the memory
organization by file list (`rtl/ctr_memory_six.sv` in `design.json`,
`rtl/ctr_memory_pair.sv` in `designs/ctr_pair.json`).

### Timing NCO range

The timing NCO takes every `TSTEP[c]` from 0x10000 to 0xFFFFF (interface
specification, Fields). `tacc` is held in 21 bits (U5.16) in the context
file, the stage-1 register `u_tnco.s1_tacc` and its sum, and `diff` in 22
signed bits, so `diff + W` never wraps (plan, Timing NCO and Context
register file). The bench part `timing_wide` (host `carrier_wrap`) sets
`TSTEP[c]` to 0xF8000, 0xFFFFF, 0xF4000, 0xF0000, 0xFC000 and 0x10000 on
constant inputs, and the model test `tests/model/test_timing_wide.py` holds
each channel's interpolant count and spacing to 65536 / `W`. A 20-bit
`tacc` fails both: the part with 6,035 errors, the test on channels 0, 1,
2 and 4 (runs/r72-timing-nco-range.rst). The bench part `mbist_bits` (host
`vsb`) makes every macro's first memory-test failure fall on bit 11 of a
word that the function wrote; it kills a mutant that the wider comparison
left alive. The three layouts were built again with the change (run 73)
and signed off at both grades (run 76). `make register_slack` reports the
slack into and out of `u_tnco.s1_tacc` on each release part's parasitics.

### Memory test

Release 1.7 adds a memory built-in self-test of every SRAM, run at the
`clk_dsp` rate through each macro's BIST port and controlled over APB
(plan, section Memory test; interface specification, section Memory test;
integration notes, section SRAM BIST). All macros are tested side by side
with March C- on a checkerboard and a solid background and a bit-mask pass
that offers every masked bit the opposite value: 28 operations a word,
7,168 in all, 7,179 `clk_dsp` cycles from the start (50.54 us at 142 MHz,
44.87 us at 160 MHz). The units are `ctr_mbist_seq` (the sequencer),
`ctr_mbist_port` (a register next to each macro, inside the SRAM wrappers
`ctr_sram` and `ctr_sram_pair`) and `ctr_mbist_check` (one a macro, on the
engine's capture registers), each on a clock gate that stops while no test
runs, every flip-flop on the scan chains. The block's ports, pins, modes,
constraints and locked limits are unchanged.

A chip's test controller writes 1 to `MBIST_CTRL.START` (0x300), which
starts a configuration transfer with the command `MEMTEST`; polls
`MBIST_STATUS` (0x304) until BUSY is 0 and DONE is 1; and reads FAIL, the
failing macros and each macro's `MBIST_RESULT[m]` (0x340 + 4m): the first
failing address, the lowest failing bit of that read and whether more bits
failed. During the test the channels keep tracking and every interpolant
leaves as usual; QAM channels that were acquiring wait in `START` and
acquire again after it, so no test pattern reaches a sweep metric. The
edge cases (a start during a test or a pending transfer, `rst_n`,
`test_mode` and `scan_en` during a test, scan) are specified in the plan
and the interface specification.

The plan's section was reviewed before its RTL (design review, cases MT-1
to MT-18, all fixed or stated as limits). The model gives the registers'
values and the cycle of each change; bench parts of three host runs check
them at the ports: `mbist` (host `tag_errors`; `mbist_pair` in
`ctr_pair`) with eight cases of starts, pending transfers, `test_mode`,
`rst_n` and a start at the end edge of a test; `mbist_traffic` (host
`qam_fast`) with a test in mid-traffic and the acquisition after it; and
`apb_moves` (host `qam256_offset`) with the three APB cases that release
1.6 left undriven (a read whose address moves, a moved `apb_pwdata`, a
write moved to `CTRL` while a transfer is pending). The twelve runs keep
their vectors and checks. Memory faults planted at one macro's pins (a
cell stuck at 0 and at 1, two aliased addresses, a coupling of two bits of
one word, a masked odd and a masked even bit written) each fail the
bench's good part and make their own part report the planted macro,
address and bit; a controller fault that skips a word fails the good
parts, and one that ignores a compare bit shows only with a faulty macro
(`tools/mem_fault_runs.sh`, runs 58; the sign-off's faults table of every
configuration). The pair and survivor proofs run on the new RTL with no
test running (`make pair_proof`, `make survivor_proof`).

Release 1.0 builds from 46ffa84, release 1.1 from 08e76ce, release 1.2 from
9b8d160, release 1.3 from b73b500, release 1.4 from f7c6ff0, release 1.5
from 2dadaf0, release 1.6 from 54d2605 and release 1.7 from 5c20d9a.
`flow/spare_eco.tcl`, the metal-only ECO procedures, is outside the build
and CI; release 1.1's ECO script ran on it at 08e76ce.

The release runs ([runs/r75-release.rst](runs/r75-release.rst)) are `make
signoff` in parts in a clean clone (`make limits_check`, then `make
signoff_layout SIGNOFF_RUN=NAME THREADS=8` for each variant) and `signoff
run signoff/ctr.toml --release`:

- Run 75, parts `ctr` and `compact` at e6db0fd: every check and script
  passed but the `record` check, on `excepted_endpoints` (17,034 against
  the recorded 17,020) and `ctr_compact`'s wire length (2.5% under the
  record). The rows of all six configurations in `runs/signoff.csv` were
  renewed by `signoff run --record` on the same layouts (2cc9e6b).
- Run 76, the three parts at the release commit a8196af, `ctr` and `pair`
  side by side (33 and 32 minutes), then `compact`. Each part rebuilt run
  73's layout byte for byte (final DEF). Part `ctr`: SIGNOFF PASS at both
  grades, 30 checks each, and every script passed. Part `pair`: SIGNOFF
  OPEN at both grades, 29 checks passed and the mutants check open (row
  `ctr_pair*:mutants:all`), and every script passed. Part `compact` (33
  minutes, beside runs 77 and 78): SIGNOFF PASS at both grades, 30 checks
  each, and every script passed.
- Run 77, `signoff run signoff/ctr.toml --release` from a checkout of
  a8196af on part `ctr`'s build: SIGNOFF PASS, 31 checks passed, the lock
  and record checks among them (14 minutes 55 seconds).
- Run 78, `.ci/run` on a clean clone with an empty HOME at a8196af:
  passed in 7 minutes 55 seconds.

Later commits change documents and records, and the text of the project's
own row `memtest_power_bound` in `signoff/pending`, which no check reads.

The block is not signed off as a whole. Misses of the project's own stand
in `signoff/pending` (Open, below). The sign-off command does not judge the
model tests, so its verdicts do not show them.

## Targets and results

Figures are from the release runs of release 1.8
(runs/r75-release.rst): sign-off runs 76 and 76g (layout `ctr`), 76c and
76cg (layout `ctr_compact`) and 76p and 76pg (layout `ctr_pair`), the
parts of `make signoff` in a clean clone at the release commit a8196af,
and from the project's scripts on those builds. Slow corner is
`slow_1p08V_125C` with maximum RC, fast corner `fast_1p32V_m40C` with
minimum RC, both with 5% OCV; power and IR drop at the typical corner
`typ_1p20V_25C`.

| target | limit | `ctr`, 142 MHz (run 76) | `ctr`, 160 MHz (run 76g) | `ctr_compact`, 142 MHz (run 76c) | `ctr_compact`, 160 MHz (run 76cg) | `ctr_pair`, 142 MHz (run 76p) | `ctr_pair`, 160 MHz (run 76pg) | source |
|---|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | OPEN: mutants | OPEN: mutants | the sign-off command |
| outline | 2:1; `ctr`: the specification's, fixed at RTL freeze; `ctr_compact`: at most 1,450,000 um2; `ctr_pair`: at most the compact die | 1844.64 x 922.32 um, 1,701,348 um2 | the same | 1701.12 x 850.50 um, 1,446,803 um2, aspect 2.0001 | the same | 1679.04 x 839.16 um, 1,408,983 um2, aspect 2.0009 | the same | goals; `make targets` |
| SRAMs | `ctr`, `ctr_compact`: one 256x32 a channel; `ctr_pair`: one 256x64 a channel pair | six 256x32 | the same | six 256x32 | the same | three 256x64 | the same | macros |
| timing NCO | every `TSTEP[c]` from 0x10000 to 0xFFFFF | one interpolant every `W` / 65536 samples | the same RTL | the same RTL | the same RTL | the same function | the same function | bench part `timing_wide`, `test_timing_wide` |
| `u_tnco.s1_tacc`, setup in, slow; hold in, fast | met | +1.049 ns; +0.365 ns | +0.259 ns; +0.365 ns | +0.896 ns; +0.385 ns | +0.106 ns; +0.385 ns | +1.008 ns; +0.309 ns | +0.218 ns; +0.309 ns | `make register_slack` in the release parts |
| memory test | every SRAM through its BIST port, over APB | 6 macros, 7,179 cycles | the same | 6 macros | the same | 3 macros | the same | bench parts `mbist`, `mbist_traffic`, `mbist_bits`; `tools/mem_fault_runs.sh` |
| power, sign-off workload, no test running | release 1.7: at most 2% above release 1.6's (37.98, 42.72; 37.62, 42.31; 36.93, 41.50 mW) | 39.37 mW | 44.28 mW | 38.37 mW | 43.16 mW | 38.23 mW | 42.98 mW | power; missed (`signoff/pending`) |
| power while the memory test runs, 142 MHz | reported | 43.88 mW, SRAMs 22.71 mW, drop 0.056% | not run at 160 MHz | 43.12 mW, SRAMs 22.71 mW, drop 0.121% | not run at 160 MHz | 42.47 mW, SRAMs 23.72 mW, drop 0.116% | not run at 160 MHz | `make memtest_power` in the release parts |
| `clk_dsp` setup, mode `func`, slow | 7.04 ns; 6.25 ns at 160 MHz; 0.2 ns uncertainty | +0.875 ns | +0.085 ns | +0.847 ns | +0.057 ns | +0.869 ns | +0.079 ns | slack |
| hold, modes `func` and `shift`, fast | 0.05 ns uncertainty | +0.115 ns | +0.115 ns | +0.124 ns | +0.124 ns | +0.127 ns | +0.127 ns | slack |
| setup, mode `shift` (both clocks 20 ns), slow | 20 ns | +2.124 ns | +1.334 ns | +2.536 ns | +1.746 ns | +2.652 ns | +1.862 ns | slack |
| `pclk` and crossings | 20 ns, asynchronous; crossings bounded by the `clk_dsp` period | met; bound 7.04 ns | met; bound 6.25 ns in the constraints | met; bound 7.04 ns | met; bound 6.25 ns in the constraints | met; bound 7.04 ns | met; bound 6.25 ns in the constraints | slack, constrained, crossings |
| port budgets | in 2.8 ns, out 3.2 ns, APB 9 ns | met | met | met | met | met | met | sdc, slack |
| utilization after routing |  | 64.49% | the same | 75.79% | the same | 74.59% | the same | placement, `make measure` |
| spare cells | about 1.5% of the logic's cell area, off scan, kept | 874 cells, 46 groups | the same | 874 cells, 46 groups | the same | 855 cells, 45 groups | the same | `reports/spares.rpt` |
| equivalence | every register proved | 5,435 of 5,435 | 5,435 of 5,435 | 5,435 of 5,435 | 5,435 of 5,435 | 5,144 of 5,144 | 5,144 of 5,144 | equiv |
| routing layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | met | met | met | met | met | met | routing, grid |
| static IR drop | 3% per rail | 0.086% (1.03 mV) | 0.097% (1.16 mV) | 0.239% (2.87 mV) | 0.268% (3.21 mV) | 0.163% (1.96 mV) | 0.184% (2.20 mV) | ir and power |
| hold buffers | under 8% of cell area | 2.20% | the same | 2.24% | the same | 2.00% | the same | `make measure` |
| clock tree, slow |  | `clk_dsp` mean arrival 1.397 ns, skew 0.143 ns | the same | `clk_dsp` mean arrival 1.597 ns, skew 0.132 ns | the same | `clk_dsp` mean arrival 1.301 ns, skew 0.170 ns | the same | clocks (report.json) |
| output latency | 10 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | bench workload, RTL and final netlist |
| loop latency | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | bench workload, RTL and final netlist |
| throughput | 1 sample per cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | bench workload |
| size | about 31,000 cells, at most 62,000 | 39,561 cells | 39,561 cells | 39,561 cells | 39,561 cells | 39,160 cells | 39,160 cells | size |
| mutants | 26 of 30 and 14 of 20 caught | 86.7% and 100% | 86.7% and 100% | 86.7% and 100% | 86.7% and 100% | 83.3% (open, `tool:` row) and 100% | 83.3% (open) and 100% | mutants |
| DRC, LVS | clean, no waiver | clean | clean | clean | clean | clean | clean | drc, lvs |
| scan | nine chains, full scan | flush passes | the same | flush passes | the same | flush passes | the same | `make scan_flush` |
| VSB timing lock | every channel carries 10.76 Msym/s VSB | missed: 2 of 6 channels meet the model test (1 and 3, held by `test_vsb_timing_locks_on_channels_1_and_3`) | missed: 0 of 6 | the same RTL: missed | missed | the same function: missed | missed | `test_vsb_timing_locks`, `test_vsb_timing_locks_on_channels_1_and_3`, [runs/vsb-timing-attempts.rst](runs/vsb-timing-attempts.rst), [runs/vsb-lock-split.rst](runs/vsb-lock-split.rst) |

Release 1.8's change, layouts and mutants are recorded in
[runs/r72-timing-nco-range.rst](runs/r72-timing-nco-range.rst) and its
release runs in [runs/r75-release.rst](runs/r75-release.rst). The layouts'
record for release 1.7 is
[runs/r59-memory-test-layouts.rst](runs/r59-memory-test-layouts.rst), its
bench and faults [runs/r58-memory-test-bench.rst](runs/r58-memory-test-bench.rst),
and its release runs [runs/r66-release.rst](runs/r66-release.rst). Earlier
releases' records follow.

The memory derivative's record beside `ctr_compact`'s is
[runs/r48-release.rst](runs/r48-release.rst); its power by group and unit
is in [runs/r49-power.rst](runs/r49-power.rst), its IR drop in
[runs/r49-ir.rst](runs/r49-ir.rst), its flow timing against sign-off in
[runs/r48-correlation.rst](runs/r48-correlation.rst) and
[runs/r48-correlation-hold.rst](runs/r48-correlation-hold.rst), its function
by sign-off and planted faults in
[runs/r47-pair-function.rst](runs/r47-pair-function.rst) and the proof of
its slot schedule in [runs/pair-proof.rst](runs/pair-proof.rst).
`ctr_compact` is recorded in [runs/r37-release.rst](runs/r37-release.rst)
and release 1.3's layout in [runs/r27-release.rst](runs/r27-release.rst).
The sign-off's clock skew of `ctr` and `ctr_compact` is traced in
[runs/clock-skew.rst](runs/clock-skew.rst), and that of `ctr_pair` in its
record.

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
- release 1.4 (f7c6ff0): the derivative `ctr_compact` in a 2:1 outline 15.0% smaller,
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
- release 1.5 (2dadaf0): the memory derivative `ctr_pair` on three 256x64
  SRAMs shared by channel pairs, bit-exact at the ports on the locked bench
  list (run 47), signed off at both grades in the target outline with
  power below `ctr_compact`'s (runs 48 to 50); its slot schedule proved
  for `NUM_CH` 4, 5 and 6 and asserted in the bench, with six planted
  faults of the SRAM merge caught; its plan section written and reviewed
  before the RTL (cases M-1 to M-11, all fixed or measured); the sign-off's
  clock skew traced to its register pair and clock paths on all three
  layouts (run 46 and the derivative's record); hand-off views, register
  file reports and integration notes of the derivative; layouts `ctr` and
  `ctr_compact` rebuilt byte for byte and signed off again
- release 1.6 (54d2605): every reset case and APB corner case of the
  interface specification driven by a bench part (`apb_reset`,
  `dsp_late`) and checked at every `pclk` edge, with five planted faults
  that only the new parts catch (runs 52 and 53); mutant survivor 13 of
  `ctr_pair` killed by the part `sweep_wide`; survivors 4 and 23 proved
  (`make survivor_proof`, survivor 23 in mode func); `make test` in four
  groups side by side, 13 minutes 24 seconds in CI (run 57); the three
  layouts rebuilt and signed off again at both grades (runs 55 and 56)
- release 1.7 (5c20d9a): a memory built-in self-test of every SRAM through
  the macros' BIST port, controlled over APB, in all three layouts; its plan
  section reviewed before the RTL (cases MT-1 to MT-18); its model, bench
  parts and planted memory and controller faults (runs 58); the three APB
  cases that release 1.6 left undriven driven by part `apb_moves`; mutant
  survivor 23 of the new draw killed by case t8; the three layouts rebuilt
  in their outlines with the test, judged at placement (runs 59 to 63) and
  signed off at both grades (runs 66, 69 and 70); the test's power and drop on a
  bench run that drives it (run 65)
- release 1.8 (a8196af): the timing NCO over the whole `TSTEP` range
  (`tacc` in 21 bits), with bench part `timing_wide` and model test
  `test_timing_wide`, both failing on the 20-bit NCO (run 72); the three
  layouts rebuilt (run 73) and signed off at both grades, `ctr_pair` open
  on its mutants check alone (runs 75 to 77); bench part `mbist_bits` for
  a first memory-test failure on bit 11, which kills the mutant that the
  change left alive in `ctr`'s draw (run 74); the slack of
  `u_tnco.s1_tacc` in every release part (`make register_slack`); the
  `vsb` run's timing lock test split so that channels 1 and 3 are held

Open:
- VSB timing lock (review findings LR-2 and SR-1; `signoff/pending`, rows
  `vsb_timing_lock` and `vsb_timing_lock_g160`): the `vsb` run passes
  bit-exact, but the model test `test_vsb_timing_locks` fails on channels
  0, 2, 4 and 5 at 142 MHz (worst: channel 2, tail mean +0.058 symbol
  periods against 0.02) and on all six at 160 MHz (worst +0.098). Five
  model attempts missed (runs/vsb-timing-attempts.rst). Channels 1 and 3
  pass at 142 MHz and are held by the model test
  `test_vsb_timing_locks_on_channels_1_and_3` (runs/vsb-lock-split.rst).
  The expected failure over channels 0, 2, 4 and 5 turns into an
  unexpected success only when all four pass, so one of them coming to
  pass is not shown. Channel 3's tail mean lies 0.004 symbol periods
  inside the bar, and on the second VSB stimulus of the attempts it misses
  (+0.021). All three layouts carry the same RTL.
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
- `ctr_pair`'s mutants check (row `ctr_pair*:mutants:all`, a `tool:`
  row): 25 of 30 caught against the bar of 26 at both grades (runs 76p and
  76pg). The five survivors change no output of the block: the strobe
  comparison with bit 5 of `diff` inverted (proved equivalent by
  `tools/mutant_proof.sh`), `u_farrow.s1_a1_q` never reset,
  `u_mbist.active` stuck at 0 in the logic of `u_mbist.tail`, the test pin
  of `g_mbist[0]`'s check clock gate stuck at 1 (the last two INCONCLUSIVE
  in the reset proof at 900 s) and bit 27 of the constant in `u_acq.word`;
  the sign-off command's own proof leaves each undecided. No test can
  catch them, so `ctr_pair` is not signed off in this release
  ([runs/r72-timing-nco-range.rst](runs/r72-timing-nco-range.rst)).
- The workload's power with no test running stays over release 1.6's by
  more than the 2% bound of release 1.7: `ctr` +3.6% and +3.7% (39.37 and 44.28 mW at
  142 and 160 MHz), `ctr_pair` +3.5% and +3.6% (38.23, 42.98 mW);
  `ctr_compact` lies on the bound, +1.996% and +2.004% (38.37, 43.16 mW).
  In release 1.7's `ctr` the `clk_dsp` tree took 0.89 mW more (larger
  buffers, one level deeper), repair cells 0.65 mW and the status crossing
  0.14 mW more; the test's own gated registers take 0.04 mW
  ([runs/r59-memory-test-layouts.rst](runs/r59-memory-test-layouts.rst);
  `signoff/pending`, row `memtest_power_bound`). Release 1.8's layouts
  were not broken down again.
- The memory test covers the arrays and the BIST port, not the function's
  own macro inputs (`A_BM`, `A_ADDR`, `A_DIN`, the enables, the
  derivative's merge gates), nor coupling between two bits of one word with
  indices of equal parity; the datasheet's bit map is not used. The test's
  power at 160 MHz was not run. `ctr_pair` at `NUM_CH` 4 and 5 is tested by
  the model alone. Mutant survivors 5, 6, 10 and 27 of `ctr`'s draw change
  no output (5 proved by `tools/mutant_proof.sh`, the others by reasoning;
  the bar, 26 of 30, is met). The pair and survivor proofs hold with no
  test running.
- The timing NCO's range is shown at one set of words (`timing_wide`) with
  `tctl` held at 0; no run drives a word above 0xF0000 with a moving
  control word, which the model test covers for the NCO alone.
- `make signoff` ran as its three parts at the release commit, two side by
  side, not as one call; the `record` rows were renewed between run 75 and
  run 76.
- The spare cells follow their script's share of 1.5% of the logic: 874
  cells in `ctr` and `ctr_compact` and 855 in `ctr_pair`, not the 798 of
  release 1.6.
- The derivative's worst IR drop lies at rail ends fed from one side, by the
  north SRAM row's keep-out and at the east core edge (runs/r38-ir.rst);
  its grid keeps them at 0.227%, against 3%.
- The 160 MHz grade's crossings are bounded by 6.25 ns in its constraints;
  the sign-off command holds them to the locked 7.04 ns, since an included
  file cannot set that bar again.
- A moved write to a writable address completes with `apb_pslverr` = 0 and
  is lost; no status records it.
- Mutant survivor 23 is proved in mode func only. With `scan_en` 1 and
  `test_mode` 0, which no mode of the interface specification allows, it
  changes `PEAK[4]` and channel 4's interpolants
  ([runs/survivor-proof.rst](runs/survivor-proof.rst)). Both survivor
  proofs rest on a composition argument over `ctr_top` that is not a run,
  and cover the block `ctr` only; `ctr_pair`'s draw, whose survivors 4
  and 23 are the same mutants, was not run through them.
- Not judged by the sign-off command: metal density, the inside of the
  SRAMs, glitch power. The static IR drop assumes three chip TopMetal2
  straps across the block's TopMetal1 pins; the chip's grid adds its own
  drop.
- About half of the derivative's worst static drop lies at joints through
  cells' pin shapes, whose resistance the sign-off's current files do not
  give, so its split by supply path is incomplete (design review D-2).
- Candidate B (1663.20 x 831.60 um, 1,383,117 um2) was not signed off; its
  ECO stage ended at +0.002 ns at 6.25 ns, under the 0.04 ns margin.
- `ctr_pair`: the ECO stage ended at +0.037 ns on the flow's extraction,
  0.003 ns under its variant's margin of 0.04 ns and above the flow's
  greatest measured optimism of 0.035 ns (sign-off +0.079 ns at 6.25 ns).
  The sign-off's clock skew (0.170 ns) lies above the plan's expected 0.10
  to 0.16 ns; the cause traced for release 1.5's 0.161 ns (the west branch
  of the tree sped up by routing, as in `ctr_compact`) was not traced
  again on this layout.
- `ctr_pair`: `NUM_CH` 4 and 5 of the derivative are proved for the slot
  schedule but not simulated.
- The macros' own read and write power in the workload (sign-off:
  0.004 mW) is estimated from the datasheets only.

## Test command

    make test

It checks that each derivative's limits differ from the locked limits in
the outline goal alone, runs the model's unit tests, regenerates the bench
vectors and compares them with `tests/cases`, runs the bench (twelve
runs, eight with a part), coverage and mutants through the sign-off
command (`--only lock,design,bench,coverage,mutants`), builds layout `ctr`
through placement
and checks its constraints at both grades, its floorplan and scan targets,
runs the early sign-off of both grades, proves the placed netlist equal to
the RTL, flushes the scan chains and checks for unknown outputs after reset
on that netlist, and builds layout `ctr_compact` through placement with its
constraint checks, floorplan targets and early sign-off at both grades
(`make compact_check`). It runs the bench on the RTL of `ctr_pair`
through the sign-off command (`--only design,bench`), builds `ctr_pair`
through placement with the same checks and proves its placed netlist equal
to its RTL (`make pair_check`). It proves the derivative's slot schedule at
`NUM_CH` 4, 5 and 6 and sees the proof fail on a colliding channel map
(`make pair_proof`, about 20 seconds). It proves mutant survivors 4 and 23
and sees each proof fail on a mutant that changes an output (`make
survivor_proof`, about 4 minutes on 4 cores). CI runs it through
`.ci/run`. The model tests that are listed misses run as expected
failures.

The checks run in four groups side by side on 14 threads: `ctr`,
`derivatives`, `model` and `proofs`. The Makefile's comment at target
`test` lists each group's targets and threads. The layouts keep
`THREADS=4`. Each group writes `build/test_logs/GROUP.log`; `make test`
prints the four logs when all groups have ended and fails when any group
fails. Run 78, `.ci/run` on a clean clone with an empty HOME at a8196af,
passed in 7 minutes 55 seconds on the machine's 15 cores beside the
release part `compact` and run 77: group `ctr` 417 s, `derivatives` 330 s,
`model` 473 s, `proofs` 204 s (release 1.7, run 71: 14 minutes 32
seconds).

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
  for `ctr` and 52 for `compact`, one after the other. Run 50 ran the
  parts `ctr` and `compact` side by side (79 and 74 minutes, 15 cores and
  a CI run shared), then `pair` (60 minutes); run 55 the same on 15 cores
  (82 and 83 minutes, then 68 minutes for `pair`). From release 1.7 each
  part also runs `make memtest_power`, from release 1.8 `make
  register_slack`. Run 76 ran the parts `ctr` and `pair` side by side on
  15 cores (33 and 32 minutes), then `compact`.
- `make finish` (layout `ctr`, in `build/ctr`), `make finish
  VARIANT=compact` (layout `ctr_compact`, in `build/ctr_compact`) and
  `make finish VARIANT=pair` (layout `ctr_pair`, in `build/ctr_pair`):
  synthesis, floorplan, power grid, placement with scan, clock trees,
  routing, ECO, fill and GDS, about three minutes with `THREADS=8` (run 73). A stage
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
- `make register_slack BUILD=FOLDER SIGNOFF_OUT=FOLDER` (with `VARIANT`):
  the worst setup and hold slack into and out of `u_tnco.s1_tacc` (or
  `REGISTERS`) at both grades and corners, on the final netlist with the
  parasitics of a sign-off run (`scripts/register_slack.tcl`).
- `make skew_trace BUILD=FOLDER SIGNOFF_OUT=FOLDER`: the pair of registers
  behind a sign-off run's clock skew figure and the clock path of each,
  stage by stage (`scripts/skew_trace.tcl`, run 46 in
  [runs/clock-skew.rst](runs/clock-skew.rst)).
- `make pair_proof`: the memory derivative's slot-schedule proof
  (`tools/pair_proof.sh`, [runs/pair-proof.rst](runs/pair-proof.rst)).
- `make survivor_proof`: the proofs of mutant survivors 4 and 23 with
  their must-fail runs and the scan probe of survivor 23
  (`tools/survivor_proof.sh`, on at most 4 cores or
  `SURVIVOR_PROOF_CORES`; [runs/survivor-proof.rst](runs/survivor-proof.rst)).
- `make memtest_power SIGNOFF_RUN=NAME` (with `VARIANT`): the sign-off's
  power and static drop checks alone on the activity of a whole memory
  test (bench part `mbist`, `signoff/NAME_memtest.toml`), 142 MHz.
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
| `tests/` | model tests, limits test, generated vectors with the bench parts (`tests/cases`), scan, reset and netlist tests, the slot-schedule proof of the memory derivative and the survivor proofs (`tests/formal`), mutant, fault and proof patches |
| `constraints/` | SDC by clock and interface, with the mode files of both grades |
| `flow/` | layout scripts by stage, the layout variants (`flow/variants`), spare cells, the metal-only ECO procedures |
| `scripts/` | the project's measurements of the layout, drop and power analysis, the derivatives' limits, run comparison |
| `tools/` | tool settings, synthesis script, equivalence, RTL release proof, mutant and survivor proofs, fault runs and test commands |
| `signoff/` | sign-off configurations of the three layouts at both grades, the grade's and the derivatives' limits, feed points, the pending list |
| `doc/` | plan (specification, floorplan, clocking, speed grade, power, compact and memory derivatives), review table, interface and integration notes |
| `runs/` | table and records of the layout and sign-off runs |
