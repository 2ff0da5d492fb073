name,figure,value
dpd_lane,bench_lane_symbols_per_cycle,48
dpd_lane,bench_latency_cycles,6
dpd_lane,bench_latency_spread_cycles,0
dpd_lane,cell_area_um2,3869.46
dpd_lane,core_area_um2,12959.6
dpd_lane,die_area_um2,13097.7
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,4
dpd_lane,hold_slack_ns,0.009205
dpd_lane,period_ns,0.9033
dpd_lane,power_mw,27.1913
dpd_lane,setup_slack_ns,0.027857
dpd_lane,synth_cells,19566
dpd_lane,timed_endpoints,21076
dpd_lane,wire_length_um,228091
dpd_top,bench_lane_symbols_per_cycle,48
dpd_top,bench_latency_cycles,6
dpd_top,bench_latency_spread_cycles,0
dpd_top,cell_area_um2,1567.8
dpd_top,core_area_um2,87619.2
dpd_top,die_area_um2,117765
dpd_top,excepted_endpoints,7058
dpd_top,exceptions,20
dpd_top,hold_slack_ns,0.00877
dpd_top,max_delays_ns,13.4033
dpd_top,period_ns,0.9033
dpd_top,power_mw,202.994
dpd_top,setup_slack_ns,0.071146
dpd_top,synth_cells,4589
dpd_top,timed_endpoints,15947
dpd_top,wire_length_um,213428
dpd_top_eco,bench_lane_symbols_per_cycle,48
dpd_top_eco,bench_latency_cycles,6
dpd_top_eco,bench_latency_spread_cycles,0
dpd_top_eco,cell_area_um2,1567.8
dpd_top_eco,core_area_um2,87619.2
dpd_top_eco,die_area_um2,117765
dpd_top_eco,excepted_endpoints,7058
dpd_top_eco,exceptions,20
dpd_top_eco,hold_slack_ns,0.00871
dpd_top_eco,max_delays_ns,13.4033
dpd_top_eco,period_ns,0.9033
dpd_top_eco,power_mw,202.991
dpd_top_eco,setup_slack_ns,0.070886
dpd_top_eco,synth_cells,4667
dpd_top_eco,timed_endpoints,15955
dpd_top_eco,wire_length_um,214993
