# fill cells, supply connections, the router's check, then the final database, DEF and netlist
source flow/setup.tcl
source flow/report.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

# plain fill only: the decap cells break rule M1.b beside routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -check_only -output_drc $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.rpt

save_stage final
write_verilog $build/final.v

# timing on extracted wires, after the database is written, since extraction drops the router's patches
extract_wires $build/final.spef
report_stage final
