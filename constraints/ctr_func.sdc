# functional mode of the 142 MHz grade: clk_dsp at 7.04 ns
set grade_period 7.04
source constraints/ctr_func_mode.sdc
