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
dpd_lane_m256,bench_lane_symbols_per_cycle,48
dpd_lane_m256,bench_latency_cycles,6
dpd_lane_m256,bench_latency_spread_cycles,0
dpd_lane_m256,cell_area_um2,3649.33
dpd_lane_m256,core_area_um2,15049
dpd_lane_m256,die_area_um2,15188
dpd_lane_m256,excepted_endpoints,0
dpd_lane_m256,exceptions,4
dpd_lane_m256,hold_slack_ns,0.009008
dpd_lane_m256,lane_cell_power_mw,13.4341
dpd_lane_m256,period_ns,0.8533
dpd_lane_m256,power_mw,25.9698
dpd_lane_m256,setup_slack_ns,0.031927
dpd_lane_m256,synth_cells,18871
dpd_lane_m256,timed_endpoints,18718
dpd_lane_m256,wire_length_um,232911
dpd_top,bench_lane_symbols_per_cycle,48
dpd_top,bench_latency_cycles,6
dpd_top,bench_latency_spread_cycles,0
dpd_top,cell_area_um2,1568.62
dpd_top,core_area_um2,87619.2
dpd_top,die_area_um2,117765
dpd_top,excepted_endpoints,6866
dpd_top,exceptions,20
dpd_top,hold_slack_ns,0.008824
dpd_top,max_delays_ns,13.3533
dpd_top,period_ns,0.8533
dpd_top,power_mw,193.678
dpd_top,setup_slack_ns,0.045105
dpd_top,synth_cells,4575
dpd_top,timed_endpoints,15983
dpd_top,wire_length_um,209788
dpd_top_m256,bench_lane_symbols_per_cycle,48
dpd_top_m256,bench_latency_cycles,6
dpd_top_m256,bench_latency_spread_cycles,0
dpd_top_m256,cell_area_um2,1583.55
dpd_top_m256,core_area_um2,96985.8
dpd_top_m256,die_area_um2,127142
dpd_top_m256,excepted_endpoints,6869
dpd_top_m256,exceptions,20
dpd_top_m256,hold_slack_ns,0.00848
dpd_top_m256,max_delays_ns,13.3533
dpd_top_m256,period_ns,0.8533
dpd_top_m256,power_mw,199.203
dpd_top_m256,setup_slack_ns,0.044734
dpd_top_m256,synth_cells,4594
dpd_top_m256,timed_endpoints,16011
dpd_top_m256,wire_length_um,210836
