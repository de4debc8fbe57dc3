name,figure,value
ctr,bench_loop_latency_cycles,12
ctr,bench_out_latency_cycles,7
ctr,bench_samples_per_cycle,1
ctr,cell_area_um2,658939
ctr,core_area_um2,1.62842e+06
ctr,die_area_um2,1.70135e+06
ctr,die_aspect,2
ctr,excepted_endpoints,14676
ctr,exceptions,14
ctr,hold_slack_ns,0.0899
ctr,max_delays_ns,7.04
ctr,period_ns,7.04
ctr,power_mw,45.6319
ctr,setup_slack_ns,0.342249
ctr,synth_cells,36194
ctr,timed_endpoints,29410
ctr,wire_length_um,2.0607e+06
ctr_eco,bench_loop_latency_cycles,12
ctr_eco,bench_out_latency_cycles,7
ctr_eco,bench_samples_per_cycle,1
ctr_eco,cell_area_um2,658939
ctr_eco,core_area_um2,1.62842e+06
ctr_eco,die_area_um2,1.70135e+06
ctr_eco,die_aspect,2
ctr_eco,excepted_endpoints,14676
ctr_eco,exceptions,14
ctr_eco,hold_slack_ns,0.089911
ctr_eco,max_delays_ns,7.04
ctr_eco,period_ns,7.04
ctr_eco,power_mw,45.6361
ctr_eco,setup_slack_ns,0.342222
ctr_eco,synth_cells,36107
ctr_eco,timed_endpoints,29430
ctr_eco,wire_length_um,2.0695e+06
