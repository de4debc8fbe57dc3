# functional mode of either speed grade: clk_dsp at the grade's period grade_period, set by the file that sources this
set clk_dsp_period $grade_period
set pclk_period 20.0
source constraints/ctr_clocks.sdc

# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# functional mode: resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source constraints/ctr_ports.sdc
source constraints/ctr_budgets.sdc
source constraints/ctr_crossings.sdc
