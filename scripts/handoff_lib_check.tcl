# hand-off check: a timing view reads in the timer and has every port of the final netlist, with its direction and clocks

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top $::env(TOP)
set faults {}

# ports and clocks of the final netlist under the func constraints
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/$::env(SRAM_CELL)_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# the view
read_liberty $::env(LIBERTY)
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
    puts "handoff_lib: fail: [llength $cell] cells named $top in $::env(LIBERTY)"
    exit 1
}
set library [get_name [get_property $cell library]]
set view {}
foreach pin [get_lib_pins -quiet $library/$top/*] {
    dict set view [get_name $pin] $pin
}

# every port with its direction; clock ports marked as clocks, and no other
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    incr ports
    if {![dict exists $view $name]} {
        lappend faults "$name: no pin"
        continue
    }
    set pin [dict get $view $name]
    set direction [get_property $pin direction]
    if {$direction ne [get_property $port direction]} {
        lappend faults "$name: direction '$direction', netlist [get_property $port direction]"
    }
    if {[get_property $pin is_clock] != ($name in $clock_ports)} {
        lappend faults "$name: clock [get_property $pin is_clock]"
    }
}
puts "view $library, cell $top: $ports ports of the netlist, clocks [join $clock_ports ,]"
foreach fault $faults {
    puts "handoff_lib: fail: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "handoff_lib: pass"
