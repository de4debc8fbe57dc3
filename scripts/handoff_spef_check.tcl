# hand-off check: a corner's SPEF names the final netlist's design, reads in the timer and annotates every driver
# of the netlist; a net of the SPEF that the netlist lacks is a warning of the timer, which fails the check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell $::env(SRAM_CELL)
set top $::env(TOP)
set spef $::env(SPEF)
set faults {}

# the final netlist with the corner's cell and memory views
lassign [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
} $::env(CORNER)] cell_view sram_view
read_liberty $platform/lib/$cell_view.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_view.lib
read_verilog $::env(NETLIST)
link_design $top

# header and net count of the file
set design ""
set unit ""
set nets 0
set handle [open $spef]
while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    } elseif {[regexp {^\*DESIGN "(.*)"$} $line -> name]} {
        set design $name
    } elseif {[regexp {^\*C_UNIT (.*)$} $line -> value]} {
        set unit $value
    }
}
close $handle
if {$design ne $top} {
    lappend faults "design '$design', not $top"
}
if {!$nets} {
    lappend faults "no *D_NET"
}

# every driver of the netlist annotated, in full; the open outputs of unused spare cells (flow/spares.tcl) drive no
# wire and are the only drivers allowed to have none
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "handoff_spef: fail: unread annotation report: $annotation"
    exit 1
}
set open_spares 0
set listed [lindex [regexp -inline {Found \d+ unannotated drivers\.?\n(.*?)(Found \d+ partially|$)} $annotation] 1]
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![string match spare_* $name] || [llength $pin] != 1} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] <= 1} {
        incr open_spares
    }
}
if {$unannotated != $open_spares || $partial} {
    lappend faults "[expr {$unannotated - $open_spares}] drivers of the netlist besides open spare outputs have no parasitics, $partial only part"
}

puts "[file tail $spef]: design $design, $nets nets, C_UNIT $unit, $unannotated drivers without parasitics ($open_spares open spare outputs), $partial in part"
foreach fault $faults {
    puts "handoff_spef: fail: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "handoff_spef: pass"
