# CI check of the placed block under one mode's constraints: every endpoint constrained, every name in the
# constraints found, memories legal, every supply pin connected; exits with an error listing the faults
source flow/setup.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# names that match nothing: each object query is repeated pattern by pattern while the constraints are read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $options && "-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::checked_COMMAND -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [::checked_COMMAND {*}$args]
    }]
}
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
foreach query [lsort -unique $unmatched] {
    lappend faults "constraint matches nothing: $query"
}

# endpoints without a constraint, clock pins without a clock, loops
set check_file $reports/check_place_[file rootname [file tail $::env(CHECK_SDC)]].rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $check_file
set check [open $check_file]
set text [string trim [read $check]]
close $check
if {$text ne ""} {
    lappend faults "constraints leave gaps (see $check_file):\n$text"
}

# memories: placed and fixed, inside the core, on the manufacturing grid, clear of each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "memory $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "memory $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "memory $name is off the manufacturing grid at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    foreach other $memories {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "memory $name overlaps [$other getName]"
        }
    }
    lappend memories $inst
}
if {[llength $memories] != $::env(SRAM_COUNT)} {
    lappend faults "[llength $memories] memories placed, not $::env(SRAM_COUNT)"
}
if {[catch {check_placement} message]} {
    lappend faults "placement is not legal: $message"
}

# supplies: every supply pin of every cell and memory on a supply net, and each supply net's grid joined
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            if {$open_supplies < 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins unconnected in all"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply net $net is not joined: $message"
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "check_place: $fault"
    }
    error "check_place: [llength $faults] faults under $::env(CHECK_SDC)"
}
puts "check_place: clean under $::env(CHECK_SDC)"
