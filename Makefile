# build of block ctr: make synth, floorplan, grid, place, clock, early, picture
include tools/tools.mk

DESIGN ?= design.json
BUILD ?= build/ctr
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

FLOW_SDC := constraints/ctr_flow.sdc
SDC := $(wildcard constraints/*.sdc)
SETUP := flow/setup.tcl flow/report.tcl tools/tools.mk

export BUILD_DIR := $(BUILD)
export FLOW_SDC
export NETLIST := $(BUILD)/synth.v

.PHONY: synth floorplan grid place clock early picture clean FORCE
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
grid: $(BUILD)/grid.odb
place: $(BUILD)/place.odb
clock: $(BUILD)/clock.odb

# A stage runs again only when the content of its inputs or its command changes: each stamp holds their hashes
# and is rewritten only when these differ, so make's dates follow content.
define stamp
	@mkdir -p $(BUILD)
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

$(BUILD)/place.stamp: $(BUILD)/grid.odb flow/place.tcl flow/scan_stitch.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/reports/place_summary.rpt

$(BUILD)/clock.stamp: $(BUILD)/place.odb flow/clock.tcl $(SETUP) $(SDC) FORCE
	$(call stamp,$(LAYOUT))

$(BUILD)/clock.odb: $(BUILD)/clock.stamp
	$(LAYOUT) flow/clock.tcl > $(BUILD)/clock.log 2>&1 || { tail -20 $(BUILD)/clock.log; exit 1; }
	@cat $(BUILD)/reports/clock_summary.rpt

# constraints against the placed layout, in every mode
early: $(BUILD)/place.odb
	$(SIGNOFF) run signoff/ctr.toml --early $(BUILD)/place.def --out build/signoff/ctr.early

picture: $(BUILD)/place.odb
	$(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)
