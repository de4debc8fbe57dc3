# timing-driven global and detailed placement with repair
source flow/setup.tcl
source flow/report.tcl
load_stage grid

set_routing_layers -signal Metal2-Metal5

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
global_placement -timing_driven -density $place_density -incremental

# spare cells after the chains are stitched, so that none is on a chain; legalized with the rest below
source flow/spares.tcl
insert_spares

# port buffers, then slew, capacitance and fanout, then setup
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
