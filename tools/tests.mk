# the project's own netlist tests: scan flush, four-state reset check and bench latencies, run by poppy
# make scan_flush, xcheck, netlist_latency; TEST_STAGE=final takes the final netlist in place of the placed one

TEST_BUILD ?= build/tests
TEST_STAGE ?= place
TEST_TIMEOUT ?= 900

# the netlist of each stage and the flow's target that writes it
TEST_NETLIST_place := $(BUILD)/place.v
TEST_NETLIST_final := $(BUILD)/final.v
TEST_WRITER_place := $(BUILD)/place.v
TEST_WRITER_final := $(BUILD)/final.odb
TEST_NETLIST := $(TEST_NETLIST_$(TEST_STAGE))
TEST_WRITER := $(TEST_WRITER_$(TEST_STAGE))

# the kit's cell and SRAM models, read in four states without their timing
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/$(SRAM_CELL).v
KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_CELL).lef
GATE_SIMULATE = timeout $(TEST_TIMEOUT) poppy sim -DFUNCTIONAL -nospecify --threads 1 --seed 1 $(KIT_MODELS)

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')

.PHONY: scan_flush xcheck netlist_latency

# chains traced in the netlist, then flushed in shift mode
scan_flush: $(TEST_WRITER) tests/scan/scan_chains.py tests/scan/ctr_scan_tb.sv
	@mkdir -p $(TEST_BUILD)
	python3 tests/scan/scan_chains.py $(TEST_NETLIST) $(KIT_LEF) \
		--lengths $(TEST_BUILD)/scan_lengths_$(TEST_STAGE).txt --report $(TEST_BUILD)/scan_chains_$(TEST_STAGE).rpt
	$(GATE_SIMULATE) --top ctr_scan_tb $(TEST_NETLIST) tests/scan/ctr_scan_tb.sv \
		+lengths=$(TEST_BUILD)/scan_lengths_$(TEST_STAGE).txt > $(TEST_BUILD)/scan_flush_$(TEST_STAGE).log 2>&1 \
		|| { tail -20 $(TEST_BUILD)/scan_flush_$(TEST_STAGE).log; exit 1; }
	@tail -10 $(TEST_BUILD)/scan_flush_$(TEST_STAGE).log
	@tail -1 $(TEST_BUILD)/scan_flush_$(TEST_STAGE).log | grep -q '^SCAN PASS'

# reset from an all-X start in mode func, on the RTL and on the netlist
xcheck: $(TEST_WRITER) $(RTL) tests/xcheck/ctr_xcheck_tb.sv
	@mkdir -p $(TEST_BUILD)
	$(GATE_SIMULATE) --top ctr_xcheck_tb $(RTL) tests/xcheck/ctr_xcheck_tb.sv > $(TEST_BUILD)/xcheck_rtl.log 2>&1 \
		|| { tail -20 $(TEST_BUILD)/xcheck_rtl.log; exit 1; }
	@tail -2 $(TEST_BUILD)/xcheck_rtl.log
	@tail -1 $(TEST_BUILD)/xcheck_rtl.log | grep -q '^XCHECK PASS'
	$(GATE_SIMULATE) --top ctr_xcheck_tb $(TEST_NETLIST) tests/xcheck/ctr_xcheck_tb.sv \
		> $(TEST_BUILD)/xcheck_$(TEST_STAGE).log 2>&1 || { tail -20 $(TEST_BUILD)/xcheck_$(TEST_STAGE).log; exit 1; }
	@tail -2 $(TEST_BUILD)/xcheck_$(TEST_STAGE).log
	@tail -1 $(TEST_BUILD)/xcheck_$(TEST_STAGE).log | grep -q '^XCHECK PASS'

# the bench's workload run on the netlist with scan_en at 0, and its figures
netlist_latency: $(TEST_WRITER) $(BENCH_FILES) tests/netlist/bench_figures.py
	@mkdir -p $(TEST_BUILD)
	$(GATE_SIMULATE) --top ctr_tb $(TEST_NETLIST) $(BENCH_FILES) +test=workload +period_ns=7.04 \
		> $(TEST_BUILD)/netlist_workload_$(TEST_STAGE).log 2>&1 \
		|| echo "simulator exit code $$?" >> $(TEST_BUILD)/netlist_workload_$(TEST_STAGE).log
	python3 tests/netlist/bench_figures.py $(TEST_BUILD)/netlist_workload_$(TEST_STAGE).log \
		$(TEST_BUILD)/netlist_latency_$(TEST_STAGE).rpt $(TEST_NETLIST)
