name,figure,value
ctr,cell_area_um2,596640
ctr,core_area_um2,1.60617e+06
ctr,die_area_um2,1.67357e+06
ctr,excepted_endpoints,17500
ctr,exceptions,14
ctr,hold_slack_ns,0.038458
ctr,max_delays_ns,7.04
ctr,period_ns,7.04
ctr,setup_slack_ns,0.513677
ctr,synth_cells,33729
ctr,timed_endpoints,26972
ctr,wire_length_um,1.84214e+06
