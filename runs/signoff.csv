name,figure,value
cpd_lane,bench_lane_done_latency_cycles,91
cpd_lane,bench_symbol_cycles,24576
cpd_lane,cell_area_um2,7855.72
cpd_lane,core_area_um2,13720.2
cpd_lane,die_area_um2,14179.5
cpd_lane,excepted_endpoints,11817
cpd_lane,exceptions,6
cpd_lane,hold_slack_ns,0.005005
cpd_lane,period_ns,0.8138
cpd_lane,power_mw,24.1678
cpd_lane,setup_slack_ns,0.025115
cpd_lane,synth_cells,41887
cpd_lane,timed_endpoints,35733
cpd_lane,wire_length_um,185522
mccall_cpd,bench_latency_cycles,101
mccall_cpd,bench_symbol_cycles,24576
mccall_cpd,cell_area_um2,3558.69
mccall_cpd,core_area_um2,164968
mccall_cpd,die_area_um2,168529
mccall_cpd,excepted_endpoints,10562
mccall_cpd,exceptions,23
mccall_cpd,hold_slack_ns,0.005098
mccall_cpd,latency_spread_cycles,0
mccall_cpd,max_delays_ns,2.4414
mccall_cpd,multicycles,10
mccall_cpd,period_ns,0.8138
mccall_cpd,power_mw,275.357
mccall_cpd,setup_slack_ns,0.010339
mccall_cpd,synth_cells,17769
mccall_cpd,timed_endpoints,20236
mccall_cpd,wire_length_um,324520
