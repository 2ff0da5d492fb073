name,figure,value
dpd_lane,bench_lane_symbols_per_cycle,48
dpd_lane,bench_latency_cycles,6
dpd_lane,bench_latency_spread_cycles,0
dpd_lane,cell_area_um2,3615.72
dpd_lane,core_area_um2,12959.6
dpd_lane,die_area_um2,13097.7
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,4
dpd_lane,hold_slack_ns,0.007471
dpd_lane,lane_cell_power_mw,11.8733
dpd_lane,period_ns,0.9033
dpd_lane,power_mw,24.0661
dpd_lane,setup_slack_ns,0.047724
dpd_lane,synth_cells,20363
dpd_lane,timed_endpoints,18572
dpd_lane,wire_length_um,213674
dpd_top,bench_lane_symbols_per_cycle,48
dpd_top,bench_latency_cycles,6
dpd_top,bench_latency_spread_cycles,0
dpd_top,cell_area_um2,1556.34
dpd_top,core_area_um2,87619.2
dpd_top,die_area_um2,117765
dpd_top,excepted_endpoints,7058
dpd_top,exceptions,20
dpd_top,hold_slack_ns,0.008739
dpd_top,max_delays_ns,13.4033
dpd_top,period_ns,0.9033
dpd_top,power_mw,190.459
dpd_top,setup_slack_ns,0.09071
dpd_top,synth_cells,4609
dpd_top,timed_endpoints,15963
dpd_top,wire_length_um,213311
