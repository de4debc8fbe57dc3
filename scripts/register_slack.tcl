# worst setup and hold slack into and out of the registers whose names match REGISTERS (a glob), at one corner
# (CORNER slow or fast), on the final netlist (NETLIST) timed with the parasitics that a sign-off run (SIGNOFF_OUT)
# extracted from the same layout, in a session set up as the sign-off's (as scripts/regfile_report.tcl does)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell $::env(SRAM_CELL)
set pattern $::env(REGISTERS)

set corner $::env(CORNER)
lassign [dict get {
    slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner] signoff_corner cell_view sram_view
set spef $::env(SIGNOFF_OUT)/parasitics/$signoff_corner.spef
foreach file [list $::env(NETLIST) $::env(SDC) $spef] {
    if {![file exists $file]} {
        error "register_slack: $file does not exist"
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_liberty $platform/lib/$cell_view.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_view.lib
read_verilog $::env(NETLIST)
link_design ctr_top
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

set registers [get_cells -quiet $pattern]
if {![llength $registers]} {
    error "register_slack: no cell matches $pattern"
}

# the worst slack of a kind (max or min) over pins, with the pin; unconstrained pins are left out
proc worst {pins kind} {
    set best ""
    set where ""
    foreach pin $pins {
        set slack [get_property $pin slack_$kind]
        if {$slack eq "" || $slack > 1e20} {
            continue
        }
        if {$best eq "" || $slack < $best} {
            set best $slack
            set where [get_full_name $pin]
        }
    }
    if {$best eq ""} {
        error "register_slack: no pin of $pattern has a $kind slack"
    }
    list $best $where
}

set inputs [get_pins -of_objects $registers -filter "direction == input && name == D"]
set outputs [get_pins -of_objects $registers -filter "direction == output"]
set file [open $::env(REPORT) w]
puts $file "registers $pattern: [llength $registers] cells, corner $corner, constraints $::env(SDC), parasitics $spef"
foreach {label pins kind} [list "setup into D" $inputs max "hold into D" $inputs min] {
    lassign [worst $pins $kind] slack where
    puts $file [format "%-14s %+8.3f ns  %s" $label $slack $where]
}
# the paths that start at the registers: the worst setup and hold slack of every path from their outputs
foreach {label kind} {"setup from Q" max "hold from Q" min} {
    set path [lindex [find_timing_paths -from $outputs -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
        error "register_slack: no path from $pattern at $kind"
    }
    puts $file [format "%-14s %+8.3f ns  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $file
