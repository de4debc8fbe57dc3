# clock trees, then the port budgets against the built trees, timing and hold repair at both corners
source flow/setup.tcl
source flow/port_buffers.tcl
source flow/report.tcl
load_stage place

set_routing_layers -signal Metal2-Metal5

# trees within the cells' fanout limit of 8; the builder picks its own buffer spacing. A spacing of 150 um put
# a buffer on every 150 um of each branch, and clk_dsp came out 22 levels deep with 2.5 ns of latency.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8 -max_skew 0.08

# the constraints read again, so that port budgets count from the trees' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# hold into the memories needs 0.1 ns beyond the estimate, and the same margin serves every other end
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
keep_port_buffers
detailed_placement
check_placement

estimate_parasitics -placement
report_stage clock
save_stage clock
