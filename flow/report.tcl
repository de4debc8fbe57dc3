# stage reports: cells and area by unit, utilization, scan flops, clock gates, slack and worst paths

proc unit_of {name} {
    if {[string match spare_* $name]} {
        return (spares)
    }
    set top [lindex [split $name .] 0]
    if {[regexp {^(u_[A-Za-z0-9_]+?)(\\?\[\d+\\?\])?$} $top -> unit]} {
        return $unit
    }
    return (top)
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::reports/${stage}_summary.rpt w]

    set cell_area 0.0
    set memory_area 0.0
    set scan_flops 0
    set plain_flops 0
    set clock_gates 0
    set spare_cells 0
    set spare_flops 0
    set spare_area 0.0
    array set unit_cells {}
    array set unit_area {}
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} {
            incr fill
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set kind [$master getName]
        if {[string match spare_* [$inst getName]]} {
            incr spare_cells
            set spare_area [expr {$spare_area + $area}]
            if {[string match sg13g2_sdf* $kind]} {
                incr spare_flops
            }
        }
        if {[$master isBlock]} {
            set memory_area [expr {$memory_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[string match sg13g2_sdf* $kind] && ![string match spare_* [$inst getName]]} {
            incr scan_flops
        } elseif {[string match sg13g2_dfr* $kind]} {
            incr plain_flops
        } elseif {$kind eq "sg13g2_slgcp_1"} {
            incr clock_gates
        }
        set unit [unit_of [$inst getName]]
        incr unit_cells($unit)
        set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    puts $file "stage $stage"
    puts $file [format "cells %d, cell area %.1f um2, memory area %.1f um2, fill cells %d not counted" [expr {[llength [$block getInsts]] - $fill}] $cell_area $memory_area $fill]
    puts $file [format "utilization %.2f %% of core %.1f um2 (cells and memories)" [expr {100 * ($cell_area + $memory_area) / $core_area}] $core_area]
    puts $file "scan flops $scan_flops, plain flops $plain_flops, clock gates $clock_gates"
    puts $file [format "spare cells %d with %d flip-flops, area %.1f um2 (in the cell area)" $spare_cells $spare_flops $spare_area]
    puts $file ""
    puts $file [format "%-12s %8s %12s" unit cells "area um2"]
    foreach unit [lsort [array names unit_cells]] {
        puts $file [format "%-12s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
    }
    puts $file ""

    # slack with the constraints' derates and uncertainty
    puts $file [format "slow corner, setup: worst %.3f ns, total %.3f ns" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
    puts $file [format "fast corner, hold: worst %.3f ns, total %.3f ns" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
    close $file

    report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::reports/${stage}_setup_ends.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::reports/${stage}_setup_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::reports/${stage}_hold_ends.rpt
}
