name,figure,value
ecrins_spl,bench_host_bytes_per_cycle,7.784
ecrins_spl,cell_area_um2,5813.59
ecrins_spl,core_area_um2,86688.5
ecrins_spl,die_area_um2,86722.4
ecrins_spl,excepted_endpoints,134
ecrins_spl,exceptions,14
ecrins_spl,hold_slack_ns,0.003702
ecrins_spl,max_delays_ns,12.5
ecrins_spl,period_ns,0.833
ecrins_spl,power_mw,77.4782
ecrins_spl,setup_slack_ns,0.036406
ecrins_spl,synth_cells,26653
ecrins_spl,timed_endpoints,31399
ecrins_spl,wire_length_um,520917
spl_lane,bench_host_bytes_per_cycle,7.784
spl_lane,cell_area_um2,3997.95
spl_lane,core_area_um2,7009.95
spl_lane,die_area_um2,7021.67
spl_lane,excepted_endpoints,634
spl_lane,exceptions,18
spl_lane,hold_slack_ns,0.008673
spl_lane,max_delays_ns,12.5
spl_lane,period_ns,0.833
spl_lane,power_mw,10.1063
spl_lane,setup_slack_ns,0.058219
spl_lane,synth_cells,23099
spl_lane,timed_endpoints,24258
spl_lane,wire_length_um,120897
