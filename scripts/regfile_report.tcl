# register-file report of u_ctx at one corner: cell area, worst setup and hold slack of each read and write port,
# hold buffers on its paths. Ports as the RTL of ctr_ctx builds them: write ports WA, WB and WC load the registers
# stored_a, stored_b and stored_c of every channel; read ports RA, RB, RC and RD are the read multiplexers that
# s0_select, s1_select, s4_select and s5_select steer. Synthesis merges the multiplexers into the readers' logic,
# so a read port's cells are found as those where its select lines first meet the stored data.
source scripts/load_corner.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc is_register {cell} {
    string match sg13g2_sdf* [get_property $cell ref_name]
}

proc outputs {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}

proc area {cell} {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# combinational cells reached from the outputs of the given registers, by name
proc fanout {registers} {
    set reached [dict create]
    set queue [concat {*}[lmap cell $registers { outputs $cell }]]
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[dict exists $reached $name] || [is_register $cell] || ![llength [outputs $cell]]} {
                    continue
                }
                dict set reached $name $cell
                lappend queue {*}[outputs $cell]
            }
        }
    }
    return $reached
}

# registers of the file by group, the select registers of the read ports, the cells of the unit
foreach group {a b c} {
    set stored($group) {}
}
foreach port {RA RB RC RD} {
    set select($port) {}
}
set unit_cells {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^u_ctx\.g_channel\[\d\]\.stored_([abc])\[} $name -> group] && [is_register $cell]} {
        lappend stored($group) $cell
    }
    foreach {port stage} {RA s0 RB s1 RC s4 RD s5} {
        if {[regexp "\\.${stage}_select\\\[\\d\\\]\\$" $name] && [is_register $cell]} {
            lappend select($port) $cell
        }
    }
    if {[string match u_ctx.* $name]} {
        lappend unit_cells $cell
    }
}
foreach group {a b c} {
    if {![llength $stored($group)]} {
        error "regfile: no registers u_ctx.g_channel\[N\].stored_$group"
    }
}
foreach port {RA RB RC RD} {
    if {[llength $select($port)] != 6} {
        error "regfile: [llength $select($port)] select registers for $port, not 6"
    }
}
set all_stored [concat $stored(a) $stored(b) $stored(c)]
set stored_names [lmap cell $all_stored { get_full_name $cell }]
set stored_fanout [fanout $all_stored]

# read ports: cells in both fanouts with an input from each side
foreach port {RA RB RC RD} {
    set select_names [lmap cell $select($port) { get_full_name $cell }]
    set select_fanout [fanout $select($port)]
    set mux {}
    dict for {name cell} $select_fanout {
        if {![dict exists $stored_fanout $name]} {
            continue
        }
        set from_select 0
        set from_stored 0
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set source [get_full_name [get_cells -of_objects $driver]]
                    set both [expr {[dict exists $select_fanout $source] && [dict exists $stored_fanout $source]}]
                    if {!$both && ($source in $select_names || [dict exists $select_fanout $source])} {
                        set from_select 1
                    }
                    if {!$both && ($source in $stored_names || [dict exists $stored_fanout $source])} {
                        set from_stored 1
                    }
                }
            }
        }
        if {$from_select && $from_stored} {
            lappend mux $cell
        }
    }
    if {![llength $mux]} {
        error "regfile: read port $port has no multiplexer cells"
    }
    set port_cells($port) $mux
    set port_starts($port) [concat $select($port) $all_stored]
}

# worst slack of the paths from the port's registers through its multiplexer cells, or into its registers
proc worst_read {port side} {
    set ends [find_timing_paths -path_delay $side -from $::port_starts($port) \
        -through [concat {*}[lmap cell $::port_cells($port) { outputs $cell }]] -group_path_count 1]
    if {![llength $ends]} {
        error "regfile: no $side path through read port $port"
    }
    tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}

proc worst_write {group side} {
    set pins [lmap cell $::stored($group) { get_pins -of_objects $cell -filter "name == D" }]
    set slacks [lsearch -all -inline -not [lmap pin $pins { get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}] }] {}]
    if {![llength $slacks]} {
        error "regfile: no $side path into stored_$group"
    }
    tcl::mathfunc::min {*}$slacks
}

# hold buffers whose nets touch a register or multiplexer cell of the file
set file_names [dict create]
foreach cell [concat $all_stored $unit_cells {*}[lmap port {RA RB RC RD} { set port_cells($port) }]] {
    dict set file_names [get_full_name $cell] 1
}
set hold_count 0
set hold_area 0.0
foreach cell [get_cells -quiet hold*] {
    set near 0
    foreach pin [get_pins -of_objects $cell] {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[dict exists $file_names [get_full_name [get_cells -of_objects $other]]]} {
                    set near 1
                }
            }
        }
    }
    if {$near} {
        incr hold_count
        set hold_area [expr {$hold_area + [area $cell]}]
    }
}

set unit_area 0.0
foreach cell $unit_cells {
    set unit_area [expr {$unit_area + [area $cell]}]
}
set mux_area 0.0
foreach port {RA RB RC RD} {
    foreach cell $port_cells($port) {
        if {![string match u_ctx.* [get_full_name $cell]]} {
            set mux_area [expr {$mux_area + [area $cell]}]
        }
    }
}

set file [open $::env(REPORT) w]
puts $file "register file u_ctx, corner $corner, constraints $::env(SDC), parasitics $::env(SPEF)"
puts $file [format "cells named u_ctx.*: %d, area %.1f um2" [llength $unit_cells] $unit_area]
puts $file [format "read multiplexer cells merged into other units: area %.1f um2" $mux_area]
puts $file [format "hold buffers on its registers and multiplexers: %d, area %.1f um2" $hold_count $hold_area]
puts $file ""
puts $file [format "%-5s %-40s %6s %10s %10s" port "paths" cells "setup ns" "hold ns"]
foreach port {RA RB RC RD} stage {s0 s1 s4 s5} {
    puts $file [format "%-5s %-40s %6d %10.3f %10.3f" $port "through the ${stage}_select multiplexer" \
        [llength $port_cells($port)] [worst_read $port max] [worst_read $port min]]
}
foreach port {WA WB WC} group {a b c} {
    puts $file [format "%-5s %-40s %6d %10.3f %10.3f" $port "into stored_$group" \
        [llength $stored($group)] [worst_write $group max] [worst_write $group min]]
}
close $file
