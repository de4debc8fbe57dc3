# functional mode of the 160 MHz grade: clk_dsp at 6.25 ns
set grade_period 6.25
source constraints/ctr_func_mode.sdc
