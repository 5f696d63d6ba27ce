name,figure,value
bf_lane,bench_lane_latency,7
bf_lane,cell_area_um2,95912.8
bf_lane,core_area_um2,152323
bf_lane,die_area_um2,159508
bf_lane,excepted_endpoints,0
bf_lane,exceptions,4
bf_lane,hold_slack_ns,0.058624
bf_lane,period_ns,7.518
bf_lane,power_mw,9.31704
bf_lane,setup_slack_ns,0.279011
bf_lane,synth_cells,6489
bf_lane,timed_endpoints,3630
bf_lane,wire_length_um,215679
simcoe_bf,bench_idle_end_ns,352375
simcoe_bf,bench_idle_start_ns,252371
simcoe_bf,bench_lane_latency,7
simcoe_bf,bench_range_cycles,2139
simcoe_bf,bench_window_end_ns,939691
simcoe_bf,bench_window_start_ns,733627
simcoe_bf,cell_area_um2,626951
simcoe_bf,core_area_um2,2.76623e+06
simcoe_bf,die_area_um2,5.63398e+06
simcoe_bf,excepted_endpoints,11590
simcoe_bf,exceptions,33
simcoe_bf,hold_slack_ns,0.04894
simcoe_bf,max_delays_ns,7.518
simcoe_bf,multicycles,6
simcoe_bf,period_ns,7.518
simcoe_bf,power_mw,42.9627
simcoe_bf,setup_slack_ns,0.102276
simcoe_bf,synth_cells,19656
simcoe_bf,timed_endpoints,39731
simcoe_bf,wire_length_um,2.27651e+06
simcoe_bf_eco,bench_idle_end_ns,352375
simcoe_bf_eco,bench_idle_start_ns,252371
simcoe_bf_eco,bench_lane_latency,7
simcoe_bf_eco,bench_range_cycles,2139
simcoe_bf_eco,bench_window_end_ns,939691
simcoe_bf_eco,bench_window_start_ns,733627
simcoe_bf_eco,cell_area_um2,650424
simcoe_bf_eco,core_area_um2,2.76623e+06
simcoe_bf_eco,die_area_um2,5.63398e+06
simcoe_bf_eco,excepted_endpoints,11868
simcoe_bf_eco,exceptions,33
simcoe_bf_eco,hold_slack_ns,0.030588
simcoe_bf_eco,max_delays_ns,7.518
simcoe_bf_eco,multicycles,6
simcoe_bf_eco,period_ns,7.518
simcoe_bf_eco,power_mw,43.0702
simcoe_bf_eco,setup_slack_ns,0.063662
simcoe_bf_eco,synth_cells,20195
simcoe_bf_eco,timed_endpoints,40305
simcoe_bf_eco,wire_length_um,2.45133e+06
