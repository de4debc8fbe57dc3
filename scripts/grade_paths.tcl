# worst paths of a routed layout at one corner under a grade's func constraints, for the speed-grade plan: slack by
# pipeline stage, failing endpoints and TNS, the worst paths cell by cell, and the SRAM read paths into u_acq.capture.
# The design's SRAM cell and count come from SRAM_CELL and SRAM_COUNT, as the Makefile exports them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell $::env(SRAM_CELL)
set path_count 10

set corner $::env(CORNER)
lassign [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner] cell_view sram_view
foreach name {NETLIST SDC SPEF} {
    if {![file exists $::env($name)]} {
        error "grade_paths: $name $::env($name) does not exist"
    }
}

# the session as the sign-off and the register-file report set it up: the final netlist, parasitics before and
# after the constraints, propagated clocks, on-chip variation with the constraints' derates
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_liberty $platform/lib/$cell_view.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_view.lib
read_verilog $::env(NETLIST)
link_design ctr_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# only the open outputs of unused spare cells may lack parasitics; anything else means a SPEF of another layout
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "grade_paths: unread parasitic annotation report"
}
set listing 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated} $name]} {
        set listing 1
    } elseif {[regexp {^Found} $name]} {
        set listing 0
    } elseif {$listing && $name ne "" && ![string match spare_* $name]} {
        error "grade_paths: $name has no parasitics in $::env(SPEF)"
    }
}
if {$partial} {
    error "grade_paths: $partial drivers partially annotated"
}

source scripts/stages.tcl

proc slack_of {pin side} {
    get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]
}

# cells of a path with their delay (output arrival less input arrival), largest first
proc cell_delays {path_end} {
    set delays {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            lappend delays [list [expr {$arrival - $previous}] [get_full_name $cell] [get_property $cell ref_name]]
        }
        set previous $arrival
    }
    lsort -real -decreasing -index 0 $delays
}

# arrival of the clock at a register's or macro's clock pin, late (max) or early (min); none at a port
proc clock_arrival {cell side} {
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input && (name == CLK || name == A_CLK)"]
    if {![llength $pin]} {
        return ""
    }
    get_property $pin arrival_${side}_rise
}

proc owner {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_cells -of_objects $pin
}

set file [open $::env(REPORT) w]
puts $file "grade paths, corner $corner, constraints $::env(SDC)"
puts $file "netlist $::env(NETLIST)"
puts $file "parasitics $::env(SPEF) ($unannotated unannotated drivers, all open spare outputs)"
puts $file [format "clk_dsp period %.3f ns" [get_property [get_clocks clk_dsp] period]]

# block totals over every endpoint
foreach side {max min} name {setup hold} {
    set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts $file [format "%s: worst slack %.3f ns, failing endpoints %d, TNS %.3f ns" $name \
        [worst_slack -$side] [llength $failing] [total_negative_slack -$side]]
}

# register data pins by stage. At setup, out is the worst setup slack of the paths that the stage's worst register
# launches, and skew counts the failing registers whose launched paths could give up the miss to a later clock
foreach side {max min} name {setup hold} {
    foreach table {count fails tns worst where skew base_count base_worst base_out} {
        array unset $table
    }
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin direction] ne "input" || [get_property $pin name] ni {D}} {
            continue
        }
        set slack [slack_of $pin $side]
        if {$slack eq "" || $slack > 1e20} {
            continue
        }
        set register [get_cells -of_objects $pin]
        set stage [stage_of [get_full_name $register]]
        incr count($stage)
        incr fails($stage) 0
        incr skew($stage) 0
        if {![info exists tns($stage)]} {
            set tns($stage) 0.0
        }
        if {$slack < 0} {
            set base [regsub -all {\[\d+\]} [regsub {\$.*} [get_full_name $register] ""] ""]
            incr base_count($base)
            if {![info exists base_worst($base)] || $slack < $base_worst($base)} {
                set base_worst($base) $slack
            }
            set launched [tcl::mathfunc::min {*}[lmap out [get_pins -of_objects $register -filter "direction == output"] {
                slack_of $out max }]]
            if {![info exists base_out($base)] || $launched < $base_out($base)} {
                set base_out($base) $launched
            }
            incr fails($stage)
            set tns($stage) [expr {$tns($stage) + $slack}]
            if {$side eq "max" && $launched + $slack >= 0} {
                incr skew($stage)
            }
        }
        if {![info exists worst($stage)] || $slack < $worst($stage)} {
            set worst($stage) $slack
            set where($stage) $register
            set worst_pin($side,$stage) $pin
        }
    }
    puts $file ""
    puts $file "$name slack by stage, register D pins"
    puts $file [format "%-6s %6s %7s %9s %9s %9s %5s  %s" stage ends failing "TNS ns" "worst ns" "out ns" skew "worst endpoint"]
    foreach stage {1 2 3 4 5 6 7 8 other} {
        if {![info exists count($stage)]} {
            error "grade_paths: stage $stage has no endpoint"
        }
        set out --
        set skewed --
        if {$side eq "max"} {
            set launched [lmap pin [get_pins -of_objects $where($stage) -filter "direction == output"] { slack_of $pin max }]
            set out [format %.3f [tcl::mathfunc::min {*}$launched]]
            set skewed $skew($stage)
        }
        puts $file [format "%-6s %6d %7d %9.3f %9.3f %9s %5s  %s" $stage $count($stage) $fails($stage) $tns($stage) \
            $worst($stage) $out $skewed [get_full_name $where($stage)]]
    }
    if {[array size base_count]} {
        puts $file ""
        puts $file "failing $name endpoints by register name (indices dropped): count, worst slack, worst setup slack of\
            the paths that they launch"
        foreach base [lsort -command {apply {{a b} { expr {$::base_worst($a) < $::base_worst($b) ? -1 : 1} }}} \
                [array names base_count]] {
            puts $file [format "%6d %9.3f %9.3f  %s" $base_count($base) $base_worst($base) $base_out($base) $base]
        }
    }
}

# SRAM read: from each macro's A_DOUT into its capture registers
set macros [get_cells -filter "ref_name == $sram_cell" *]
if {[llength $macros] != $::env(SRAM_COUNT)} {
    error "grade_paths: [llength $macros] cells $sram_cell, not $::env(SRAM_COUNT)"
}
puts $file ""
puts $file "A_DOUT into u_acq.capture: setup, hold and the access (A_CLK to A_DOUT); the macro's inputs: setup, hold"
puts $file [format "%-28s %9s %9s %9s %9s %9s  %s" macro "setup ns" "hold ns" "A_DOUT ns" "in setup" "in hold" \
    "capture register of the worst setup path"]
# a search frees the paths of the one before, so each path's figures are taken at once
set worst_read ""
foreach macro $macros {
    set dout [get_pins -of_objects $macro -filter "name =~ A_DOUT*"]
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -through $dout -group_path_count 1]
        if {[llength $ends] != 1} {
            error "grade_paths: no $side path from [get_full_name $macro] A_DOUT"
        }
        set path [lindex $ends 0]
        set read_slack($side) [get_property $path slack]
        if {$side eq "max"} {
            set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
            set access [expr {[get_property [lindex [get_property $path points] 0] arrival] - [clock_arrival $macro max]}]
        }
    }
    if {![string match u_acq.capture* $capture]} {
        error "grade_paths: A_DOUT of [get_full_name $macro] ends at $capture"
    }
    foreach side {max min} {
        set inputs [get_pins -of_objects $macro -filter "direction == input && name != A_CLK && name != A_BIST_CLK"]
        set slacks [lsearch -all -inline -not -regexp [lmap pin $inputs { slack_of $pin $side }] {^$|e\+}]
        set input_slack($side) [tcl::mathfunc::min {*}$slacks]
    }
    puts $file [format "%-28s %9.3f %9.3f %9.3f %9.3f %9.3f  %s" [get_full_name $macro] $read_slack(max) $read_slack(min) \
        $access $input_slack(max) $input_slack(min) $capture]
    if {$worst_read eq "" || $read_slack(max) < $worst_read} {
        set worst_read $read_slack(max)
        set worst_dout $dout
    }
}

# the BIST read is timed from A_CLK alone; A_BIST_CLK is the same net, so its arrival is given beside A_CLK's
puts $file ""
puts $file "clock arrival at each macro's A_CLK and A_BIST_CLK, late, ns"
puts $file [format "%-28s %9s %9s %9s" macro A_CLK A_BIST_CLK difference]
foreach macro $macros {
    set arrivals [lmap name {A_CLK A_BIST_CLK} { get_property [get_pins -of_objects $macro -filter "name == $name"] arrival_max_rise }]
    puts $file [format "%-28s %9.3f %9.3f %9.3f" [get_full_name $macro] {*}$arrivals [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]]
}

# worst paths, one per endpoint, and the worst path of each stage: a summary of each, then the worst paths in full.
# A pin's arrival is a search of its own and
# frees the paths, so the clock arrivals are taken after the paths are read.
set summaries {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
    lappend summaries [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] \
        [lrange [cell_delays $path] 0 4]]
}
set summaries [lrange [lsort -real -index 0 $summaries] 0 [expr {$path_count - 1}]]
foreach stage {1 2 3 4 5 6 7 8 other} {
    set path [lindex [find_timing_paths -path_delay max -to $worst_pin(max,$stage) -group_path_count 1] 0]
    lappend stage_summaries [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] \
        [lrange [cell_delays $path] 0 4]]
}
foreach {title list} [list "worst setup path of each stage" $stage_summaries \
        "worst $path_count setup paths" $summaries] {
    puts $file ""
    puts $file "$title: slack, stage of the endpoint, start, end, launch and capture clock arrival (late, early), the\
        five slowest cells"
    foreach summary $list {
        lassign $summary slack start end delays
        set launch [expr {[owner $start] eq "" ? "port" : [format %.3f [clock_arrival [owner $start] max]]}]
        set capture [expr {[owner $end] eq "" ? "port" : [format %.3f [clock_arrival [owner $end] min]]}]
        puts $file [format "%9.3f  %-5s %s -> %s, clock %s ns, %s ns" $slack [stage_of [get_full_name $end]] \
            [get_full_name $start] [get_full_name $end] $launch $capture]
        foreach delay $delays {
            puts $file [format "%20.3f  %s (%s)" {*}$delay]
        }
    }
}
sta::redirect_string_begin
foreach summary $summaries {
    report_checks -path_delay max -through [lindex $summary 1] -to [lindex $summary 2] -fields {fanout cap slew} -digits 3
}
report_checks -path_delay max -through $worst_dout -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 3
set full [sta::redirect_string_end]
puts $file ""
puts $file "the worst $path_count setup paths, the worst SRAM read path and the worst hold path in full"
puts $file $full
close $file
