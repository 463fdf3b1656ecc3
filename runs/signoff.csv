name,figure,value
ecrins_spl,bench_host_bytes_per_cycle,7.784
ecrins_spl,cell_area_um2,6138.05
ecrins_spl,core_area_um2,76403
ecrins_spl,die_area_um2,76434.9
ecrins_spl,excepted_endpoints,150
ecrins_spl,exceptions,14
ecrins_spl,hold_slack_ns,0.008045
ecrins_spl,max_delays_ns,12.5
ecrins_spl,period_ns,0.833
ecrins_spl,power_mw,112.287
ecrins_spl,setup_slack_ns,0.039681
ecrins_spl,synth_cells,28355
ecrins_spl,timed_endpoints,35395
ecrins_spl,wire_length_um,514338
ecrins_spl_eco1,bench_host_bytes_per_cycle,7.784
ecrins_spl_eco1,cell_area_um2,5749.05
ecrins_spl_eco1,core_area_um2,86688.5
ecrins_spl_eco1,die_area_um2,86722.4
ecrins_spl_eco1,excepted_endpoints,134
ecrins_spl_eco1,exceptions,14
ecrins_spl_eco1,hold_slack_ns,0.008988
ecrins_spl_eco1,max_delays_ns,12.5
ecrins_spl_eco1,period_ns,0.833
ecrins_spl_eco1,power_mw,117.946
ecrins_spl_eco1,setup_slack_ns,0.019881
ecrins_spl_eco1,synth_cells,26318
ecrins_spl_eco1,timed_endpoints,31399
ecrins_spl_eco1,wire_length_um,508938
spl_lane,bench_host_bytes_per_cycle,7.784
spl_lane,cell_area_um2,3130.22
spl_lane,core_area_um2,5404.49
spl_lane,die_area_um2,5414.17
spl_lane,excepted_endpoints,578
spl_lane,exceptions,18
spl_lane,hold_slack_ns,0.011105
spl_lane,max_delays_ns,12.5
spl_lane,period_ns,0.833
spl_lane,power_mw,7.90214
spl_lane,setup_slack_ns,0.076372
spl_lane,synth_cells,16719
spl_lane,timed_endpoints,18467
spl_lane,wire_length_um,93301.9
