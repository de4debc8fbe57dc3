# build of block ctr: make synth, floorplan, grid, place, clock, global_route, route, eco, finish (GDS), early, picture;
# make signoff judges a clean copy of HEAD and runs the project's own checks and reports on it

# the layout's variant (flow/variants): ctr, release 1.3's layout in the specification's outline, in build/ctr; compact,
# the derivative ctr_compact in its smaller outline, in build/ctr_compact; pair, the memory derivative ctr_pair on
# three 256x64 SRAMs, in build/ctr_pair
VARIANT ?= ctr
VARIANTS := $(basename $(notdir $(wildcard flow/variants/*.tcl)))
$(if $(filter $(VARIANT),$(VARIANTS)),,$(error VARIANT=$(VARIANT) is none of $(VARIANTS)))
LAYOUT_NAME := $(if $(filter ctr,$(VARIANT)),ctr,ctr_$(VARIANT))
BUILD ?= build/$(LAYOUT_NAME)

# the design file: the memory derivative has its own file list and SRAM, every other variant builds design.json
DESIGN_pair := designs/ctr_pair.json
DESIGN ?= $(or $(DESIGN_$(VARIANT)),design.json)
$(if $(wildcard $(DESIGN)),,$(error DESIGN=$(DESIGN) of variant $(VARIANT) does not exist))
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

include tools/tools.mk

# the design's SRAM (SRAM_CELL, tools/tools.mk) and the number of its instances, for the flow's and checks' scripts
SRAM_COUNT := $(shell python3 scripts/sram_count.py $(DESIGN) $(SRAM_DIR)/lef/$(SRAM_CELL).lef)
$(if $(SRAM_COUNT),,$(error no SRAM count for $(DESIGN)))
export SRAM_CELL
export SRAM_COUNT

FLOW_SDC := constraints/ctr_flow.sdc
STREAM ?= $(or $(PYTHON_EXE),python3)
SDC := $(wildcard constraints/*.sdc)
SETUP := flow/setup.tcl flow/variants/$(VARIANT).tcl flow/report.tcl flow/port_buffers.tcl tools/tools.mk

export BUILD_DIR := $(BUILD)
export VARIANT
export FLOW_SDC
export NETLIST := $(BUILD)/synth.v

.PHONY: all fresh signoff synth floorplan grid place clock global_route route eco finish early place_check targets measure measure_g160 regfile regfile_g160 power_breakdown picture clean FORCE
all: finish
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
grid: $(BUILD)/grid.odb
place: $(BUILD)/place.odb
clock: $(BUILD)/clock.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds

include tools/tests.mk

# A stage runs again only when the content of its inputs or its command changes: each stamp holds their hashes
# and is rewritten only when these differ, so make's dates follow content.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(DESIGN) FORCE
	$(call stamp,$(SYNTH) top=$(TOP))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH) top=$(TOP) files="$(RTL)" sdc=$(FLOW_SDC) stages=$(BUILD)/synth_stages netlist=$@ > $(BUILD)/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^area|worst slack' $(BUILD)/synth.log

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@cat $(BUILD)/reports/floorplan_outline.rpt

$(BUILD)/grid.stamp: $(BUILD)/floorplan.odb flow/grid.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/grid.odb: $(BUILD)/grid.stamp
	$(LAYOUT) flow/grid.tcl > $(BUILD)/grid.log 2>&1 || { tail -20 $(BUILD)/grid.log; exit 1; }

$(BUILD)/place.stamp: $(BUILD)/grid.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/reports/place_summary.rpt

$(BUILD)/clock.stamp: $(BUILD)/place.odb flow/clock.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/clock.odb: $(BUILD)/clock.stamp
	$(LAYOUT) flow/clock.tcl > $(BUILD)/clock.log 2>&1 || { tail -20 $(BUILD)/clock.log; exit 1; }
	@cat $(BUILD)/reports/clock_summary.rpt

$(BUILD)/global_route.stamp: $(BUILD)/clock.odb flow/global_route.tcl flow/port_diodes.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	$(LAYOUT) flow/global_route.tcl > $(BUILD)/global_route.log 2>&1 || { tail -20 $(BUILD)/global_route.log; exit 1; }
	@tail -3 $(BUILD)/reports/global_route_summary.rpt

$(BUILD)/route.stamp: $(BUILD)/global_route.odb flow/route.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@tail -3 $(BUILD)/reports/route_summary.rpt

$(BUILD)/eco.stamp: $(BUILD)/route.odb flow/eco.tcl flow/extraction.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	@tail -3 $(BUILD)/reports/eco_summary.rpt

$(BUILD)/final.stamp: $(BUILD)/eco.odb flow/finish.tcl flow/extraction.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(LAYOUT) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; }
	@tail -3 $(BUILD)/reports/final_summary.rpt

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(STREAM) flow/gds.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@cat $(BUILD)/gds.log

# everything up to GDS from the committed files alone: a copy of HEAD built in $(BUILD)/fresh
fresh:
	rm -rf $(BUILD)/fresh && mkdir -p $(BUILD)/fresh/source
	git archive HEAD | tar -x -C $(BUILD)/fresh/source
	$(MAKE) -C $(BUILD)/fresh/source BUILD=$(abspath $(BUILD))/fresh finish

# a sign-off run of the layout in $(BUILD), by name or folder: its parasitics time the register-file report and are
# the hand-off SPEF; the sign-off's corner of each role names its file in parasitics/. A variant's runs carry its
# suffix (release, release_compact), and its configurations are signoff/NAME.toml and signoff/NAME_g160.toml.
SIGNOFF_RUN ?= release
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_RUN)$(patsubst ctr%,%,$(LAYOUT_NAME))
SIGNOFF_CONFIG := signoff/$(LAYOUT_NAME).toml
SIGNOFF_G160_CONFIG := signoff/$(LAYOUT_NAME)_g160.toml
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
SIGNOFF_CORNER_typ := typ_1p20V_25C

# sign-off of a copy of HEAD at both speed grades, one layout after the other: make signoff_layout for variant ctr
# (release 1.3's layout), for variant compact (the derivative ctr_compact), then for variant pair (the memory
# derivative ctr_pair). Each part may be run alone, as make signoff_layout VARIANT=NAME, on the same commit.
signoff:
	$(if $(filter command line,$(origin BUILD) $(origin SIGNOFF_OUT) $(origin SIGNOFF_BUILD)),\
		$(error make signoff builds three layouts: name its runs by SIGNOFF_RUN, or run make signoff_layout alone))
	$(MAKE) limits_check
	$(MAKE) signoff_layout VARIANT=ctr
	$(MAKE) signoff_layout VARIANT=compact
	$(MAKE) signoff_layout VARIANT=pair

# one layout: built to GDS in $(SIGNOFF_BUILD) and judged there by the sign-off command at 142 MHz
# ($(SIGNOFF_CONFIG) into $(SIGNOFF_OUT)) and at 160 MHz ($(SIGNOFF_G160_CONFIG) into $(SIGNOFF_OUT)_g160), the two
# runs side by side with half the threads each and each log beside its folder, then the project's own checks and
# reports on the build, its final netlist and the 142 MHz run's parasitics, and the measurements at 160 MHz. The
# scripts run whatever the verdicts, so that a failed run still leaves every report; the target fails at the end
# on any failing script and unless both verdicts are SIGNOFF PASS. Without --record the check 'record' compares each
# run's figures with the committed runs/signoff.csv (rows of each configuration's name); --record would rewrite the
# copy's files and leave that check not applicable.
SIGNOFF_BUILD ?= $(BUILD)/signoff-build
SIGNOFF_LOG = $(abspath $(SIGNOFF_OUT)).log
SIGNOFF_G160_OUT = $(abspath $(SIGNOFF_OUT))_g160
SIGNOFF_SCRIPTS := scan_flush xcheck targets measure measure_g160 regfile regfile_g160 register_slack netlist_latency handoff \
	memtest_power
SIGNOFF_MAKE = $(MAKE) -C $(SIGNOFF_BUILD)/source VARIANT=$(VARIANT) BUILD=$(abspath $(SIGNOFF_BUILD)) \
	SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) TEST_BUILD=$(abspath $(SIGNOFF_BUILD))/tests TEST_STAGE=final
SIGNOFF_RUN_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_FAILED = $(abspath $(SIGNOFF_BUILD))/scripts.failed
.PHONY: signoff_layout
signoff_layout:
	rm -rf $(SIGNOFF_BUILD) && mkdir -p $(SIGNOFF_BUILD)/source $(dir $(SIGNOFF_LOG))
	git archive -o $(SIGNOFF_BUILD)/source.tar HEAD && tar -x -f $(SIGNOFF_BUILD)/source.tar -C $(SIGNOFF_BUILD)/source
	$(SIGNOFF_MAKE) finish
	-cd $(SIGNOFF_BUILD)/source && { \
		$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS) -D build=$(abspath $(SIGNOFF_BUILD)) \
			--out $(abspath $(SIGNOFF_OUT)) > $(SIGNOFF_LOG) 2>&1 & \
		$(SIGNOFF) run $(SIGNOFF_G160_CONFIG) -j $(SIGNOFF_RUN_THREADS) -D build=$(abspath $(SIGNOFF_BUILD)) \
			--out $(SIGNOFF_G160_OUT) > $(SIGNOFF_G160_OUT).log 2>&1 & \
		wait; }
	$(SIGNOFF_MAKE) -k $(SIGNOFF_SCRIPTS) || echo "a script failed" >> $(SIGNOFF_FAILED)
	@grep '^SIGNOFF [A-Z]* ' $(SIGNOFF_LOG) | tail -n 1 | grep '^SIGNOFF PASS ' || { tail -40 $(SIGNOFF_LOG); exit 1; }
	@grep '^SIGNOFF [A-Z]* ' $(SIGNOFF_G160_OUT).log | tail -n 1 | grep '^SIGNOFF PASS ' || { tail -40 $(SIGNOFF_G160_OUT).log; exit 1; }
	@if [ -s $(SIGNOFF_FAILED) ]; then cat $(SIGNOFF_FAILED); exit 1; fi

# the memory test's power and static drop on the layout in $(BUILD) at 142 MHz: sign-off's power and ir checks alone, on
# the activity of the bench run that drives a whole test (signoff/NAME_memtest.toml), into $(SIGNOFF_OUT)_memtest
MEMTEST_OUT = $(abspath $(SIGNOFF_OUT))_memtest
.PHONY: memtest_power
memtest_power: $(BUILD)/final.gds
	@mkdir -p $(dir $(MEMTEST_OUT))
	$(SIGNOFF) run signoff/$(LAYOUT_NAME)_memtest.toml --only power,ir -j $(THREADS) -D build=$(abspath $(BUILD)) \
		--out $(MEMTEST_OUT) > $(MEMTEST_OUT).log 2>&1 || { tail -20 $(MEMTEST_OUT).log; exit 1; }
	@grep -E '^(PASS|FAIL)  |^figures' $(MEMTEST_OUT).log

# CI: the placed block under each sign-off mode's constraints at both grades; fails on an unconstrained endpoint, a name that
# matches nothing, an illegal memory or an unconnected supply
place_check: $(BUILD)/place.odb
	@for sdc in constraints/ctr_func.sdc constraints/ctr_shift.sdc constraints/ctr_func_g160.sdc constraints/ctr_shift_g160.sdc; do \
		CHECK_SDC=$$sdc $(LAYOUT) flow/check_place.tcl > $(BUILD)/place_check.log 2>&1 \
			|| { grep '^check_place' $(BUILD)/place_check.log; exit 1; }; \
		grep '^check_place' $(BUILD)/place_check.log; \
	done

# CI: floorplan and scan targets of the floorplan and the placed block
targets: $(BUILD)/floorplan.odb $(BUILD)/place.odb
	DATABASE=$(BUILD)/floorplan.odb STAGE=floorplan REPORT=$(BUILD)/reports/targets_floorplan.rpt \
		$(LAYOUT) scripts/floorplan_targets.tcl > $(BUILD)/targets.log 2>&1 || { cat $(BUILD)/reports/targets_floorplan.rpt; exit 1; }
	DATABASE=$(BUILD)/place.odb STAGE=place REPORT=$(BUILD)/reports/targets_place.rpt \
		$(LAYOUT) scripts/floorplan_targets.tcl > $(BUILD)/targets.log 2>&1 || { cat $(BUILD)/reports/targets_place.rpt; exit 1; }
	@cat $(BUILD)/reports/targets_floorplan.rpt $(BUILD)/reports/targets_place.rpt

# the project's own measurements of the final layout, on the flow's extraction and the func constraints
MEASURE = DATABASE=$(BUILD)/final.odb SDC=constraints/ctr_func.sdc SPEF=$(BUILD)/final.spef
measure: $(BUILD)/final.odb
	DATABASE=$(BUILD)/floorplan.odb REPORT=$(BUILD)/reports/utilization_floorplan.rpt $(LAYOUT) scripts/utilization.tcl > $(BUILD)/measure.log 2>&1
	DATABASE=$(BUILD)/final.odb REPORT=$(BUILD)/reports/utilization_final.rpt $(LAYOUT) scripts/utilization.tcl >> $(BUILD)/measure.log 2>&1
	DATABASE=$(BUILD)/final.odb REPORT=$(BUILD)/reports/hold_buffers.rpt $(LAYOUT) scripts/hold_buffers.tcl >> $(BUILD)/measure.log 2>&1
	for corner in slow fast; do \
		$(MEASURE) CORNER=$$corner REPORT=$(BUILD)/reports/clock_skew_$$corner.rpt $(LAYOUT) scripts/clock_skew.tcl >> $(BUILD)/measure.log 2>&1 || exit 1; \
	done
	$(MEASURE) CORNER=slow REPORT=$(BUILD)/reports/stage_slack_slow.rpt $(LAYOUT) scripts/stage_slack.tcl >> $(BUILD)/measure.log 2>&1
	@cd $(BUILD)/reports && cat utilization_floorplan.rpt utilization_final.rpt hold_buffers.rpt clock_skew_slow.rpt clock_skew_fast.rpt stage_slack_slow.rpt

# the same measurements at 160 MHz: insertion delay, skew and stage slack under the grade's func constraints;
# utilization, hold buffers and spares are the layout's and stand for both grades
MEASURE_G160 = DATABASE=$(BUILD)/final.odb SDC=constraints/ctr_func_g160.sdc SPEF=$(BUILD)/final.spef
measure_g160: $(BUILD)/final.odb
	for corner in slow fast; do \
		$(MEASURE_G160) CORNER=$$corner REPORT=$(BUILD)/reports/clock_skew_$${corner}_g160.rpt $(LAYOUT) scripts/clock_skew.tcl \
			> $(BUILD)/measure_g160_$$corner.log 2>&1 || exit 1; \
	done
	$(MEASURE_G160) CORNER=slow REPORT=$(BUILD)/reports/stage_slack_slow_g160.rpt $(LAYOUT) scripts/stage_slack.tcl \
		> $(BUILD)/measure_g160.log 2>&1
	@cd $(BUILD)/reports && cat clock_skew_slow_g160.rpt clock_skew_fast_g160.rpt stage_slack_slow_g160.rpt

# register-file report of u_ctx at the slow and fast corners: the final netlist under the func constraints, timed
# with that run's parasitics in a session set up as the sign-off's, beside the sign-off's figures for the block
regfile: $(BUILD)/final.odb scripts/regfile_report.tcl $(SDC)
	@mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
		NETLIST=$(BUILD)/final.v SDC=constraints/ctr_func.sdc SIGNOFF_OUT=$(SIGNOFF_OUT) CORNER=$$corner \
			REPORT=$(BUILD)/reports/regfile_$$corner.rpt $(SIGNOFF_TIMER) scripts/regfile_report.tcl \
			> $(BUILD)/regfile_$$corner.log 2>&1 || { tail -20 $(BUILD)/regfile_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/reports/regfile_slow.rpt $(BUILD)/reports/regfile_fast.rpt

# the same report at 160 MHz: the grade's func constraints, beside the figures of the grade's sign-off run, whose
# parasitics are those of the 142 MHz run of the same layout
regfile_g160: $(BUILD)/final.odb scripts/regfile_report.tcl $(SDC)
	@mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
		NETLIST=$(BUILD)/final.v SDC=constraints/ctr_func_g160.sdc SIGNOFF_OUT=$(SIGNOFF_G160_OUT) CORNER=$$corner \
			REPORT=$(BUILD)/reports/regfile_$${corner}_g160.rpt $(SIGNOFF_TIMER) scripts/regfile_report.tcl \
			> $(BUILD)/regfile_$${corner}_g160.log 2>&1 || { tail -20 $(BUILD)/regfile_$${corner}_g160.log; exit 1; }; \
	done
	@cat $(BUILD)/reports/regfile_slow_g160.rpt $(BUILD)/reports/regfile_fast_g160.rpt

# worst setup and hold slack into and out of the timing NCO's stage-1 registers (REGISTERS, u_tnco.s1_tacc*) at both
# grades and corners: the final netlist timed with the parasitics of the sign-off runs in $(SIGNOFF_OUT) and
# $(SIGNOFF_OUT)_g160, nothing rebuilt: make register_slack BUILD=FOLDER SIGNOFF_OUT=FOLDER
.PHONY: register_slack
REGISTERS ?= u_tnco.s1_tacc*
register_slack:
	@mkdir -p $(BUILD)/reports
	for run in func:$(SIGNOFF_OUT) func_g160:$(SIGNOFF_G160_OUT); do \
		for corner in slow fast; do \
			NETLIST=$(BUILD)/final.v SDC=constraints/ctr_$${run%%:*}.sdc SIGNOFF_OUT=$${run#*:} CORNER=$$corner \
				REGISTERS='$(REGISTERS)' REPORT=$(BUILD)/reports/register_slack_$${run%%:*}_$$corner.rpt \
				$(SIGNOFF_TIMER) scripts/register_slack.tcl > $(BUILD)/register_slack_$${run%%:*}_$$corner.log 2>&1 \
				|| { tail -5 $(BUILD)/register_slack_$${run%%:*}_$$corner.log; exit 1; }; \
		done; \
	done
	@cat $(BUILD)/reports/register_slack_*.rpt

# the pair of register clock pins behind the clock skew figure (clock_skew_ns) of the sign-off run in $(SIGNOFF_OUT),
# and the clock path of each stage by stage, on the layout in $(BUILD), timed in a session set up as the sign-off's;
# nothing is rebuilt: make skew_trace BUILD=FOLDER SIGNOFF_OUT=FOLDER [SKEW_TRACE=FILE]
.PHONY: skew_trace
SKEW_TRACE ?= $(BUILD)/reports/skew_trace_$(notdir $(SIGNOFF_OUT)).rpt
skew_trace:
	@mkdir -p $(dir $(SKEW_TRACE))
	LAYOUT=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) REPORT=$(SKEW_TRACE) $(SIGNOFF_TIMER) scripts/skew_trace.tcl \
		> $(basename $(SKEW_TRACE)).log 2>&1 || { tail -5 $(basename $(SKEW_TRACE)).log; exit 1; }
	@cat $(SKEW_TRACE)

# power by group, by unit and by register group of one or more sign-off runs, from their power and activity
# reports: make power_breakdown RUN=build/signoff/NAME [OUT=FILE]
power_breakdown:
	@test -n "$(RUN)" || { echo "power_breakdown: RUN names no sign-off run folder"; exit 1; }
	python3 scripts/power_breakdown.py $(RUN) $(if $(OUT),--out $(OUT))

# setup slack of the routed layout in $(BUILD) at the slow corner, mode func of the 160 MHz grade (6.25 ns), on the
# flow's extraction as run, on the slow-corner SPEF of a sign-off run of the same layout, and on the wires extracted
# again by the flow's extraction procedure, over the worst endpoints by sign-off's parasitics: the table, with each
# worst path's nets, and its summary go to $(CORRELATION). make correlate_hold does the same for hold at the fast
# corner in modes func and shift. No stage is rebuilt: the targets time the database that is there.
CORRELATE_SIGNOFF ?= $(SIGNOFF_G160_OUT)
CORRELATION ?= $(BUILD)/correlation
CORRELATE_ENDPOINTS ?= 1000
CORRELATE_MARGIN := $(shell sed -n 's/^set eco_setup_margin //p' flow/variants/$(VARIANT).tcl)
CORRELATE_HOLD_MARGIN := $(shell sed -n 's/^set hold_margin //p' flow/eco.tcl)
CORRELATE_FAST_SCALE := $(shell sed -n 's/^set fast_capacitance_scale //p' flow/variants/$(VARIANT).tcl)
CORRELATE_COMMAND = make $@ VARIANT=$(VARIANT) BUILD=$(BUILD) CORRELATE_SIGNOFF=$(CORRELATE_SIGNOFF) CORRELATION=$(CORRELATION)

# one table of scripts/correlate.tcl: check, corner, mode, table file name without .tsv
define correlate_table
	DATABASE=$(BUILD)/final.odb FLOW_SPEF=$(BUILD)/final.spef SDC=constraints/ctr_$(3)_g160.sdc MODE=$(3) \
		CHECK=$(1) CORNER=$(2) SPEF=$(CORRELATE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(2)).spef \
		ENDPOINTS=$(CORRELATE_ENDPOINTS) FLOW_EXTRACTION=flow/extraction.tcl EXTRACTION_SPEF=$(CORRELATION)/$(4).spef \
		TABLE=$(CORRELATION)/$(4).tsv $(LAYOUT) scripts/correlate.tcl > $(CORRELATION)/$(4).log 2>&1 \
		|| { tail -20 $(CORRELATION)/$(4).log; exit 1; }
endef

.PHONY: correlate correlate_hold
correlate:
	@mkdir -p $(CORRELATION)
	$(call correlate_table,setup,slow,func,correlation)
	python3 scripts/correlate_summary.py $(CORRELATION)/correlation.tsv --margin $(CORRELATE_MARGIN) \
		--signoff-facts $(CORRELATE_SIGNOFF)/timing/func/$(SIGNOFF_CORNER_slow)/sta.tsv \
		--command "$(CORRELATE_COMMAND)" > $(CORRELATION)/correlation.rst
	@grep -A4 '^difference' $(CORRELATION)/correlation.rst

correlate_hold:
	@mkdir -p $(CORRELATION)
	$(call correlate_table,hold,fast,func,hold_func)
	$(call correlate_table,hold,fast,shift,hold_shift)
	python3 scripts/correlate_summary.py $(CORRELATION)/hold_func.tsv $(CORRELATION)/hold_shift.tsv \
		--margin $(CORRELATE_HOLD_MARGIN) --fast-scale $(CORRELATE_FAST_SCALE) \
		--signoff-facts $(CORRELATE_SIGNOFF)/timing/func/$(SIGNOFF_CORNER_fast)/sta.tsv \
		--signoff-facts $(CORRELATE_SIGNOFF)/timing/shift/$(SIGNOFF_CORNER_fast)/sta.tsv \
		--command "$(CORRELATE_COMMAND)" > $(CORRELATION)/correlation_hold.rst
	@grep -A5 '^difference' $(CORRELATION)/correlation_hold.rst

# constraints against the placed layout, in every mode, at both grades; each run on 4 cores, which make test's groups
# count on (without -j the sign-off takes every core of the machine)
early: $(BUILD)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j 4 --out build/signoff/$(LAYOUT_NAME).early
	$(SIGNOFF) run $(SIGNOFF_G160_CONFIG) --early $(BUILD)/place.def -j 4 --out build/signoff/$(LAYOUT_NAME)_g160.early

# picture of the layout at one stage, the final one unless PICTURE_STAGE names another (make picture PICTURE_STAGE=place)
PICTURE_STAGE ?= final
picture: $(BUILD)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)

# the test command of README.md, as CI runs it: the derivatives' limits, model, vectors, bench, coverage and mutants
# by sign-off, the flow through placement with its constraint and floorplan checks, the early sign-off, the
# equivalence of the placed netlist, the scan flush and four-state reset check of that netlist, the derivative
# ctr_compact through placement with its constraint and floorplan checks and early sign-off, the memory derivative
# ctr_pair with its own bench run and equivalence as well, and the proofs of TEST_PROOFS.
# make test runs four groups side by side, each a make of its own on fixed threads, 14 in all of the machine's 15:
#   ctr          4 threads  bench_check (sign-off -j 4), then layout ctr through placement (THREADS=4) with
#                           place_check, targets, early (sign-off -j 4), equivalence (eqcheck, 4 threads), scan_flush
#                           and xcheck (poppy, 1 thread), one after the other
#   derivatives  4 threads  compact_check, then pair_check (sign-off -j 4, layouts at THREADS=4)
#   model        2 threads  limits_check, vectors_check and the modules of model_test, two side by side, one thread each
#   proofs       4 threads  the targets of TEST_PROOFS one after the other: pair_proof (SymbiYosys, one task at a
#                           time), then survivor_proof (SymbiYosys and Verilator, at most 4 cores)
# Each group writes its output to $(TEST_LOGS)/GROUP.log. When all have ended, make test prints the logs in this
# order and each group's exit status and time, and fails when any group failed. A group stops at its first failing
# target, as make without -k does; the other groups run to their end.
TEST_GROUPS := ctr derivatives model proofs
TEST_PROOFS := pair_proof survivor_proof
TEST_LOGS := build/test_logs
.PHONY: test $(TEST_GROUPS:%=test_%) limits_check model_test vectors_check bench_check compact_check pair_check

test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@for group in $(TEST_GROUPS); do \
		{ start=$$(date +%s); $(MAKE) -j1 --no-print-directory test_$$group > $(TEST_LOGS)/$$group.log 2>&1; \
			echo "$$? $$(( $$(date +%s) - start ))" > $(TEST_LOGS)/$$group.status; } & \
	done; wait
	@for group in $(TEST_GROUPS); do echo "=== group $$group ($(TEST_LOGS)/$$group.log)"; cat $(TEST_LOGS)/$$group.log; done
	@failed=; for group in $(TEST_GROUPS); do \
		read code seconds < $(TEST_LOGS)/$$group.status || code=none; \
		echo "make test: group $$group exit $$code, $$seconds s"; \
		[ "$$code" = 0 ] || failed="$$failed $$group"; \
	done; \
	[ -z "$$failed" ] || { echo "make test: failed in group$$failed"; exit 1; }

test_ctr: bench_check place_check targets early equivalence scan_flush xcheck
test_derivatives: compact_check pair_check
test_model:
	$(MAKE) -j 2 --output-sync=target limits_check vectors_check model_test
test_proofs: $(TEST_PROOFS)

# the derivative ctr_compact through placement: its constraints at both grades, its floorplan and scan targets, and
# the early sign-off of its two configurations
compact_check:
	$(MAKE) VARIANT=compact place_check targets early

# the memory derivative ctr_pair: the bench on its RTL by sign-off, then through placement with its constraints at
# both grades, its floorplan and scan targets, the early sign-off of its two configurations and the equivalence of its
# placed netlist
pair_check:
	$(SIGNOFF) run signoff/ctr_pair.toml --only design,bench -j 4 --out build/signoff/ctr_pair.ci
	$(MAKE) VARIANT=pair place_check targets early equivalence

# the derivatives' limits: the specification's in every bar but the outline goal, and as generated
limits_check:
	python3 -m unittest discover -s tests/limits

# a derivative's limits from the specification's and its variant's outline (make derived_limits VARIANT=compact or
# pair); the file is committed
.PHONY: derived_limits
derived_limits:
	python3 scripts/derived_limits.py $(VARIANT)

# the model's unit tests, one target for each module that unittest's discovery finds (test*.py), so that make -j runs
# them side by side; each runs as python3 -m unittest discover -s tests/model does, on its module alone. A package
# under tests/model, which discovery would enter and these targets do not, fails model_test.
MODEL_TESTS := $(patsubst tests/model/%.py,model_test.%,$(wildcard tests/model/test*.py))
.PHONY: $(MODEL_TESTS)
model_test: $(MODEL_TESTS)
	@if ls tests/model/*/__init__.py > /dev/null 2>&1; then \
		echo "model_test: a package under tests/model has tests that no target runs"; exit 1; fi
$(MODEL_TESTS): model_test.%:
	python3 -m unittest discover -s tests/model -p $*.py

vectors_check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)
	python3 model/gen_vectors.py --out $(BUILD)/cases > $(BUILD)/cases.log 2>&1
	diff -r -q -x README.rst $(BUILD)/cases tests/cases

bench_check:
	$(SIGNOFF) run signoff/ctr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ctr.ci

# the QAM sweep programming and restart allowances (interface notes, QAM acquisition); about 18 minutes
.PHONY: sweep_rates
sweep_rates:
	mkdir -p $(BUILD)
	python3 model/sweep_rates.py > $(BUILD)/sweep_rates.txt
	cat $(BUILD)/sweep_rates.txt

# the placed netlist proved equal to the RTL in the functional mode
$(BUILD)/place.v: $(BUILD)/place.odb flow/netlist.tcl
	STAGE=place NETLIST=$@ $(LAYOUT) flow/netlist.tcl > $(BUILD)/place_netlist.log 2>&1 || { tail -20 $(BUILD)/place_netlist.log; exit 1; }

.PHONY: equivalence
equivalence: $(BUILD)/place.v
	DESIGN=$(DESIGN) tools/equivalence.sh $(BUILD)/place.v $(BUILD)/synth_stages $(BUILD)/equivalence

# the RTL of commit OLD proved sequentially equivalent to the working tree's in the functional mode, register by
# register, clock gates as enables (tools/rtl_release_proof.sh); PATCH, if given, alters a copy of the new RTL
.PHONY: rtl_release_proof
rtl_release_proof:
	$(if $(OLD),,$(error OLD names the older commit, as in make rtl_release_proof OLD=7f42a5b))
	DESIGN=$(DESIGN) tools/rtl_release_proof.sh $(OLD) $(BUILD)/rtl_release_proof $(PATCH)

# the proof of the memory derivative's slot schedule (plan, Memory derivative, Slot schedule): SymbiYosys proves at
# NUM_CH 4, 5 and 6 that no 256x64 macro sees both channels' memory enables at 1 in one cycle, nor A_WEN with A_REN,
# with no memory test running, with the clock-gate cells cut and with them modelled; the adjacent map at NUM_CH 4 must
# fail with a counterexample, and a read enable on a gated-clock register must be refused by the cut
# (tools/pair_proof.sh); outputs in PAIR_PROOF
PAIR_PROOF ?= $(BUILD)/pair_proof
.PHONY: pair_proof
pair_proof:
	tools/pair_proof.sh $(PAIR_PROOF)

# the proofs of mutant survivors 4 and 23 (tools/survivor_proof.sh): SymbiYosys proves that each mutant changes no
# output of the block with no memory test running, and a mutant of the same signal that does change one, and a bad
# input of each harness, must fail with a counterexample; on at most 4 cores, or SURVIVOR_PROOF_CORES; outputs in
# SURVIVOR_PROOF
SURVIVOR_PROOF ?= $(BUILD)/survivor_proof
.PHONY: survivor_proof
survivor_proof:
	tools/survivor_proof.sh $(SURVIVOR_PROOF)

# hand-off views for the chip under $(BUILD)/handoff, each read back: GDS, abstract LEF, netlist, SPEF and timing
# view by corner, and the constraints by mode, flattened on the routed block. Each corner's SPEF is the sign-off's
# extraction of this layout, copied from the run in $(SIGNOFF_OUT), and the timing views and constraints are written
# on it. The flow extracts at one corner only (the platform's rcx_patterns.rules has one set of rules), and the
# kit's own configuration leaves its minimum and maximum rules for the extractor unused, so make handoff needs a
# sign-off run of the same layout: make signoff gives one, and SIGNOFF_OUT or SIGNOFF_RUN names another.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typ
HANDOFF_MODES := func shift func_g160 shift_g160
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) \
	$(HANDOFF_MODES:%=_%.sdc))
HANDOFF_CHECKS := $(addprefix $(HANDOFF)/check/,lef.log $(HANDOFF_CORNERS:%=spef_%.log) $(HANDOFF_CORNERS:%=lib_%.log) \
	$(HANDOFF_MODES:%=sdc_%.log))

# a check passes on its own pass line, with no warning or error in its log
define handoff_check
	@mkdir -p $(@D)
	$(1) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@if grep -i 'warning\|error' $@.new; then exit 1; fi
	@grep -q '^handoff_[a-z]*: pass$$' $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
endef

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@grep -h -v '^\[INFO\|: pass$$' $(HANDOFF_CHECKS)
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d bytes  %s\n", $$5, $$9 }'

$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

.SECONDEXPANSION:
$(HANDOFF)/$(TOP)_%.spef: $$(SIGNOFF_OUT)/parasitics/$$(SIGNOFF_CORNER_$$*).spef $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(SIGNOFF_OUT)/parasitics/%.spef:
	@echo "no $@: make handoff takes each corner's SPEF from a sign-off run of this layout (make signoff, or SIGNOFF_OUT)"
	@exit 1

$(HANDOFF)/$(TOP).lef: $(BUILD)/final.odb flow/handoff_lef.tcl $(SETUP)
	@mkdir -p $(@D)
	LEF=$@ $(LAYOUT) flow/handoff_lef.tcl > $(HANDOFF)/lef.log 2>&1 || { tail -20 $(HANDOFF)/lef.log; exit 1; }

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(BUILD)/final.odb flow/handoff_timing.tcl $(SDC)
	@mkdir -p $(@D)
	CORNER=$* SPEF=$< LIBERTY=$@ $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF)/lib_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF)/lib_$*.log; exit 1; }

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/$(TOP)_slow.spef $(BUILD)/final.odb flow/handoff_sdc.tcl $(SETUP) $(SDC)
	@mkdir -p $(@D)
	MODE_SDC=constraints/ctr_$*.sdc SPEF=$< HANDOFF_SDC=$@ $(LAYOUT) flow/handoff_sdc.tcl \
		> $(HANDOFF)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF)/sdc_$*.log; exit 1; }

$(HANDOFF)/check/lef.log: $(HANDOFF)/$(TOP).lef $(BUILD)/final.def scripts/handoff_lef_check.tcl
	$(call handoff_check,TOP=$(TOP) DEF=$(BUILD)/final.def LEF=$< $(READ_LEF) scripts/handoff_lef_check.tcl)

$(HANDOFF)/check/spef_%.log: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP).v scripts/handoff_spef_check.tcl
	$(call handoff_check,TOP=$(TOP) CORNER=$* NETLIST=$(HANDOFF)/$(TOP).v SPEF=$< $(TIMER) scripts/handoff_spef_check.tcl)

$(HANDOFF)/check/lib_%.log: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_func.sdc scripts/handoff_lib_check.tcl
	$(call handoff_check,TOP=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v SDC=$(HANDOFF)/$(TOP)_func.sdc LIBERTY=$< $(TIMER) scripts/handoff_lib_check.tcl)

$(HANDOFF)/check/sdc_%.log: $(HANDOFF)/$(TOP)_%.sdc $(HANDOFF)/$(TOP).v scripts/handoff_sdc_check.tcl
	$(call handoff_check,TOP=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v SDC=$< $(TIMER) scripts/handoff_sdc_check.tcl)

# sign-off's supply feed points, from the TopMetal1 stripes that the grid stage draws and no later stage moves, into
# the variant's file; the file is committed
POWER_SOURCES := signoff/$(LAYOUT_NAME)_power.toml
.PHONY: power_sources
power_sources: $(BUILD)/grid.odb
	python3 scripts/power_sources.py $(BUILD)/grid.def $(POWER_SOURCES) $(LAYOUT_NAME)
