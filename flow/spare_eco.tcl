# metal-only ECO stage of the block: procedures that take spare cells (flow/spares.tcl) by name and place, connect
# their pins, and reroute only the nets whose pins changed. No cell is added, removed, moved or resized.
#
# An ECO script sources flow/setup.tcl, flow/report.tcl and this file in the layout tool, reads the routed final
# database of a base build with its constraints, and starts incremental global routing (global_route
# -start_incremental) before its first change, because eco_reroute ends it. It finds the nets to change by
# eco_port_net and eco_register_q, takes spares near the logic (eco_pattern_centre, eco_take, with the clock for a
# flip-flop), wires them by eco_connect, eco_drive and eco_room, and calls eco_reroute. It then compares eco_cells
# before and after, so that an added, moved or resized cell fails the ECO, and saves its own final stage.
# eco/apb_address.tcl of release 1.1 (08e76ce) is such a script, run by that release's make eco_finish. No make
# target runs this file in release 1.2, whose full-layer layout takes that change from the RTL.

set ::eco_used {}
set ::eco_nets {}
set ::eco_log {}
set ::eco_fanout 8             ;# the cells' fanout limit

proc eco_block {} { ord::get_db_block }

proc eco_note {text} {
    lappend ::eco_log $text
    puts "eco: $text"
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# centre of the cells whose names match a pattern, in dbu
proc eco_pattern_centre {pattern} {
    set x 0
    set y 0
    set n 0
    foreach inst [[eco_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [eco_centre $inst] cx cy
            incr x $cx
            incr y $cy
            incr n
        }
    }
    if {$n == 0} {
        error "eco: no cell matches $pattern"
    }
    list [expr {$x / $n}] [expr {$y / $n}]
}

proc eco_touch {net} {
    if {$net ne "NULL" && $net ni $::eco_nets} {
        lappend ::eco_nets $net
    }
}

# the unused spare of a kind (spare_*_<kind><n>) nearest to the point x y (dbu); clock, if given, is the clock
# that must reach its CLK pin
proc eco_take {kind x y {clock ""}} {
    if {![info exists ::eco_spares]} {
        set ::eco_spares [lmap inst [[eco_block] getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]
    }
    set best ""
    set best_distance 0
    foreach inst $::eco_spares {
        set name [$inst getName]
        if {![regexp "^spare_\[a-z0-9\]+_${kind}\[0-9\]+\$" $name] || $name in $::eco_used} {
            continue
        }
        if {$clock ne ""} {
            set clocks [get_property [get_pins $name/CLK] clocks]
            if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
                continue
            }
        }
        lassign [eco_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no unused spare of kind $kind[expr {$clock ne "" ? " on $clock" : ""}]"
    }
    lappend ::eco_used [$best getName]
    # spares are don't-touch against repair; a used one is logic like any other
    $best setDoNotTouch 0
    eco_note [format "take %s (%s) at %.1f %.1f um, %.1f um from the target" [$best getName] \
        [[$best getMaster] getName] {*}[lmap v [eco_centre $best] { expr {$v / 1000.0} }] [expr {$best_distance / 1000.0}]]
    return $best
}

# a pin of a spare (or of a design cell) onto a net: off its tie or old net first
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
    }
    eco_touch $old
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
}

# a new net driven by a spare's output pin
proc eco_drive {inst pin name} {
    set net [odb::dbNet_create [eco_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    eco_connect $inst $pin $net
    return $net
}

proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] has no output"
}

proc eco_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# a net that carries the same signal and can take n more loads: the net itself, or a spare buffer's output
proc eco_room {net n x y name} {
    if {[eco_loads $net] + $n <= $::eco_fanout} {
        return $net
    }
    set buffer [eco_take buf $x $y]
    eco_connect $buffer A $net
    eco_note "[$net getName] has [eco_loads $net] loads: $n more through [$buffer getName]"
    eco_drive $buffer X $name
}

# the net that a port's input buffer drives, or the port's net if it drives logic itself
proc eco_port_net {port} {
    set bterm [[eco_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    set logic {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend logic $iterm
        }
    }
    if {[llength $logic] == 1} {
        set inst [[lindex $logic 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# the output net of a register, found by the RTL name that synthesis keeps as the instance's prefix
proc eco_register_q {prefix} {
    set found {}
    foreach inst [[eco_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $prefix*"
    }
    set inst [lindex $found 0]
    return [list $inst [[$inst findITerm Q] getNet]]
}

# metal-only reroute: the touched nets lose their wires and are routed again along new guides, with the router's
# options of the base layout; cells stay where they are
proc eco_reroute {} {
    foreach net $::eco_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    eco_note "[llength $::eco_nets] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $::reports/eco_apb_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed 1
}

# cells of the database, by name, with master and place: the record that no cell was added, moved or resized
proc eco_cells {} {
    set cells {}
    foreach inst [[eco_block] getInsts] {
        lappend cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
