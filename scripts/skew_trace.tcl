# the pair of register clock pins behind a sign-off run's clock_skew_ns, and the clock path of each stage by stage:
# LAYOUT (a build folder with final.def), SIGNOFF_OUT (a sign-off run of that layout) and REPORT from the environment.
# The sign-off's timing reports give each register's clock arrival (its 'sink' lines); the figure is the spread of
# one clock's sinks at one mode and corner. The script finds that set, takes its earliest and latest sink, and times
# both in its own session, set up from the same run's inputs as the sign-off's session of that mode and corner.
package require json

foreach name {LAYOUT SIGNOFF_OUT REPORT} {
    if {![info exists ::env($name)]} {
        error "skew_trace: $name is not set"
    }
}
set layout $::env(LAYOUT)
set run $::env(SIGNOFF_OUT)
set report $::env(REPORT)
file delete $report

proc need {file} {
    if {![file isfile $file]} {
        error "skew_trace: $file does not exist"
    }
    return $file
}

proc slurp {file} {
    set channel [open [need $file]]
    set text [read $channel]
    close $channel
    return $text
}

# the figure, and the order of the modes as the clocks check of the run lists them (items tree/MODE)
set results [json::json2dict [slurp $run/report.json]]
if {![dict exists $results figures clock_skew_ns]} {
    error "skew_trace: $run/report.json has no figure clock_skew_ns"
}
set figure [dict get $results figures clock_skew_ns]
if {![dict exists $results checks clocks items]} {
    error "skew_trace: $run/report.json has no clocks check with items"
}
set modes {}
foreach item [dict get $results checks clocks items] {
    if {[regexp {^tree/(.+)$} [dict get $item name] -> mode]} {
        lappend modes $mode
    }
}
if {![llength $modes]} {
    error "skew_trace: the clocks check of $run/report.json names no mode (no item tree/MODE)"
}

# each clock's sinks at every mode and corner: {mode corner clock} -> list of {pin ns}
set sets {}
foreach mode $modes {
    set corners [lsort [glob -nocomplain -type d -tails -directory $run/timing/$mode *]]
    if {![llength $corners]} {
        error "skew_trace: $run/timing/$mode holds no corner"
    }
    foreach corner $corners {
        set facts $run/timing/$mode/$corner/sta.tsv
        set lines [split [string trimright [slurp $facts] \n] \n]
        if {[lindex $lines end] ne "end"} {
            error "skew_trace: $facts does not end with its end line: the sign-off's timing session did not finish"
        }
        foreach line $lines {
            if {[string match "sink\t*" $line]} {
                lassign [split $line \t] - clock pin ns
                dict lappend sets [list $mode $corner $clock] [list $pin $ns]
            }
        }
    }
}
if {![dict size $sets]} {
    error "skew_trace: no sta.tsv under $run/timing has a sink line"
}

# the sets whose spread gives the figure; arrivals are written to 1e-6 ns
set matches {}
dict for {key sinks} $sets {
    set sorted [lsort -real -index 1 $sinks]
    set spread [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]
    if {abs($spread - $figure) < 1e-6} {
        lappend matches [list {*}$key $sorted]
    }
}
if {![llength $matches]} {
    error "skew_trace: no clock's sinks at any mode and corner of $run spread by clock_skew_ns = $figure ns"
}
lassign [lindex $matches 0] mode corner clock sinks
lassign [lindex $sinks 0] early_pin early_ns
lassign [lindex $sinks end] late_pin late_ns

# the sign-off's session of that mode and corner: its libraries, parasitics, constraints, variables and root folder
set safe [interp create -safe]
foreach line [split [slurp $run/timing/$mode/$corner/sta.tcl] \n] {
    if {[regexp {^set ::so::(libs|spef|sdc|vars|root|helper) (.*)$} $line -> name value]} {
        set session($name) [$safe eval "set value $value"]
    }
}
foreach line [split [slurp $run/layout/export.tcl] \n] {
    if {[regexp {^set ::so::lefs (.*)$} $line -> value]} {
        set session(lefs) [$safe eval "set value $value"]
    }
}
interp delete $safe
foreach name {libs spef sdc vars root helper lefs} {
    if {![info exists session($name)]} {
        error "skew_trace: the sign-off's scripts in $run name no $name"
    }
}

# a SPEF file with the hierarchy divider of its header, as the sign-off's session reads it
proc read_parasitics {spef} {
    set divider /
    set channel [open [need $spef]]
    for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
        regexp {^\*DIVIDER (\S+)} $line -> divider
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

foreach lib $session(libs) { read_liberty [need $lib] }
foreach lef $session(lefs) { read_lef [need $lef] }
read_def [need $layout/final.def]
read_parasitics $session(spef)
source [need $session(helper)]
set ::clock_tree_built 1
set here [pwd]
dict for {name value} $session(vars) { set ::$name $value; set ::env($name) $value }
cd $session(root)
foreach file $session(sdc) { source [need $file] }
cd $here
foreach one [all_clocks] { if {![$one is_virtual]} { set_propagated_clock $one } }
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $session(spef)

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# the latency of an edge at a pin as the sign-off counts a sink's: midway between the early and the late arrival
proc latency {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
        error "skew_trace: [get_full_name $pin] has no $edge arrival"
    }
    expr {($early + $late) / 2}
}

proc find_pin {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] != 1} {
        error "skew_trace: the sign-off's sink $name is no single pin of $::layout/final.def"
    }
    return $found
}

proc location {instance} {
    lassign [[sta::sta_to_db_inst $instance] getLocation] x y
    format "%.1f,%.1f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# the net into a pin: its driver (a cell's output or an input port), fanout, wire capacitance in fF, the half
# perimeter of its pins' box in um, and its name
proc net_into {pin} {
    set net [get_nets -of_objects $pin]
    set drivers {}
    set loads 0
    foreach port [get_ports -quiet -of_objects $net] {
        if {[sta::port_direction $port] eq "input"} {
            lappend drivers [sta::get_port_pin_error port $port]
        }
    }
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set one [$pins next]
        if {[sta::pin_direction $one] in {output tristate bidirect}} {
            lappend drivers $one
        } else {
            incr loads
        }
    }
    $pins finish
    if {[llength $drivers] != 1} {
        error "skew_trace: net [get_full_name $net] into [get_full_name $pin] has [llength $drivers] drivers"
    }
    set cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    set box [[sta::sta_to_db_net $net] getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $::dbu}]
    list [lindex $drivers 0] $loads $cap $span [get_full_name $net]
}

# the one input of a clock tree cell that a clock reaches
proc clock_input {instance} {
    set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
    set clocked [lmap input $inputs { if {![sta::is_clock $input]} continue; set input }]
    if {[llength $clocked] != 1} {
        error "skew_trace: [get_full_name $instance] has [llength $clocked] clock inputs"
    }
    lindex $clocked 0
}

# the clock path into a sink pin, from the clock port on: one row per driver, with its input and output latency
# and the net it drives toward the sink
proc clock_path {sink edge} {
    set rows {}
    set pin $sink
    set pin_edge $edge
    while {1} {
        lassign [net_into $pin] driver loads cap span
        set wire [expr {[latency $pin $pin_edge] - [latency $driver $pin_edge]}]
        if {[$driver is_top_level_port]} {
            set rows [linsert $rows 0 [list [get_full_name $driver] port -- -- [latency $driver $pin_edge] 0 \
                $wire $loads $cap $span [get_full_name $driver]]]
            break
        }
        set instance [$driver instance]
        set view [$instance liberty_cell]
        if {$view ne "NULL" && [$view is_inverter]} {
            set pin_edge [expr {$pin_edge eq "rise" ? "fall" : "rise"}]
        }
        set input [clock_input $instance]
        set in [latency $input $pin_edge]
        set out [latency $driver $pin_edge]
        set rows [linsert $rows 0 [list [get_full_name $instance] [get_property $instance ref_name] \
            [location $instance] [get_full_name $input] $in [expr {$out - $in}] $wire $loads $cap $span \
            [get_full_name $driver]]]
        set pin $input
        if {[llength $rows] > 100} {
            error "skew_trace: the clock path into [get_full_name $sink] has over 100 stages"
        }
    }
    return $rows
}

# a sink's active edge: the one whose latency is the sign-off's figure for it
proc active_edge {pin ns} {
    foreach edge {rise fall} {
        if {![catch {latency $pin $edge} at] && abs($at - $ns) < 0.0005} {
            return $edge
        }
    }
    error "skew_trace: this session does not repeat the sign-off's latency of [get_full_name $pin] ($ns ns)"
}

# the clock tree cells above a pin, the clock port's side first, remembered by net
proc cells_above {pin} {
    lassign [net_into $pin] driver - - - net
    if {![info exists ::cells_of($net)]} {
        if {[$driver is_top_level_port]} {
            set ::cells_of($net) {}
        } else {
            set instance [$driver instance]
            set ::cells_of($net) [concat [cells_above [clock_input $instance]] [list [get_full_name $instance]]]
        }
    }
    return $::cells_of($net)
}

proc is_repeater {name} {
    if {![info exists ::repeater($name)]} {
        set view [[get_cells $name] liberty_cell]
        set ::repeater($name) [expr {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])}]
    }
    return $::repeater($name)
}

# adds a sink to a group of a table: its latency, its place, and the cells from the group's cell to it
proc add_sink {table key ns x y stages} {
    upvar $table groups
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create times {} xs {} ys {} depth 0]
    }
    dict with groups $key {
        lappend times $ns
        lappend xs $x
        lappend ys $y
        set depth [expr {max($depth, $stages)}]
    }
}

# one line of a table: the group's name, the rising-edge latency at its cell's clock input, and its sinks
proc group_line {format name group} {
    set times [dict get $group times]
    set xs [dict get $group xs]
    set ys [dict get $group ys]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set in --
    if {$name ne "--"} {
        set in [format %.4f [latency [clock_input [get_cells $name]] rise]]
    }
    set depth [dict get $group depth]
    format $format $name $in [llength $times] [expr {$depth > 0 ? $depth : "--"}] [format %.4f $low] \
        [format %.4f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [format %.4f $high] \
        [format %.4f [expr {$high - $low}]] [format "%.0f x %.0f" \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc latest_first {groups} {
    lsort -real -decreasing -index 1 [lmap {name group} $groups { list $name [tcl::mathfunc::max {*}[dict get $group times]] }]
}

set out {}
lappend out "clock skew trace: layout $layout, sign-off run $run"
lappend out [format "clock_skew_ns %.6f: spread of the %d sinks of clock %s, mode %s, corner %s" \
    $figure [llength $sinks] $clock $mode $corner]
foreach other [lrange $matches 1 end] {
    lassign $other other_mode other_corner other_clock other_sinks
    set same [expr {[lindex $other_sinks 0 0] eq $early_pin && [lindex $other_sinks end 0] eq $late_pin}]
    lappend out "  the same spread: clock $other_clock, mode $other_mode, corner $other_corner,\
        [expr {$same ? "the same pair" : "another pair, not traced: [lindex $other_sinks 0 0] and [lindex $other_sinks end 0]"}]"
}
lappend out "this session: $layout/final.def, [join [concat $session(sdc) [list $session(spef)]] {, }]"
lappend out "sign-off's sink latencies (midway between early and late arrival), ns:"
foreach row [concat [lrange $sinks 0 4] [list {...}] [lrange $sinks end-4 end]] {
    lappend out [expr {$row eq "..." ? "  ..." : [format "  %.6f  %s" [lindex $row 1] [lindex $row 0]]}]
}

lappend out ""
lappend out "columns: in ns, latency at the cell's clock input; cell ns, from it to the cell's output; wire ns, from the"
lappend out "output to the next cell's input or the sink; fanout, wire fF and span um (half perimeter of its pins' box), of"
lappend out "the net that the cell drives toward the sink"
set format "%3s  %-44s %-16s %-15s %9s %9s %9s %6s %8s %8s"
foreach {role name ns} [list earliest $early_pin $early_ns latest $late_pin $late_ns] {
    set pin [find_pin $name]
    set edge [active_edge $pin $ns]
    set path($role) [clock_path $pin $edge]
    lappend out ""
    lappend out [format "%s sink %s: sign-off %.6f ns, this session %.6f ns, %s edge, %d stages" \
        $role $name $ns [latency $pin $edge] $edge [llength $path($role)]]
    lappend out [format $format lvl instance master "x,y um" "in ns" "cell ns" "wire ns" fanout "wire fF" "span um"]
    set level 0
    foreach row $path($role) {
        lassign $row instance master at input in cell wire loads cap span
        lappend out [format $format $level $instance $master $at [format %.4f $in] [format %.4f $cell] \
            [format %.4f $wire] $loads [format %.1f $cap] [format %.1f $span]]
        incr level
    }
    lappend out [format "    sink %s at %.4f ns" $name [latency $pin $edge]]
    set pins {}
    foreach row [lrange $path($role) 1 end] {
        lappend pins [lindex $row 3] [lindex $row 10]
    }
    set path_pins($role) [concat $pins [list $name]]
}

# where the two paths part, and what each takes from there
set common 0
foreach a $path(earliest) b $path(latest) {
    if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} break
    incr common
}
lappend out ""
if {$common == 0} {
    lappend out "the two paths share no stage"
} else {
    set shared [lindex $path(earliest) $common-1]
    lappend out [format "the paths share levels 0 to %d and part at the output of %s (%s), %.4f ns" \
        [expr {$common - 1}] [lindex $shared 0] [lindex $shared 1] [expr {[lindex $shared 4] + [lindex $shared 5]}]]
}
foreach role {earliest latest} {
    set cells 0.0
    set wires 0.0
    set stages [lrange $path($role) $common end]
    if {$common > 0} {
        set wires [lindex $path($role) $common-1 6]
    }
    foreach row $stages {
        set cells [expr {$cells + [lindex $row 5]}]
        set wires [expr {$wires + [lindex $row 6]}]
    }
    set part($role) [expr {$cells + $wires}]
    lappend out [format "  %-8s from there: %d stages, cells %.4f ns, wires %.4f ns, together %.4f ns" \
        $role [llength $stages] $cells $wires $part($role)]
}
lappend out [format "  difference %.4f ns (clock_skew_ns %.4f ns)" [expr {$part(latest) - $part(earliest)}] $figure]

# every sink's group in two tables: by the cell below the point where the pair's paths part, and by the nearest cell
# above it that is neither a buffer nor an inverter (a clock gate), or none; each with the sinks' sign-off latencies
# and their box in um
set branch [expr {$common > 0 ? [lindex $path(earliest) $common-1 0] : ""}]
set by_branch {}
set by_gate {}
foreach row $sinks {
    lassign $row name ns
    set pin [find_pin $name]
    set cells [cells_above $pin]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set at [lsearch -exact $cells $branch]
    if {$branch ne "" && $at >= 0} {
        set child [expr {$at + 1 < [llength $cells] ? [lindex $cells $at+1] : [get_full_name [$pin instance]]}]
        add_sink by_branch $child $ns $x $y [expr {max(1, [llength $cells] - $at - 1)}]
    } elseif {$branch ne ""} {
        add_sink by_branch -- $ns $x $y 0
    }
    set gate --
    set depth [llength $cells]
    for {set i [expr {[llength $cells] - 1}]} {$i >= 0} {incr i -1} {
        if {![is_repeater [lindex $cells $i]]} {
            set gate [lindex $cells $i]
            set depth [expr {[llength $cells] - $i}]
            break
        }
    }
    add_sink by_gate $gate $ns $x $y $depth
}

set format "%-44s %9s %5s %6s %9s %9s %9s %9s %15s"
set heading [list "in ns" sinks stages "min ns" "mean ns" "max ns" "spread" "box x by y"]
lappend out ""
lappend out "columns: in ns, rising-edge latency at the cell's clock input; stages, most cells from it to a sink, itself"
lappend out "included; min, mean, max and spread of the sinks' sign-off latencies; box, the sinks' extent in um"
if {$branch ne ""} {
    lappend out ""
    lappend out "sinks by the cell below $branch that leads to them, latest first (-- for sinks elsewhere)"
    lappend out [format $format cell {*}$heading]
    foreach entry [latest_first $by_branch] {
        lappend out [group_line $format [lindex $entry 0] [dict get $by_branch [lindex $entry 0]]]
    }
}
lappend out ""
lappend out "pins of the earliest path: $path_pins(earliest)"
lappend out "pins of the latest path: $path_pins(latest)"
lappend out "branch cells: [lmap entry [latest_first $by_branch] { if {[lindex $entry 0] eq "--"} continue; lindex $entry 0 }]"
lappend out ""
lappend out "sinks by the clock gate above them, latest first (-- for none; stages then count from the clock port)"
lappend out [format $format gate {*}$heading]
foreach entry [latest_first $by_gate] {
    lappend out [group_line $format [lindex $entry 0] [dict get $by_gate [lindex $entry 0]]]
}

set channel [open $report w]
puts $channel [join $out \n]
close $channel
