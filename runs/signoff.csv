name,figure,value
privet_ulc,bench_lane_symbol_cycles,46424
privet_ulc,bench_rate_switch_ns,9
privet_ulc,bench_window_latency_ns,63112
privet_ulc,cell_area_um2,16588.1
privet_ulc,core_area_um2,88823
privet_ulc,die_area_um2,90141.7
privet_ulc,excepted_endpoints,312
privet_ulc,exceptions,18
privet_ulc,hold_slack_ns,0.008022
privet_ulc,max_delays_ns,0.678168
privet_ulc,period_ns,0.678168
privet_ulc,power_mw,148.399
privet_ulc,setup_slack_ns,0.014244
privet_ulc,synth_cells,92231
privet_ulc,timed_endpoints,127769
privet_ulc,wire_length_um,752140
