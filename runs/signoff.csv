name,figure,value
ctr,bench_loop_latency_cycles,12
ctr,bench_out_latency_cycles,7
ctr,bench_samples_per_cycle,1
ctr,cell_area_um2,753197
ctr,core_area_um2,1.62842e+06
ctr,die_area_um2,1.70135e+06
ctr,die_aspect,2
ctr,excepted_endpoints,17034
ctr,exceptions,14
ctr,hold_slack_ns,0.115229
ctr,max_delays_ns,7.04
ctr,period_ns,7.04
ctr,power_mw,39.3657
ctr,setup_slack_ns,0.875481
ctr,synth_cells,39561
ctr,timed_endpoints,34268
ctr,wire_length_um,2.37002e+06
ctr_compact,bench_loop_latency_cycles,12
ctr_compact,bench_out_latency_cycles,7
ctr_compact,bench_samples_per_cycle,1
ctr_compact,cell_area_um2,748672
ctr_compact,core_area_um2,1.37961e+06
ctr_compact,die_area_um2,1.4468e+06
ctr_compact,die_aspect,2.00014
ctr_compact,excepted_endpoints,17034
ctr_compact,exceptions,14
ctr_compact,hold_slack_ns,0.124268
ctr_compact,max_delays_ns,7.04
ctr_compact,period_ns,7.04
ctr_compact,power_mw,38.371
ctr_compact,setup_slack_ns,0.847157
ctr_compact,synth_cells,39561
ctr_compact,timed_endpoints,34268
ctr_compact,wire_length_um,2.16413e+06
ctr_compact_g160,bench_loop_latency_cycles,12
ctr_compact_g160,bench_out_latency_cycles,7
ctr_compact_g160,bench_samples_per_cycle,1
ctr_compact_g160,cell_area_um2,748672
ctr_compact_g160,core_area_um2,1.37961e+06
ctr_compact_g160,die_area_um2,1.4468e+06
ctr_compact_g160,die_aspect,2.00014
ctr_compact_g160,excepted_endpoints,17034
ctr_compact_g160,exceptions,14
ctr_compact_g160,hold_slack_ns,0.124268
ctr_compact_g160,max_delays_ns,6.25
ctr_compact_g160,period_ns,6.25
ctr_compact_g160,power_mw,43.1581
ctr_compact_g160,setup_slack_ns,0.057157
ctr_compact_g160,synth_cells,39561
ctr_compact_g160,timed_endpoints,34268
ctr_compact_g160,wire_length_um,2.16413e+06
ctr_g160,bench_loop_latency_cycles,12
ctr_g160,bench_out_latency_cycles,7
ctr_g160,bench_samples_per_cycle,1
ctr_g160,cell_area_um2,753197
ctr_g160,core_area_um2,1.62842e+06
ctr_g160,die_area_um2,1.70135e+06
ctr_g160,die_aspect,2
ctr_g160,excepted_endpoints,17034
ctr_g160,exceptions,14
ctr_g160,hold_slack_ns,0.115229
ctr_g160,max_delays_ns,6.25
ctr_g160,period_ns,6.25
ctr_g160,power_mw,44.2806
ctr_g160,setup_slack_ns,0.085481
ctr_g160,synth_cells,39561
ctr_g160,timed_endpoints,34268
ctr_g160,wire_length_um,2.37002e+06
ctr_pair,bench_loop_latency_cycles,12
ctr_pair,bench_out_latency_cycles,7
ctr_pair,bench_samples_per_cycle,1
ctr_pair,cell_area_um2,721912
ctr_pair,core_area_um2,1.34269e+06
ctr_pair,die_area_um2,1.40898e+06
ctr_pair,die_aspect,2.00086
ctr_pair,excepted_endpoints,16038
ctr_pair,exceptions,14
ctr_pair,hold_slack_ns,0.127211
ctr_pair,max_delays_ns,7.04
ctr_pair,period_ns,7.04
ctr_pair,power_mw,38.2318
ctr_pair,setup_slack_ns,0.869421
ctr_pair,synth_cells,39160
ctr_pair,timed_endpoints,32756
ctr_pair,wire_length_um,2.03756e+06
ctr_pair_g160,bench_loop_latency_cycles,12
ctr_pair_g160,bench_out_latency_cycles,7
ctr_pair_g160,bench_samples_per_cycle,1
ctr_pair_g160,cell_area_um2,721912
ctr_pair_g160,core_area_um2,1.34269e+06
ctr_pair_g160,die_area_um2,1.40898e+06
ctr_pair_g160,die_aspect,2.00086
ctr_pair_g160,excepted_endpoints,16038
ctr_pair_g160,exceptions,14
ctr_pair_g160,hold_slack_ns,0.127211
ctr_pair_g160,max_delays_ns,6.25
ctr_pair_g160,period_ns,6.25
ctr_pair_g160,power_mw,42.9759
ctr_pair_g160,setup_slack_ns,0.079421
ctr_pair_g160,synth_cells,39160
ctr_pair_g160,timed_endpoints,32756
ctr_pair_g160,wire_length_um,2.03756e+06
