name,figure,value
ctr,bench_loop_latency_cycles,12
ctr,bench_out_latency_cycles,7
ctr,bench_samples_per_cycle,1
ctr,cell_area_um2,670940
ctr,core_area_um2,1.62842e+06
ctr,die_area_um2,1.70135e+06
ctr,die_aspect,2
ctr,excepted_endpoints,14676
ctr,exceptions,14
ctr,hold_slack_ns,0.118932
ctr,max_delays_ns,7.04
ctr,period_ns,7.04
ctr,power_mw,45.7481
ctr,setup_slack_ns,0.856104
ctr,synth_cells,36868
ctr,timed_endpoints,29450
ctr,wire_length_um,2.05682e+06
ctr_g160,bench_loop_latency_cycles,12
ctr_g160,bench_out_latency_cycles,7
ctr_g160,bench_samples_per_cycle,1
ctr_g160,cell_area_um2,670940
ctr_g160,core_area_um2,1.62842e+06
ctr_g160,die_area_um2,1.70135e+06
ctr_g160,die_aspect,2
ctr_g160,excepted_endpoints,14676
ctr_g160,exceptions,14
ctr_g160,hold_slack_ns,0.118932
ctr_g160,max_delays_ns,6.25
ctr_g160,period_ns,6.25
ctr_g160,power_mw,51.1775
ctr_g160,setup_slack_ns,0.066104
ctr_g160,synth_cells,36868
ctr_g160,timed_endpoints,29450
ctr_g160,wire_length_um,2.05682e+06
