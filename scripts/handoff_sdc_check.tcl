# hand-off check: a mode's flattened constraints read on the final netlist; the log must hold no warning

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/$::env(SRAM_CELL)_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# clocks, and the timer's own check of unclocked registers, unconstrained endpoints and loops
set clocks [lmap clock [all_clocks] { format "%s %.2f ns" [get_name $clock] [get_property $clock period] }]
check_setup -verbose -no_clock -unconstrained_endpoints -loops
puts "[file tail $::env(SDC)]: clocks [join $clocks {, }]"
if {[llength $clocks] != 2} {
    puts "handoff_sdc: fail: [llength $clocks] clocks"
    exit 1
}
puts "handoff_sdc: pass"
