# every crossing and the reset are bounded by the speed grade's functional clk_dsp period
set crossing_bound $grade_period

# synthesis keeps the units as modules and parts their levels by /; the flat layout netlist joins them by a dot
if {![info exists level_separator]} {
    set level_separator .
}
set apb u_apb${level_separator}

# pclk into clk_dsp: configuration and status requests, configuration holding register
set request_syncs [get_pins [list ${apb}u_config${level_separator}u_request_sync${level_separator}stage1*/D ${apb}u_status${level_separator}u_request_sync${level_separator}stage1*/D]]
set config_hold [get_cells ${apb}u_config${level_separator}hold_*]

# each request toggle is bounded into its synchronizer, whose second stage resolves metastability
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $request_syncs
# a request toggle has no hold relation to clk_dsp, as the clocks are asynchronous
set_false_path -hold -from [get_clocks pclk] -to $request_syncs
# the holding register is stable while its synchronized request is taken, so only its skew is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $config_hold -to [get_clocks clk_dsp]
# the holding register has no hold relation to clk_dsp, as it is stable while it is read
set_false_path -hold -from $config_hold -to [get_clocks clk_dsp]

# clk_dsp into pclk: configuration and status acknowledges, status holding register
set acknowledge_syncs [get_pins [list ${apb}u_config${level_separator}u_acknowledge_sync${level_separator}stage1*/D ${apb}u_status${level_separator}u_acknowledge_sync${level_separator}stage1*/D]]
set status_hold [get_cells ${apb}u_status${level_separator}hold_*]

# each acknowledge toggle is bounded into its synchronizer, whose second stage resolves metastability
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_dsp] -to $acknowledge_syncs
# an acknowledge toggle has no hold relation to pclk, as the clocks are asynchronous
set_false_path -hold -from [get_clocks clk_dsp] -to $acknowledge_syncs
# the status holding register is stable while its synchronized acknowledge is taken, so only its skew is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $status_hold -to [get_clocks pclk]
# the status holding register has no hold relation to pclk, as it is stable while it is read
set_false_path -hold -from $status_hold -to [get_clocks pclk]

# reset
# rst_n is asserted asynchronously and released through each domain's synchronizer, or straight in test mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock, as its release is synchronized or comes only in test mode
set_false_path -hold -from [get_ports rst_n]
