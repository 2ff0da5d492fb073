name,figure,value
dpd_lane,bench_lane_symbols_per_cycle,48
dpd_lane,bench_latency_cycles,6
dpd_lane,bench_latency_spread_cycles,0
dpd_lane,cell_area_um2,3670.3
dpd_lane,core_area_um2,12959.6
dpd_lane,die_area_um2,13097.7
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,4
dpd_lane,hold_slack_ns,0.006603
dpd_lane,lane_cell_power_mw,12.0557
dpd_lane,period_ns,0.8533
dpd_lane,power_mw,24.5936
dpd_lane,setup_slack_ns,0.033817
dpd_lane,synth_cells,20743
dpd_lane,timed_endpoints,18572
dpd_lane,wire_length_um,220265
dpd_top,bench_lane_symbols_per_cycle,48
dpd_top,bench_latency_cycles,6
dpd_top,bench_latency_spread_cycles,0
dpd_top,cell_area_um2,1584.29
dpd_top,core_area_um2,87619.2
dpd_top,die_area_um2,117765
dpd_top,excepted_endpoints,7058
dpd_top,exceptions,20
dpd_top,hold_slack_ns,0.008221
dpd_top,max_delays_ns,13.3533
dpd_top,period_ns,0.8533
dpd_top,power_mw,193.771
dpd_top,setup_slack_ns,0.052599
dpd_top,synth_cells,4625
dpd_top,timed_endpoints,15963
dpd_top,wire_length_um,213728
