# detailed routing on Metal2 to Metal5 along the global routes, with its own antenna cure
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage global_route
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed 1

check_antennas -report_file $reports/route_antennas.rpt

estimate_parasitics -global_routing
report_stage route
save_stage route
