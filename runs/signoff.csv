name,figure,value
dpd_lane,bench_lane_symbols_per_cycle,48
dpd_lane,bench_latency_cycles,6
dpd_lane,bench_latency_spread_cycles,0
dpd_lane,cell_area_um2,3738.37
dpd_lane,core_area_um2,12615.8
dpd_lane,die_area_um2,12740
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,4
dpd_lane,hold_slack_ns,0.006328
dpd_lane,period_ns,0.9033
dpd_lane,power_mw,27.2834
dpd_lane,setup_slack_ns,0.033886
dpd_lane,synth_cells,19566
dpd_lane,timed_endpoints,21076
dpd_lane,wire_length_um,213508
