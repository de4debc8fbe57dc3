# libraries, corners and wire values common to every stage of the layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# the design's SRAM, which the Makefile takes from the design file
set sram_cell $::env(SRAM_CELL)
set build $::env(BUILD_DIR)
# the layout's variant (flow/variants): outline, placement density, stripe pitch and ECO settings
set variant $::env(VARIANT)
source flow/variants/$variant.tcl
set reports $build/reports
file mkdir $reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef

# slow corner for setup, fast corner for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib

# reads the stage before, its constraints and the wire values
proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_constraints
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}
