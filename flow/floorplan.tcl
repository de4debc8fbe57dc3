# outline, memories, pins and tracks, from the synthesized netlist
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design ctr_top

# scan flops first, so that the outline counts them; the constraints then find the new flops
source flow/scan_swap.tcl
read_constraints

# outline: die 2:1, core = (cells + memories) / starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
        lappend memories $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.53
set core_target [expr {($cell_area + $memory_area) / $utilization}]

# outline of the variant (flow/variants): die 2:1, the core corner on the row and site grid
set row_height 3.78
set site_width 0.48
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

set summary [open $reports/floorplan_outline.rpt w]
puts $summary [format "cell area with scan flops  %12.1f um2" $cell_area]
puts $summary [format "memory area (%d macros)     %12.1f um2" [llength $memories] $memory_area]
puts $summary [format "core by the %.0f%% rule        %12.1f um2" [expr {100 * $utilization}] $core_target]
puts $summary [format "core                       %8.2f x %.2f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $summary [format "die                        %8.2f x %.2f um (%.4f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $summary [format "starting utilization       %8.2f %%" [expr {100 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]
close $summary

# memories: the design's SRAMs by index, the last [N] of the instance name. The first half, rounded up, stands in the
# north row with pins facing south, the rest in the south row with pins facing north. Each row is flush with the east
# core edge and runs west to east in index order, on the site grid, each macro 20.16 um or more from the next so that
# their keep-outs do not overlap. Six macros put channels 0 to 2 north and 3 to 5 south in aligned columns; three put
# macros 0 and 1 north and macro 2 south, under macro 1.
foreach inst $memories {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_cell} {
        error "memory $name is a [[$inst getMaster] getName], not the design's $sram_cell"
    }
    set indices [regexp -all -inline {\\?\[(\d+)\\?\]} $name]
    if {![llength $indices]} {
        error "memory $name has no index"
    }
    set index_of($name) [lindex $indices end]
    set memory([lindex $indices end]) $inst
}
set count [llength $memories]
if {$count != $::env(SRAM_COUNT)} {
    error "$count memories in the netlist, $::env(SRAM_COUNT) in the design"
}
for {set index 0} {$index < $count} {incr index} {
    if {![info exists memory($index)]} {
        error "no memory of index $index among $count"
    }
}
set north_count [expr {($count + 1) / 2}]

# x of each memory, from the east end of its row westwards, rounded down to the site grid
set gap 20.16
foreach {east_index west_index} [list [expr {$north_count - 1}] 0 [expr {$count - 1}] $north_count] {
    set east $core_right
    for {set index $east_index} {$index >= $west_index} {incr index -1} {
        set x [expr {$east - double([[$memory($index) getMaster] getWidth]) / $dbu}]
        set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
        set memory_x($index) $x
        set east [expr {$x - $gap}]
    }
}
foreach inst $memories {
    set name [$inst getName]
    set index $index_of($name)
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$index < $north_count} {
        place_inst -name $name -location [list $memory_x($index) [expr {$core_top - $height}]] -orientation R0 -status FIRM
    } else {
        place_inst -name $name -location [list $memory_x($index) $core_bottom] -orientation MX -status FIRM
    }
}

# keep-out: no rows within 10 um of a memory, which also clears the channels between them
cut_rows -halo_width_x 10.08 -halo_width_y 10.08

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pins.tcl

save_stage floorplan
