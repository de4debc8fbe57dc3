# the project's tools and their options; included by the Makefile

THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# the design's SRAM: the first entry of "macros" in the design file, which the Makefile names before it includes this
SRAM_CELL := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["macros"][0])')
$(if $(SRAM_CELL),,$(error no SRAM in the "macros" of $(DESIGN)))

# synthesis: gatesyn, by the script tools/synth.tcl
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT) threads=$(THREADS) \
	cell_lib=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	macro_libs=$(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib \
	tech_lef=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	cell_lef=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	macro_lefs=$(SRAM_DIR)/lef/$(SRAM_CELL).lef \
	sdc_dir=/opt/signoff

# layout: laypnr runs the flow's scripts, which keep to OpenROAD's commands
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit

# pictures: openroad, which reads the layout as DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit

# timing on a sign-off run's parasitics: openroad, the timer that the sign-off runs. laypnr's timer counts the early
# derate into the clock path of a port budget's reference pin, which put the block's fast-corner setup slack of
# run 12 0.015 ns below the sign-off's; openroad gives the sign-off's figures to 0.0001 ns.
SIGNOFF_TIMER = openroad -no_splash -threads $(THREADS) -exit

# hand-off checks: openroad reads the abstract LEF with the technology LEF, sta reads the timing views and constraints
READ_LEF = openroad -no_splash -threads $(THREADS) -exit
TIMER = sta -no_splash -exit

# simulation and equivalence, for the later steps
SIMULATE = poppy
EQUIVALENCE = eqcheck

# sign-off
SIGNOFF = signoff
