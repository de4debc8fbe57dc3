# worst setup slack by pipeline stage at one corner: each register's data pin is sorted into the stage whose
# logic ends at it, by the register's name (scripts/stages.tcl)
source scripts/load_corner.tcl
source scripts/stages.tcl

set ends 0
foreach pin [all_registers -data_pins] {
    if {[get_property $pin direction] ne "input" || [get_property $pin name] ni {D}} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set stage [stage_of $name]
    incr count($stage)
    incr ends
    if {![info exists worst($stage)] || $slack < $worst($stage)} {
        set worst($stage) $slack
        set where($stage) $name
    }
}
if {$ends == 0} {
    error "no register data pin has a setup slack"
}

set file [open $::env(REPORT) w]
puts $file "worst setup slack by stage, corner $corner, constraints $::env(SDC), parasitics $::env(SPEF), $ends endpoints"
puts $file [format "%-6s %6s %10s  %s" stage ends "slack ns" "worst endpoint"]
foreach stage {1 2 3 4 5 6 7 8 other} {
    if {![info exists count($stage)]} {
        error "stage $stage has no endpoint"
    }
    puts $file [format "%-6s %6d %10.3f  %s" $stage $count($stage) $worst($stage) $where($stage)]
}
close $file
