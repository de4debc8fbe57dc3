# clock latencies of a saved stage of the flow, beside a sign-off skew trace (scripts/skew_trace.tcl): DATABASE (a
# stage's .odb), SPEF (a file, or 'estimate' for the placement estimate), SDC, SRAM_CELL, CLOCK, TRACE (a report of
# scripts/skew_trace.tcl on the same layout: the pins of its two clock paths and its branch cells) and REPORT from the
# environment. A latency
# is counted as the sign-off counts a sink's: midway between the early and late arrival of the rising edge, here at
# the slow corner; the registers are those that the sign-off's helper (sourced by the constraints) finds, memories
# left out.
foreach name {DATABASE SPEF SDC SRAM_CELL CLOCK TRACE REPORT} {
    if {![info exists ::env($name)]} {
        error "stage_skew: $name is not set"
    }
}
foreach name {DATABASE SDC TRACE} {
    if {![file isfile $::env($name)]} {
        error "stage_skew: $name $::env($name) does not exist"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(SRAM_CELL)_slow_1p08V_125C.lib
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
} elseif {[file isfile $::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
} else {
    error "stage_skew: SPEF $::env(SPEF) does not exist"
}
set clock $::env(CLOCK)

# the trace's lists: pins of its earliest and latest clock path, and the cells below the point where they part
set channel [open $::env(TRACE)]
set trace [read $channel]
close $channel
foreach {key pattern} {early {pins of the earliest path: } late {pins of the latest path: } branches {branch cells: }} {
    if {![regexp -line "^$pattern\(.*\)\$" $trace -> list($key)] || ![llength $list($key)]} {
        error "stage_skew: $::env(TRACE) has no line '$pattern...'"
    }
}
set block [ord::get_db_block]

# the latency of the clock's rising edge at a pin, or "" where it does not reach the pin
proc latency {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp "\\($::clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# the tree cells above a pin, the clock port's side first, remembered by net
proc cells_above {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![info exists ::cells_of($name)]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            set ::cells_of($name) {}
        } else {
            set cell [get_cells -of_objects [lindex $drivers 0]]
            # a gate's enable carries data of the same clock: its clock input is the one that Liberty marks
            set inputs [lmap input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[latency $input] eq ""} continue
                set input
            }]
            if {[llength $inputs] > 1} {
                set inputs [lmap input $inputs { if {![get_property $input is_clock]} continue; set input }]
            }
            if {[llength $inputs] != 1} {
                error "stage_skew: [get_full_name $cell] has [llength $inputs] inputs that $::clock reaches"
            }
            set ::cells_of($name) [concat [cells_above [lindex $inputs 0]] [list [get_full_name $cell]]]
        }
    }
    return $::cells_of($name)
}

set found [::clock_arrival::sinks $clock]
if {[dict size $found] != 1} {
    error "stage_skew: the session holds [dict size $found] corners of $clock sinks, not one"
}
set sinks {}
dict for {pin ns} [lindex $found 1] {
    set name [get_full_name $pin]
    if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} continue
    lappend sinks [list $name $ns]
}
if {![llength $sinks]} {
    error "stage_skew: $clock reaches no register"
}
set sinks [lsort -real -index 1 $sinks]

set out {}
lappend out "clock latencies of $::env(DATABASE), $parasitics, corner slow, clock $clock, rising edge, midway"
lappend out [format "%d registers: earliest %.4f ns %s, latest %.4f ns %s, spread %.4f ns" [llength $sinks] \
    [lindex $sinks 0 1] [lindex $sinks 0 0] [lindex $sinks end 1] [lindex $sinks end 0] \
    [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]]
lappend out ""
foreach {key role} {early earliest late latest} {
    lappend out "pins of the trace's $role path, ns:"
    foreach name $list($key) {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1 || [set at [latency $pin]] eq ""} {
            error "stage_skew: $clock does not reach pin $name"
        }
        lappend out [format "  %-50s %.4f" $name $at]
    }
}
lappend out ""
lappend out "registers below each branch cell: count, min, mean, max ns"
foreach branch $list(branches) {
    set times {}
    foreach row $sinks {
        if {$branch in [cells_above [get_pins [lindex $row 0]]]} {
            lappend times [lindex $row 1]
        }
    }
    if {![llength $times]} {
        error "stage_skew: no register of $clock lies below $branch"
    }
    lappend out [format "  %-44s %5d %9.4f %9.4f %9.4f" $branch [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set channel [open $::env(REPORT) w]
puts $channel [join $out \n]
close $channel
