name,figure,value
ctr,bench_loop_latency_cycles,12
ctr,bench_out_latency_cycles,7
ctr,bench_samples_per_cycle,1
ctr,cell_area_um2,644571
ctr,core_area_um2,1.62842e+06
ctr,die_area_um2,1.70135e+06
ctr,excepted_endpoints,14566
ctr,exceptions,14
ctr,hold_slack_ns,0.08876
ctr,max_delays_ns,7.04
ctr,period_ns,7.04
ctr,power_mw,45.8891
ctr,setup_slack_ns,0.341163
ctr,synth_cells,35881
ctr,timed_endpoints,29212
ctr,wire_length_um,2.0411e+06
