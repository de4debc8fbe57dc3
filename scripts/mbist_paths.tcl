# worst setup path of each group of memory-test paths at one stage of the layout, slow corner, flow constraints
source flow/setup.tcl
set stage $::env(STAGE)
load_stage $stage

if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    if {$stage eq "final"} {
        read_spef -corner slow $build/final_slow.spef
    } else {
        estimate_parasitics -placement
    }
}

set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] -filter "name =~ A_BIST_*"]
# the test port of each macro: in ctr_sram (g_sram[c]) or in ctr_sram_pair (g_pair...g_macro[m])
set ports [concat [get_cells -quiet g_sram*.u_port.*] [get_cells -quiet g_pair.*.u_port.*]]
set groups [list \
    "start into the sequencer"     [get_cells u_apb.u_config.hold_memory_test*] [get_cells u_mbist.*] \
    "sequencer to ports"           [get_cells u_mbist.*] $ports \
    "sequencer to checks"          [get_cells u_mbist.*] [get_cells g_mbist*.u_mbist_check.*] \
    "ports to macros"              $ports $sram_pins \
    "checks to capture"            [get_cells g_mbist*.u_mbist_check.*] [get_cells u_acq.capture*] \
    "capture to checks"            [get_cells u_acq.capture*] [get_cells g_mbist*.u_mbist_check.*] \
    "checks to status"             [get_cells g_mbist*.u_mbist_check.*] [get_cells u_apb.u_status.hold_*] \
    "sequencer to status"          [get_cells u_mbist.*] [get_cells u_apb.u_status.hold_*] \
]

set file [open $reports/mbist_paths_$stage.rpt w]
puts $file "memory-test paths at stage $stage, slow corner, $::env(FLOW_SDC): worst setup path of each group"
puts $file [format "%-26s %9s  %-56s %s" group "slack ns" startpoint endpoint]
foreach {name from to} $groups {
    if {![llength $from] || ![llength $to]} {
        error "mbist_paths: group '$name' finds no cell"
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -corner slow]
    if {[llength $paths] != 1} {
        error "mbist_paths: no path in group '$name'"
    }
    set path [lindex $paths 0]
    puts $file [format "%-26s %9.3f  %-56s %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
