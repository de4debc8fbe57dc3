set clk_dsp_period 7.04
set pclk_period 20.0
source constraints/ctr_clocks.sdc

# scan_en and test_mode are left free, with no case analysis and no delay, so that placement and repair also
# see the shift and reset-bypass paths that the func and shift modes each hold apart

source constraints/ctr_ports.sdc
source constraints/ctr_budgets.sdc
source constraints/ctr_crossings.sdc
