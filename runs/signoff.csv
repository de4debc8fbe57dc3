name,figure,value
ctr,bench_loop_latency_cycles,12
ctr,bench_out_latency_cycles,7
ctr,bench_samples_per_cycle,1
ctr,cell_area_um2,605326
ctr,core_area_um2,1.62842e+06
ctr,die_area_um2,1.70135e+06
ctr,excepted_endpoints,13602
ctr,exceptions,14
ctr,hold_slack_ns,0.064934
ctr,max_delays_ns,7.04
ctr,period_ns,7.04
ctr,power_mw,44.0263
ctr,setup_slack_ns,0.490038
ctr,synth_cells,34169
ctr,timed_endpoints,27482
ctr,wire_length_um,1.88061e+06
