name,figure,value
spl_lane,bench_host_bytes_per_cycle,7.787
spl_lane,cell_area_um2,4060.94
spl_lane,core_area_um2,7513.25
spl_lane,die_area_um2,7525.73
spl_lane,excepted_endpoints,630
spl_lane,exceptions,18
spl_lane,hold_slack_ns,0.009915
spl_lane,max_delays_ns,12.5
spl_lane,period_ns,0.833
spl_lane,power_mw,9.9904
spl_lane,setup_slack_ns,0.053504
spl_lane,synth_cells,23052
spl_lane,timed_endpoints,24230
spl_lane,wire_length_um,122857
