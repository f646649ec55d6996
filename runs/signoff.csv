name,figure,value
cpd_lane,bench_lane_done_latency_cycles,91
cpd_lane,bench_symbol_cycles,24576
cpd_lane,cell_area_um2,7956.63
cpd_lane,core_area_um2,13086.2
cpd_lane,die_area_um2,13526.4
cpd_lane,excepted_endpoints,11815
cpd_lane,exceptions,6
cpd_lane,hold_slack_ns,-0.027847
cpd_lane,period_ns,0.8138
cpd_lane,power_mw,24.2467
cpd_lane,setup_slack_ns,-0.028823
cpd_lane,synth_cells,41866
cpd_lane,timed_endpoints,35727
cpd_lane,wire_length_um,200166
