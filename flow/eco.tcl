# timing ECO on the routed database: repair on extracted wires, then reroute only the nets whose cells changed
source flow/setup.tcl
source flow/port_buffers.tcl
source flow/report.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract_wires $build/route.spef

# The setup margin is the variant's (flow/variants): the extraction's largest remaining optimism against sign-off
# at 6.25 ns, rounded up. The hold margin is the earlier stages'.
set setup_margin $eco_setup_margin
set hold_margin 0.1
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "eco: before, setup %.3f ns (slow), hold %.3f ns (fast)" $setup_slack $hold_slack]

if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    # cells as routed: master and place of each
    array set before {}
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    keep_port_buffers
    detailed_placement
    check_placement

    # new, resized or moved cells lose the wires of their nets, which the router then draws again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [llength $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed 1
    check_antennas -report_file $reports/eco_antennas.rpt

    extract_wires $build/eco.spef
}

report_stage eco
save_stage eco
