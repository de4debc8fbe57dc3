# timing view of the routed block at one corner: the block as one Liberty cell, in a session with that corner alone

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell $::env(SRAM_CELL)
set build $::env(BUILD_DIR)

# cell and SRAM Liberty of each corner; slow and fast as the flow reads them
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
set cell_lib(typ) sg13g2_stdcell_typ_1p20V_25C
set sram_lib(slow) ${sram_cell}_slow_1p08V_125C
set sram_lib(fast) ${sram_cell}_fast_1p32V_m55C
set sram_lib(typ) ${sram_cell}_typ_1p20V_25C

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef

# one corner only: with several loaded, the fast view takes the slow corner's clock-to-output
define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_lib($corner).lib
read_liberty -corner $corner $sram_dir/lib/$sram_lib($corner).lib

# routed block and its extracted wires
read_db $build/final.odb
read_spef $::env(SPEF)

# func constraints, with the port budgets at the built tree
set ::clock_tree_built 1
read_sdc constraints/ctr_func.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $corner -library_name ctr_top_$corner -cell_name ctr_top $::env(LIBERTY)
