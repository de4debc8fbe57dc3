# setup slack at the slow corner or hold slack at the fast corner (CHECK, CORNER) of the routed layout in one mode
# (MODE, SDC) on sign-off's extraction and on the flow's, endpoint by endpoint, with the nets of each endpoint's worst
# path

set check $::env(CHECK)
if {![dict exists {setup slow hold fast} $check] || [dict get {setup slow hold fast} $check] ne $::env(CORNER)} {
    error "CHECK $check at CORNER $::env(CORNER): setup is timed at the slow corner, hold at the fast one"
}
set delay [dict get {setup max hold min} $check]
set mode $::env(MODE)
# the flow's corners (flow/setup.tcl), since flow/extraction.tcl reads the slow one in every session; only CORNER is
# timed
define_corners slow fast
source scripts/load_corner.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count $::env(ENDPOINTS)

# wire length and length per routing layer of a routed net, in um
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list 0.0 {}]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    array set length {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {![info exists length($layer)]} {
            set length($layer) 0
        }
        set length($layer) [expr {$length($layer) + [$shape getLength]}]
    }
    set total 0.0
    set layers {}
    foreach layer [lsort [array names length]] {
        set um [expr {double($length($layer)) / $::dbu}]
        set total [expr {$total + $um}]
        lappend layers [format %s:%.1f $layer $um]
    }
    return [list $total [join $layers ,]]
}

# clock arrival at the register or memory that launches from this pin; 0 for an input port. The pin's arrival is the
# latest (setup) or earliest (hold) over both corners, which is the slow corner's or the fast one's, since every cell
# is slower in the slow corner's libraries.
proc launch_latency {pin} {
    if {[$pin is_top_level_port]} {
        return 0.0
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[sta::is_clock $other]} {
            return [get_property $other arrival_${::delay}_rise]
        }
    }
    error "no clock pin launches [sta::get_full_name $pin]"
}

# times of a path in ns: slack, data arrival, launch and capture clock latency; the path's pins; and for each net on
# it the net, driver, load and the arrival difference between driver and load
proc path_times {path} {
    set pins {}
    set nets {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e9}]
        lappend pins $pin
        if {$previous ne "" && [$pin is_load]} {
            lassign $previous driver driven
            # a port has no net of its own in the timer: an output port's net is its driver's
            set net [sta::get_full_name [expr {[$pin is_top_level_port] ? [$driver net] : [$pin net]}]]
            lappend nets [list $net [sta::get_full_name $driver] [sta::get_full_name $pin] [expr {$arrival - $driven}]]
        }
        set previous [expr {[$pin is_driver] ? [list $pin $arrival] : ""}]
    }
    return [dict create slack [expr {[$path slack] * 1e9}] arrival [expr {[$path data_arrival_time] * 1e9}] \
        launch [launch_latency [lindex $pins 0]] capture [expr {[$path target_clk_delay] * 1e9}] pins $pins nets $nets]
}

# the worst path through the same pins, in the parasitics read last
proc same_path {pins} {
    set through {}
    foreach pin [lrange $pins 0 end-1] {
        lappend through -through $pin
    }
    set paths [find_timing_paths -corner $::corner -path_delay $::delay {*}$through -to [lindex $pins end]]
    if {[llength $paths] == 0} {
        error "no path through the pins of [sta::get_full_name [lindex $pins end]]"
    }
    return [lindex [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]] 0 1]
}

# the worst slack of the endpoint over its path groups, in ns
proc endpoint_slack {pin} {
    set slacks [lmap path [find_timing_paths -corner $::corner -path_delay $::delay -to $pin] { $path slack }]
    if {[llength $slacks] == 0} {
        error "[sta::get_full_name $pin] has no $::check path"
    }
    return [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]
}

# (b) sign-off's parasitics of the corner, read by load_corner.tcl: the worst endpoints over every path group, each
# once, since an endpoint of a crossing also ends paths of its own clock
set ends {}
foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] {
    lappend ends [list [$path slack] $path]
}
array set seen {}
set ends [lmap end [lsort -real -index 0 $ends] {
    set pin [[lindex $end 1] pin]
    if {[info exists seen($pin)]} continue
    set seen($pin) 1
    set end
}]
set ends [lrange $ends 0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
    error "only [llength $ends] $check endpoints, $count asked for"
}
set rows {}
foreach end $ends {
    set path [lindex $end 1]
    set pin [$path pin]
    set times [path_times $path]
    dict set times worst [dict get $times slack]
    lappend rows [dict create pin $pin name [sta::get_full_name $pin] role [$path check_role] b $times]
}
puts "correlate: [llength $rows] endpoints, sign-off's slack [format %.3f [dict get [lindex $rows 0] b slack]] to\
    [format %.3f [dict get [lindex $rows end] b slack]] ns"

# the endpoint's worst slack and the times of sign-off's worst path, in the parasitics read last
proc time_again {key} {
    set kept {}
    foreach row $::rows {
        set times [path_times [same_path [dict get $row b pins]]]
        if {[llength [dict get $times nets]] != [llength [dict get $row b nets]]} {
            error "[dict get $row name]: the path has other nets in ($key)"
        }
        dict set times worst [endpoint_slack [dict get $row pin]]
        dict set row $key $times
        lappend kept $row
    }
    set ::rows $kept
}

# (a) the SPEF file that the flow wrote, read as written, with the constraints' derates alone
read_spef -corner $corner $::env(FLOW_SPEF)
time_again a

# (c) the routed wires extracted and read by the flow's own procedure, where one is named: scaled at the slow corner,
# and at the fast one by the layout's variant (VARIANT, flow/variants)
set extraction [expr {[info exists ::env(FLOW_EXTRACTION)] ? $::env(FLOW_EXTRACTION) : ""}]
if {$extraction ne ""} {
    source flow/variants/$::env(VARIANT).tcl
    source $extraction
    extract_wires $::env(EXTRACTION_SPEF)
    time_again c
}

# one line per net of each worst path; the endpoint's columns repeat on each of its nets
set file [open $::env(TABLE) w]
puts $file "# generated by scripts/correlate.tcl: check $check, corner $corner, mode $mode, constraints $::env(SDC),\
    (a) $::env(FLOW_SPEF), (b) $::env(SPEF),\
    (c) [expr {$extraction eq "" ? "not timed" : "extract_wires of $extraction"}];\
    times in ns, lengths in um; slack is the endpoint's worst, the other times are of (b)'s worst path"
set columns {rank endpoint check startpoint slack_a slack_b slack_c difference_a_b difference_c_b}
foreach time {arrival launch capture} {
    lappend columns ${time}_a ${time}_b
}
lappend columns net driver load delay_a delay_b length_um fanout layers
puts $file [join $columns \t]
set rank 0
foreach row $rows {
    incr rank
    set slack_b [dict get $row b worst]
    set slack_c [expr {[dict exists $row c] ? [format %.4f [dict get $row c worst]] : ""}]
    set head [list $rank [dict get $row name] [dict get $row role] [sta::get_full_name [lindex [dict get $row b pins] 0]] \
        [format %.4f [dict get $row a worst]] [format %.4f $slack_b] $slack_c \
        [format %.4f [expr {[dict get $row a worst] - $slack_b}]] \
        [expr {$slack_c eq "" ? "" : [format %.4f [expr {$slack_c - $slack_b}]]}]]
    foreach time {arrival launch capture} {
        lappend head [format %.4f [dict get $row a $time]] [format %.4f [dict get $row b $time]]
    }
    foreach signoff_net [dict get $row b nets] flow_net [dict get $row a nets] {
        lassign $signoff_net net driver load delay_b
        set db_net [$block findNet $net]
        if {$db_net eq "NULL"} {
            error "net $net is not in the database"
        }
        lassign [wire_layers $db_net] length layers
        set fanout [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
        puts $file [join [concat $head [list $net $driver $load [format %.4f [lindex $flow_net 3]] [format %.4f $delay_b] \
            [format %.1f $length] $fanout $layers]] \t]
    }
}
close $file
puts "correlate: wrote $::env(TABLE)"
