# scan shift mode of either speed grade: both clocks at 20 ns; grade_period, set by the file that sources this,
# bounds the crossings
set clk_dsp_period 20.0
set pclk_period 20.0
source constraints/ctr_clocks.sdc

# scan shift mode: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan shift mode: resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/ctr_ports.sdc
source constraints/ctr_budgets.sdc
source constraints/ctr_crossings.sdc
