# scan chains stitched by place: chains 0 to 7 share the clk_dsp flops, chain 8 takes the pclk flops; each chain
# runs in serpentine order over columns of the placement, and none ends on a synchronizer's first stage

set block [ord::get_db_block]
set column_width 60.0

# flops by clock, with their places
set flops(clk_dsp) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [get_name [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]]
    if {$clock ni {clk_dsp pclk}} {
        error "scan stitch: [$inst getName] is clocked by '$clock'"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set column [expr {int($x / $column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend flops($clock) [list $column $key [$inst getName] $inst]
}

proc serpentine {entries} {
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] { lindex $entry 3 }
}

# synchronizers' first stages are moved from the end of a chain to its front
proc chain_order {insts} {
    while {[regexp {\.stage1(\$|$)} [[lindex $insts end] getName]]} {
        set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
    }
    return $insts
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc stitch {chain insts} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # the port leaves its tie cell for the last flop's output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan stitch: scan_out\[$chain\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }
    $port connect $net
    odb::dbNet_destroy $tied
    set last [lindex $insts end]
    puts "scan chain $chain: [llength $insts] flops, [[lindex $insts 0] getName] to [$last getName]"
}

set dsp_flops [serpentine $flops(clk_dsp)]
set per_chain [expr {int(ceil([llength $dsp_flops] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
    stitch $chain [chain_order [lrange $dsp_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
stitch 8 [chain_order [serpentine $flops(pclk)]]
