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
simcoe_bf,cell_area_um2,625569
simcoe_bf,core_area_um2,2.76623e+06
simcoe_bf,die_area_um2,5.63398e+06
simcoe_bf,hold_slack_ns,-0.014043
simcoe_bf,period_ns,7.518
simcoe_bf,power_mw,43.1823
simcoe_bf,setup_slack_ns,-0.855239
simcoe_bf,synth_cells,19517
