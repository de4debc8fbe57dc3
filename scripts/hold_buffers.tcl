# hold buffers as a share of the cell area (limit: under 8 %); the repair names each hold buffer holdN
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set hold_area 0.0
set hold_count 0
array set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        incr hold_masters([$master getName])
    }
}
if {$cell_area == 0.0} {
    error "hold buffers: $::env(DATABASE) holds no standard cells"
}
set share [expr {100.0 * $hold_area / $cell_area}]

set file [open $::env(REPORT) w]
puts $file "hold buffers in $::env(DATABASE)"
puts $file [format "cell area (no fill, no memories) %12.1f um2" $cell_area]
puts $file [format "hold buffers %6d, area            %12.1f um2" $hold_count $hold_area]
puts $file [format "share                            %12.2f %%  (limit: under 8 %%)" $share]
foreach name [lsort [array names hold_masters]] {
    puts $file [format "  %-24s %6d" $name $hold_masters($name)]
}
close $file

if {$share >= 8.0} {
    error [format "hold buffers: %.2f %% of the cell area, limit under 8 %%" $share]
}
