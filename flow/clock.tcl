# clock trees, then the port budgets against the built trees and hold repair
source flow/setup.tcl
source flow/report.tcl
load_stage place

set_routing_layers -signal Metal2-Metal5

# the cells' fanout limit of 8 binds the tree too
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8 \
    -distance_between_buffers 150 -max_skew 0.15

# the constraints read again, so that port budgets count from the trees' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock
save_stage clock
