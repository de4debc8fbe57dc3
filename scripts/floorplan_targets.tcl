# CI check of the floorplan and scan targets on a saved layout (STAGE floorplan or place) of a variant (VARIANT ctr,
# compact or pair), and of the flow's routing layers: the variant's outline (ctr: the outline frozen at RTL freeze,
# 2:1, sized for 53 % starting utilization; compact: the derivative's, 2:1, at most 1,450,000 um2; pair: the memory
# derivative's, 2:1, at most the compact die), memory rows and orientation for the design's SRAM_COUNT macros,
# keep-outs, pin sides, nine scan chains
read_db $::env(DATABASE)
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set file [open $::env(REPORT) w]
puts $file "floorplan and scan targets, $stage stage, $::env(DATABASE)"

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc note {text} {
    puts $::file $text
}

# outline: die twice as wide as high, equal to the variant's outline, core inside it
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
note [format "die %.2f x %.2f um, ratio %.4f" [microns [$die dx]] [microns [$die dy]] $ratio]
if {abs($ratio - 2.0) > 0.002} {
    lappend faults [format "die ratio %.4f, not 2:1" $ratio]
}
note [format "core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
# each variant's outline as the plan gives it (RTL freeze and outline; Compact derivative, Outline and core) or as
# flow/variants/pair.tcl derives it
set outlines {
    ctr     {die {1844.64 922.32} core {1810.08 899.64}}
    compact {die {1701.12 850.50} core {1666.56 827.82}}
    pair    {die {1679.04 839.16} core {1644.48 816.48}}
}
set variant $::env(VARIANT)
if {![dict exists $outlines $variant]} {
    error "floorplan_targets: no outline for variant $variant"
}
foreach name {die core} {
    set box [set $name]
    lassign [dict get $outlines $variant $name] width height
    if {abs([microns [$box dx]] - $width) > 0.005 || abs([microns [$box dy]] - $height) > 0.005} {
        lappend faults [format "%s %.2f x %.2f um, not variant %s's %.2f x %.2f um" $name [microns [$box dx]] \
            [microns [$box dy]] $variant $width $height]
    }
}
set ceilings {compact 1450000.0 pair 1446803.0}
if {[dict exists $ceilings $variant] && [microns [$die dx]] * [microns [$die dy]] > [dict get $ceilings $variant]} {
    lappend faults [format "die %.1f um2, over %.0f um2" [expr {[microns [$die dx]] * [microns [$die dy]]}] \
        [dict get $ceilings $variant]]
}

# starting utilization: cells with scan flops and memories over the core, at the floorplan. The frozen outline
# gave 52.98 % on the RTL of the freeze; a later RTL change moves this figure and not the outline.
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
    note [format "starting utilization %.2f %% (the frozen outline gave 52.98 %% on the RTL of the freeze)" $utilization]
}

# memories: the design's SRAM_COUNT macros by index (the last [N] of the name), the first half, rounded up, north in
# R0 and the rest south in MX, flush with the core's north and south edges, each row flush with the east edge,
# neighbours 20 um apart at least, the south row's columns under the north row's east columns
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set indices [regexp -all -inline {\\?\[(\d+)\\?\]} [$inst getName]]
        if {[llength $indices]} {
            set memory([lindex $indices end]) $inst
        }
        lappend memories $inst
    }
}
set count $::env(SRAM_COUNT)
if {[llength $memories] != $count} {
    lappend faults "[llength $memories] memories, not $count"
}
set north_count [expr {($count + 1) / 2}]
for {set index 0} {$index < $count} {incr index} {
    if {![info exists memory($index)]} {
        lappend faults "no memory of index $index"
        continue
    }
    set inst $memory($index)
    set box [$inst getBBox]
    set north [expr {$index < $north_count}]
    set last [expr {$north ? $north_count - 1 : $count - 1}]
    set orient [$inst getOrient]
    note [format "memory %d (%s) at %.2f %.2f, %s" $index [$inst getName] [microns [$box xMin]] [microns [$box yMin]] $orient]
    if {$orient ne ($north ? "R0" : "MX")} {
        lappend faults "memory $index is $orient"
    }
    if {$north && [$box yMax] != [$core yMax] || !$north && [$box yMin] != [$core yMin]} {
        lappend faults "memory $index is not flush with the core's [expr {$north ? "north" : "south"}] edge"
    }
    if {$index == $last && [$core xMax] - [$box xMax] > 0.48 * $dbu} {
        lappend faults "memory $index is not flush with the core's east edge"
    }
    if {$index != $last && [info exists memory([expr {$index + 1}])]} {
        set gap [microns [expr {[[$memory([expr {$index + 1}]) getBBox] xMin] - [$box xMax]}]]
        note [format "memories %d and %d are %.2f um apart" $index [expr {$index + 1}] $gap]
        if {$gap < 20.0} {
            lappend faults [format "memories %d and %d are %.2f um apart" $index [expr {$index + 1}] $gap]
        }
    }
    # a south macro lies under the north macro as many places from the east end
    set above [expr {$index - $count + $north_count}]
    if {!$north && [info exists memory($above)] && [[$memory($above) getBBox] xMin] != [$box xMin]} {
        lappend faults "memory $index is not in the column of memory $above"
    }
}

# keep-outs: no row and no standard cell within 10 um of a memory
set keep_out [expr {10 * $dbu}]
foreach inst $memories {
    set box [$inst getBBox]
    set near 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$row_box yMax]} {
            incr near
        }
    }
    if {$near} {
        lappend faults "$near rows lie within 10 um of [$inst getName]"
    }
}
set near 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell_box [$inst getBBox]
    foreach memory_inst $memories {
        set box [$memory_inst getBBox]
        if {[$cell_box xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$cell_box xMax] &&
            [$cell_box yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$cell_box yMax]} {
            incr near
        }
    }
}
note "cells within 10 um of a memory: $near"
if {$near} {
    lappend faults "$near cells lie within 10 um of a memory"
}

# pins: channelizer west and equalizers east on Metal3, the rest south on Metal2 or Metal4, none north
set sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength $pins]} {
        lappend faults "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side north
    }
    if {[string match in_* $name]} {
        set want {west Metal3}
    } elseif {[string match out_* $name]} {
        set want {east Metal3}
    } else {
        set want [list south [expr {$layer in {Metal2 Metal4} ? $layer : "Metal2 or Metal4"}]]
    }
    if {[list $side $layer] ne $want} {
        lappend faults "port $name on the $side edge on $layer, not [join $want { on }]"
    }
    dict incr sides $side
}
note "pins by edge: $sides"

# scan chains, once stitched: nine, each from scan_in[N] to scan_out[N], every scan flop on one; buffers and
# inverters that repair put between the links are followed
proc scan_loads {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    list $flops $ports
}

if {$stage eq "place"} {
    set on_chain 0
    for {set chain 0} {$chain < 9} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {1} {
            lassign [scan_loads $net] flops ports
            if {[llength $flops] > 1} {
                lappend faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            if {![llength $flops]} {
                break
            }
            set last [lindex $flops 0]
            incr length
            if {$length > 10000} {
                lappend faults "chain $chain loops"
                break
            }
            set net [[$last findITerm Q] getNet]
        }
        if {$last eq "" || "scan_out\[$chain\]" ni $ports} {
            lappend faults "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        }
        if {$last ne "" && [regexp {\.stage1(\$|$)} [$last getName]]} {
            lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
        note "chain $chain: $length flops"
        incr on_chain $length
    }
    # spare flip-flops (flow/spares.tcl) stay off the chains
    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
    note "scan flops $scan_flops, on chains $on_chain, spare flip-flops off the chains $spare_flops"
    if {$scan_flops != $on_chain} {
        lappend faults "$on_chain of $scan_flops scan flops are on a chain"
    }
}

# routing layers in the flow's scripts: signals within Metal1 to Metal5
foreach script [glob flow/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {[regexp {set_routing_layers .*-signal\s+(\S+)-(\S+)} $line -> low high] ||
            [regexp -- {-bottom_routing_layer\s+(\S+)\s+-top_routing_layer\s+(\S+)} $line -> low high]} {
            if {$low ni {Metal1 Metal2 Metal3 Metal4 Metal5} || $high ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                lappend faults "$script routes signals on $low to $high"
            }
            note "$script: signals on $low to $high"
        }
    }
    close $handle
}

foreach fault $faults {
    note "FAULT $fault"
}
close $file
if {[llength $faults]} {
    error "floorplan targets: [llength $faults] faults, see $::env(REPORT)"
}
