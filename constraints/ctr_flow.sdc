# the layout is built for the 160 MHz grade, and signed off at both grades
set grade_period 6.25
set clk_dsp_period $grade_period
set pclk_period 20.0
source constraints/ctr_clocks.sdc

# scan_en and test_mode are left free, with no case analysis and no delay, so that placement and repair also
# see the shift and reset-bypass paths that the func and shift modes each hold apart

source constraints/ctr_ports.sdc
source constraints/ctr_budgets.sdc
source constraints/ctr_crossings.sdc

# hold into the SRAMs: sign-off's fast corner, on 0.88 of the nominal capacitance, read 0.038 ns less hold at an
# SRAM data pin than the flow's extraction (0.026 against 0.064 ns), so the flow keeps 0.1 ns more there; the BIST
# inputs are checked at A_BIST_CLK, the same net
set_clock_uncertainty -hold 0.15 [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]
