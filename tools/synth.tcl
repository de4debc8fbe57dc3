# synthesis of the block by gatesyn; words after the script name are name=value pairs (tools/tools.mk)
foreach word $argv {
    set split [string first = $word]
    set arg([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}

set_thread_count $arg(threads)

# libraries: the slow cells set the units, the memories come last
read_liberty $arg(cell_lib)
foreach lib $arg(macro_libs) {
    read_liberty $lib
}
read_lef $arg(tech_lef)
read_lef $arg(cell_lef)
foreach lef $arg(macro_lefs) {
    read_lef $lef
}

# cells kept from mapping: scan flops are swapped in after the floorplan; the rest are the inferred clock gate,
# fill, antenna, delay, tristate and latch cells. The wrapper's sg13g2_slgcp_1 instances are kept as written.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers pair by name with the RTL, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules stay as groups of cells, optimised across their borders, so that layout reports can sort cells by unit
set_keep_hierarchy -all -across

# optional parameter overrides, such as NUM_CH=4 for the size trial
set parameters {}
if {[info exists arg(parameters)]} {
    foreach setting [split $arg(parameters) ,] {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $arg(top) {*}$parameters $arg(files)
link_design

# the constraints name registers inside kept modules by their levels
set level_separator /
read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

# clk_dsp is built 0.6 ns short of its period, so that every stage keeps 0.6 ns of setup slack at synthesis
# for the wires and buffers of the layout; pclk paths have ample time and keep the constraints' uncertainty
set_clock_uncertainty -setup [expr {0.2 + 0.6}] [get_clocks clk_dsp]

synthesize -stages $arg(stages)

write_netlist -flat -paths $arg(netlist)
write_register_record -flat $arg(netlist).registers
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 10 -group_count 10
