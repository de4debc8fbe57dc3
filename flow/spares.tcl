# spare cells in the base layers: groups of gates and one flip-flop, inputs tied, placed over the logic band after
# global placement and scan stitching, so that a later functional fix needs metal masks only.
# Names: spare_<site>_<kind><n> for the spares, spare_<site>_lo<n> and spare_<site>_hi0 for their tie cells, and
# spare_<site>_tielo<n> and spare_<site>_tiehi0 for the tie nets.
# Sites: apb00.. by the APB register bank, west0/1, east0/1 and south0/1 by the port registers of each edge with
# ports, grid00.. on a regular grid whose share of groups follows the placed cell area of each tile.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one group: the kinds a late fix of this block needs; the scan flip-flop is the design's own register cell, so a
# later ECO can also put a used spare onto a chain by metal. Tie cells drive at most 8 inputs (the cells' fanout
# limit); RESET_B is tied high.
set spare_mix {
    inv0 sg13g2_inv_1   inv1 sg13g2_inv_1   buf0 sg13g2_buf_2    buf1 sg13g2_buf_2
    nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
    xor0 sg13g2_xor2_1  aoi0 sg13g2_a21oi_1 oai0 sg13g2_o21ai_1  mux0 sg13g2_mux2_1
    dly0 sg13g2_dlygate4sd3_1 dff0 sg13g2_sdfrbpq_1
}
set spare_tie_fanout 8
set spare_share 0.015          ;# spare cell area over the placed logic's cell area
set spare_apb_groups 12        ;# a 10-bit register with its enable and compare, the widest register-bank fix
set spare_port_groups 2        ;# by the port registers of each edge
set spare_tile_um 200.0        ;# nominal tile of the density grid

proc spare_um {value} { expr {double($value) / $::dbu} }

# centre of a list of instances, in um
proc spare_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set n [llength $insts]
    if {$n == 0} {
        error "spares: no instance to centre a group on"
    }
    list [expr {$x / $n / $::dbu}] [expr {$y / $n / $::dbu}]
}

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] eq "CORE" && ![string match spare_* [$inst getName]]}
}

# one group at (x, y) in um: cells on a row from x, tie cells first; detailed placement legalizes them later
proc spare_group {site x y clock} {
    set loads {}
    set high {}
    set cells {}
    foreach {kind master_name} $::spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $::block $master spare_${site}_$kind]
        lappend cells $inst
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            switch -- [$mterm getName] {
                CLK     { [$inst findITerm CLK] connect [$::block findNet $clock] }
                RESET_B { lappend high [$inst findITerm RESET_B] }
                default { lappend loads [$inst findITerm [$mterm getName]] }
            }
        }
    }
    set ties {}
    foreach {kind master_name pins} [list lo sg13g2_tielo $loads hi sg13g2_tiehi $high] {
        set master [[ord::get_db] findMaster $master_name]
        set output [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]
        for {set i 0} {$i * $::spare_tie_fanout < [llength $pins]} {incr i} {
            set tie [odb::dbInst_create $::block $master spare_${site}_$kind$i]
            set net [odb::dbNet_create $::block spare_${site}_tie$kind$i]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins [expr {$i * $::spare_tie_fanout}] [expr {($i + 1) * $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend ties $tie
            lappend ::spare_nets $net
        }
    }
    # two rows of cells from (x, y), snapped to the row grid
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    set core [$::block getCoreArea]
    set x0 [expr {min([$core xMax] - 40 * $::dbu, max([$core xMin], int(round($x * $::dbu / $site_width)) * $site_width))}]
    set rows [expr {[$core dy] / $row_height}]
    set row0 [expr {min($rows - 2, max(0, int(round(($y * $::dbu - [$core yMin]) / $row_height))))}]
    set offset 0
    set row $row0
    set all [concat $ties $cells]
    foreach inst $all {
        if {$offset > 30 * $::dbu} {
            set offset 0
            incr row
        }
        $inst setLocation [expr {$x0 + $offset}] [expr {[$core yMin] + $row * $row_height}]
        $inst setOrient [[lindex [$::block getRows] $row] getOrient]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    }
    lappend ::spare_sites [list $site $x $y $clock]
    foreach inst $all {
        lappend ::spare_insts $inst
    }
}

# area of one group, ties included, in um2
proc spare_group_area {} {
    set area 0.0
    set tie_area [expr {[[[ord::get_db] findMaster sg13g2_tielo] getWidth] * [[[ord::get_db] findMaster sg13g2_tielo] getHeight]}]
    set inputs 0
    foreach {kind master_name} $::spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B}} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout + 1}]
    expr {($area + $ties * $tie_area) / $::dbu / $::dbu}
}

proc insert_spares {} {
    set ::spare_insts {}
    set ::spare_nets {}
    set ::spare_sites {}
    set core [$::block getCoreArea]

    # placed logic: area, and the cells of the register bank
    set logic_area 0.0
    set bank {}
    set logic {}
    foreach inst [$::block getInsts] {
        if {![spare_is_logic $inst]} {
            continue
        }
        set master [$inst getMaster]
        set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        lappend logic $inst
        if {[string match u_apb.u_regs.* [$inst getName]]} {
            lappend bank $inst
        }
    }
    set group_area [spare_group_area]
    set groups [expr {int(round($::spare_share * $logic_area / $group_area))}]

    # by the register bank: a 4 x 3 grid of groups around its centre, 40 um by 20 um apart
    lassign [spare_centre $bank] bx by
    for {set i 0} {$i < $::spare_apb_groups} {incr i} {
        set x [expr {$bx + (($i % 4) - 1.5) * 40.0}]
        set y [expr {$by + (($i / 4) - 1.0) * 20.0}]
        spare_group [format apb%02d $i] $x $y pclk
    }

    # by the port registers of each edge: the cells on the nets of its ports, the ports' own side
    set edges 0
    array set port_regs {}
    set die [$::block getDieArea]
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set box [$bterm getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } else {
            set edge north
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[spare_is_logic [$iterm getInst]] && [[$iterm getMTerm] getName] in {D Q}} {
                lappend port_regs($edge) [$iterm getInst]
            }
        }
    }
    foreach edge {west east south north} {
        if {![info exists port_regs($edge)]} {
            continue
        }
        lassign [spare_centre [lsort -unique $port_regs($edge)]] px py
        set clock [expr {$edge eq "south" ? "pclk" : "clk_dsp"}]
        for {set i 0} {$i < $::spare_port_groups} {incr i} {
            set step [expr {($i - ($::spare_port_groups - 1) / 2.0) * 40.0}]
            if {$edge eq "south"} {
                spare_group $edge$i [expr {$px + $step}] $py $clock
            } else {
                spare_group $edge$i $px [expr {$py + $step}] $clock
            }
            incr edges
        }
    }

    # the rest on the density grid: each tile gets groups in proportion to its placed cell area (largest
    # remainders), set on a row through the centre of its cells
    set left [expr {$groups - $::spare_apb_groups - $edges}]
    set width [spare_um [$core dx]]
    set height [spare_um [$core dy]]
    set nx [expr {max(1, int(round($width / $::spare_tile_um)))}]
    set ny [expr {max(1, int(round($height / $::spare_tile_um)))}]
    array set tile_area {}
    array set tile_cells {}
    foreach inst $logic {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
        set tile "[expr {min($nx - 1, int($x / [$core dx] * $nx))}],[expr {min($ny - 1, int($y / [$core dy] * $ny))}]"
        set master [$inst getMaster]
        set tile_area($tile) [expr {([info exists tile_area($tile)] ? $tile_area($tile) : 0.0) + double([$master getWidth]) * [$master getHeight]}]
        lappend tile_cells($tile) $inst
    }
    set total 0.0
    foreach tile [array names tile_area] {
        set total [expr {$total + $tile_area($tile)}]
    }
    set shares {}
    set given 0
    foreach tile [lsort [array names tile_area]] {
        set exact [expr {$left * $tile_area($tile) / $total}]
        set count($tile) [expr {int($exact)}]
        incr given $count($tile)
        lappend shares [list $tile [expr {$exact - int($exact)}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$left - $given - 1}]] {
        incr count([lindex $entry 0])
    }
    set n 0
    foreach tile [lsort [array names count]] {
        if {$count($tile) == 0} {
            continue
        }
        lassign [split $tile ,] ix iy
        lassign [spare_centre $tile_cells($tile)] cx cy
        set pitch [expr {$width / $nx / $count($tile)}]
        for {set k 0} {$k < $count($tile)} {incr k} {
            set x [expr {$cx + ($k - ($count($tile) - 1) / 2.0) * $pitch}]
            spare_group [format grid%02d $n] $x $cy clk_dsp
            incr n
        }
    }

    # kept from repair: gates, ties and tie nets don't-touch; the flip-flops stay free, since a don't-touch sink
    # stops the clock tree builder, and repair has no reason to touch a register whose output drives nothing
    set_dont_touch [lmap inst $::spare_insts { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue; $inst getName }]
    set_dont_touch [lmap net $::spare_nets { $net getName }]
    global_connect

    # report: groups, cells by kind, area against the logic
    set spare_area 0.0
    array set kinds {}
    foreach inst $::spare_insts {
        set master [$inst getMaster]
        incr kinds([$master getName])
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    set file [open $::reports/spares.rpt w]
    puts $file "spare cells: [llength $::spare_sites] groups, [llength $::spare_insts] cells, area [format %.1f $spare_area] um2"
    puts $file [format "placed logic before spares: %.1f um2; spares %.2f %% of it; group %.1f um2" $logic_area [expr {100.0 * $spare_area / $logic_area}] $group_area]
    puts $file "groups: $::spare_apb_groups by the register bank, $edges by port registers, $n on the $nx x $ny density grid"
    foreach kind [lsort [array names kinds]] {
        puts $file [format "  %-24s %4d" $kind $kinds($kind)]
    }
    foreach entry $::spare_sites {
        lassign $entry site x y clock
        puts $file [format "  site %-8s at %8.1f %8.1f um, flip-flop on %s" $site $x $y $clock]
    }
    close $file
}
