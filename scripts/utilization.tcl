# utilization of the core by standard cells and memories (fill excluded) in one saved layout
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set memory_area 0.0
set memories 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
        incr memories
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$memories != $::env(SRAM_COUNT) || $cell_area == 0.0 || $core_area == 0.0} {
    error "utilization: $::env(DATABASE) holds $memories memories, [format %.1f $cell_area] um2 of cells, a core of [format %.1f $core_area] um2"
}

set file [open $::env(REPORT) w]
puts $file "utilization of $::env(DATABASE)"
puts $file [format "core               %12.1f um2" $core_area]
puts $file [format "standard cells     %12.1f um2" $cell_area]
puts $file [format "memories (%d)       %12.1f um2" $memories $memory_area]
puts $file [format "utilization        %12.2f %%" [expr {100.0 * ($cell_area + $memory_area) / $core_area}]]
close $file
