# scan shift mode of the 142 MHz grade: both clocks at 20 ns, crossings bounded by the grade's clk_dsp period
set grade_period 7.04
source constraints/ctr_shift_mode.sdc
