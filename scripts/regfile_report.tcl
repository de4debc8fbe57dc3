# register-file report of u_ctx at one corner (CORNER slow or fast) on the final netlist (NETLIST), timed with the
# parasitics that a sign-off run (SIGNOFF_OUT) extracted from the same layout: cell area, hold buffers on the file,
# worst setup and hold slack of each read and write port and of the clock-gate enables, and the whole block's worst
# slack beside the sign-off's. Ports as the RTL of ctr_ctx builds them: write ports WA, WB and WC load the registers
# stored_a, stored_b and stored_c of every channel behind the clock gates u_gate_a, u_gate_b and u_gate_c; read
# ports RA, RB, RC and RD are the read multiplexers that s0_select, s1_select, s4_select and s5_select steer.
# Synthesis merges the multiplexers into the readers' logic, so a read port's cells are found as those where its
# select lines first meet the stored data.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell $::env(SRAM_CELL)
set top ctr_top

# the sign-off's corner of each role and its cell and memory views. The sign-off extracts once with the kit's rules
# and writes each corner's SPEF with its own capacitance unit (C_UNIT), which the report prints.
set corner $::env(CORNER)
lassign [dict get {
    slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner] signoff_corner cell_view sram_view
set spef $::env(SIGNOFF_OUT)/parasitics/$signoff_corner.spef
set results $::env(SIGNOFF_OUT)/report.json
foreach file [list $::env(NETLIST) $::env(SDC) $spef $results] {
    if {![file exists $file]} {
        error "regfile: $file does not exist"
    }
}

# the session as the sign-off times a mode: parasitics before and after the constraints, which ask for clock
# arrivals, propagated clocks, on-chip variation with the constraints' 5 % derates, recovery, removal and gating checks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_liberty $platform/lib/$cell_view.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_view.lib
read_verilog $::env(NETLIST)
link_design $top
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# parasitics of another layout leave drivers unannotated; the open outputs of unused spare cells (flow/spares.tcl)
# drive no wire and are the only drivers allowed to have none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "regfile: unread parasitic annotation report: $annotation"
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
puts "parasitic annotation: $unannotated drivers unannotated, $open_spares of them open spare outputs; $partial in part"
if {$unannotated != $open_spares || $partial} {
    error "regfile: $spef leaves [expr {$unannotated - $open_spares}] drivers unannotated besides open spare outputs, and $partial in part"
}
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

# registers of the file by group, its clock gates, the select registers of the read ports, the cells of the unit
foreach group {a b c} {
    set stored($group) {}
    set gates($group) {}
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
    if {[regexp {^u_ctx\.g_channel\[\d\]\.u_gate_([abc])\.} $name -> group] && [get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates($group) $cell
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
    if {[llength $gates($group)] != 6} {
        error "regfile: [llength $gates($group)] clock gates u_ctx.g_channel\[N\].u_gate_$group, not 6"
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

# worst slack of the paths from the port's registers through its multiplexer cells, or into its registers' data
# pins, or into its clock gates' enables
proc worst_read {port side} {
    set ends [find_timing_paths -path_delay $side -from $::port_starts($port) \
        -through [concat {*}[lmap cell $::port_cells($port) { outputs $cell }]] -group_path_count 1]
    if {![llength $ends]} {
        error "regfile: no $side path through read port $port"
    }
    tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}

proc worst_into {cells pin_name side} {
    set pins [lmap cell $cells { get_pins -of_objects $cell -filter "name == $pin_name" }]
    set slacks [lsearch -all -inline -not [lmap pin $pins { get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}] }] {}]
    if {![llength $slacks]} {
        error "regfile: no $side path into $pin_name of [get_full_name [lindex $cells 0]] and the like"
    }
    tcl::mathfunc::min {*}$slacks
}

# hold buffers of the final netlist whose nets touch a register, clock gate or multiplexer cell of the file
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

# the whole block in this session, and the sign-off's figure of mode func at this corner
set handle [open $results]
set json [read $handle]
close $handle
foreach side {setup hold} {
    set key ${side}_slack_func_${signoff_corner}_ns
    if {![regexp "\"$key\": (\[-+0-9.eE\]+)\[,\n\]" $json -> signoff_slack($side)]} {
        error "regfile: no figure $key in $results"
    }
}
set block_slack(setup) [worst_slack -max]
set block_slack(hold) [worst_slack -min]

set handle [open $spef]
while {[gets $handle line] >= 0 && ![regexp {^\*C_UNIT (.*)$} $line -> capacitance_unit]} {}
close $handle

set file [open $::env(REPORT) w]
puts $file "register file u_ctx, corner $corner ($signoff_corner), mode func ($::env(SDC)), on-chip variation"
puts $file "netlist $::env(NETLIST)"
puts $file "parasitics $spef (C_UNIT $capacitance_unit)"
puts $file [format "cells named u_ctx.*: %d, area %.1f um2" [llength $unit_cells] $unit_area]
puts $file [format "read multiplexer cells merged into other units: area %.1f um2" $mux_area]
puts $file [format "hold buffers on its registers, clock gates and multiplexers: %d, area %.1f um2" $hold_count $hold_area]
puts $file ""
puts $file [format "%-9s %-36s %6s %10s %10s" port "paths" cells "setup ns" "hold ns"]
foreach port {RA RB RC RD} stage {s0 s1 s4 s5} {
    puts $file [format "%-9s %-36s %6d %10.3f %10.3f" $port "through the ${stage}_select multiplexer" \
        [llength $port_cells($port)] [worst_read $port max] [worst_read $port min]]
}
foreach port {WA WB WC} group {a b c} {
    puts $file [format "%-9s %-36s %6d %10.3f %10.3f" $port "into stored_$group" \
        [llength $stored($group)] [worst_into $stored($group) D max] [worst_into $stored($group) D min]]
}
foreach port {WA WB WC} group {a b c} {
    puts $file [format "%-9s %-36s %6d %10.3f %10.3f" "$port gate" "into the GATE pins of u_gate_$group" \
        [llength $gates($group)] [worst_into $gates($group) GATE max] [worst_into $gates($group) GATE min]]
}
puts $file ""
puts $file [format "%-46s %6s %10.4f %10.4f" "block, worst of every endpoint" "" $block_slack(setup) $block_slack(hold)]
puts $file [format "%-46s %6s %10.4f %10.4f" "block, sign-off's report.json" "" $signoff_slack(setup) $signoff_slack(hold)]
puts $file [format "%-46s %6s %+10.4f %+10.4f" "difference, this session less sign-off" "" \
    [expr {$block_slack(setup) - $signoff_slack(setup)}] [expr {$block_slack(hold) - $signoff_slack(hold)}]]
close $file
