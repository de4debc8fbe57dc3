# port diodes, global routing, repair on its wires at both corners, then antenna repair
source flow/setup.tcl
source flow/port_buffers.tcl
source flow/report.tcl
source flow/port_diodes.tcl
set ::clock_tree_built 1
load_stage clock
set_propagated_clock [all_clocks]
insert_port_diodes

# signals on Metal2 to Metal5; Metal1 is left to the cells' pins
set_routing_layers -signal Metal2-Metal5

# capacity kept back for pin access on Metal2 and Metal3. The rails' via stacks under each TopMetal1 stripe close
# Metal2 to Metal4 along 4 um columns, and at 0.65 on Metal2 vertical gcell edges beside them in u_acq and u_sincos
# overflowed by one track; detailed routing takes seconds here, so less is held back.
set_global_routing_layer_adjustment Metal2-Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file delete -force $reports/global_route_congestion.rpt
global_route -congestion_report_file $reports/global_route_congestion.rpt

# repair on the routed estimate, with the hold margin of the clock stage
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
keep_port_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $reports/global_route_antennas.rpt
check_placement

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
