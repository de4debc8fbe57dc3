# pins: channelizer west, equalizers east, both centred on Metal3; APB, clocks, reset and scan on the south edge
# west of the south memory row, on Metal2 and Metal4, clocks nearest the centre; none on the north edge

proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

proc place_column {names x y_centre pitch} {
    set y [expr {$y_centre - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

set y_centre [expr {$die_height / 2.0}]
set west [ports_named {in_valid in_tag* in_i* in_q*}]
set east [ports_named {out_valid out_sym out_tag* out_i* out_q*}]
place_column [lsort -dictionary $west] 0 $y_centre 1.68
place_column [lsort -dictionary $east] $die_width $y_centre 1.68

# south edge, west to east: APB, scan, reset, then the two clocks next to the centre
set south [concat \
    [lsort -dictionary [ports_named {apb_pwdata*}]] \
    [lsort -dictionary [ports_named {apb_paddr*}]] \
    [ports_named {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}] \
    [lsort -dictionary [ports_named {apb_prdata*}]] \
    [lsort -dictionary [ports_named {scan_in*}]] \
    [lsort -dictionary [ports_named {scan_out*}]] \
    [ports_named {scan_en test_mode rst_n pclk clk_dsp}]]

set south_memory_left $core_right
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box yMin] < $die_height * $dbu / 2} {
        set south_memory_left [expr {min($south_memory_left, double([$box xMin]) / $dbu)}]
    }
}
set south_first [expr {$core_left + 20.0}]
set south_last [expr {$south_memory_left - 20.0}]
set pitch [expr {floor(($south_last - $south_first) / ([llength $south] - 1) / 0.48) * 0.48}]
set pitch [expr {min($pitch, 3.84)}]
set x [expr {$south_last - ([llength $south] - 1) * $pitch}]
set index 0
foreach name $south {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
}

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]]} {
        incr placed
    }
}
set all [llength [ports_named *]]
if {$placed != $all} {
    error "pins: $placed of $all ports placed"
}
