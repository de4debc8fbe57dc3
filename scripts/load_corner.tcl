# timing session of one corner on a saved layout: DATABASE, SDC, SPEF and CORNER (slow or fast) from the environment
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell $::env(SRAM_CELL)

set corner $::env(CORNER)
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
    error "CORNER $corner is neither slow nor fast"
}

# the standard cells' and the memory's libraries of one corner, with the options of read_liberty
proc read_corner_libraries {name args} {
    lassign [dict get $::corner_libraries $name] cells memory
    read_liberty {*}$args $::platform/lib/$cells.lib
    read_liberty {*}$args $::sram_dir/lib/${::sram_cell}_$memory.lib
}

# A session that defines corners (scripts/correlate.tcl defines the flow's) reads each defined corner's libraries into
# that corner, and the parasitics into CORNER alone; a session that defines none reads CORNER's into its one corner.
if {[sta::find_corner $corner] eq "NULL"} {
    set scope {}
    read_corner_libraries $corner
} else {
    set scope [list -corner $corner]
    foreach name [dict keys $corner_libraries] {
        if {[sta::find_corner $name] ne "NULL"} {
            read_corner_libraries $name -corner $name
        }
    }
}

foreach name {DATABASE SDC SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) does not exist"
    }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef {*}$scope $::env(SPEF)
