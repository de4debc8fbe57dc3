# timing session of one corner on a saved layout: DATABASE, SDC, SPEF and CORNER (slow or fast) from the environment
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_1P_256x32_c2_bm_bist

set corner $::env(CORNER)
set libraries [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/[lindex $libraries 0].lib
read_liberty $sram_dir/lib/${sram_cell}_[lindex $libraries 1].lib

foreach name {DATABASE SDC SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) does not exist"
    }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
