name,figure,value
dunedin_ime,bench_cycles,7719
dunedin_ime,bench_idle_end_ns,7263.51
dunedin_ime,bench_idle_start_ns,5188.91
dunedin_ime,bench_keystream_late_lines,0
dunedin_ime,bench_line_interval_cycles,13.33
dunedin_ime,bench_return_latency_cycles,4
dunedin_ime,bench_round_units,3
dunedin_ime,bench_sustained_end_ns,4609.48
dunedin_ime,bench_sustained_start_ns,837.484
dunedin_ime,cell_area_um2,12468.2
dunedin_ime,core_area_um2,31564.5
dunedin_ime,die_area_um2,32352.5
dunedin_ime,excepted_endpoints,0
dunedin_ime,exceptions,2
dunedin_ime,hold_slack_ns,0.000939
dunedin_ime,line_interval_x_round_units,39.99
dunedin_ime,period_ns,0.943
dunedin_ime,power_mw,105.191
dunedin_ime,setup_slack_ns,0.006377
dunedin_ime,synth_cells,88694
dunedin_ime,timed_endpoints,53056
dunedin_ime,wire_length_um,678760
dunedin_ime_write_only_keys,bench_cycles,7719
dunedin_ime_write_only_keys,bench_idle_end_ns,7263.51
dunedin_ime_write_only_keys,bench_idle_start_ns,5188.91
dunedin_ime_write_only_keys,bench_keystream_late_lines,0
dunedin_ime_write_only_keys,bench_line_interval_cycles,13.33
dunedin_ime_write_only_keys,bench_return_latency_cycles,4
dunedin_ime_write_only_keys,bench_round_units,3
dunedin_ime_write_only_keys,bench_sustained_end_ns,4609.48
dunedin_ime_write_only_keys,bench_sustained_start_ns,837.484
dunedin_ime_write_only_keys,cell_area_um2,12468.2
dunedin_ime_write_only_keys,core_area_um2,31564.5
dunedin_ime_write_only_keys,die_area_um2,32352.5
dunedin_ime_write_only_keys,excepted_endpoints,0
dunedin_ime_write_only_keys,exceptions,2
dunedin_ime_write_only_keys,hold_slack_ns,0.000578
dunedin_ime_write_only_keys,line_interval_x_round_units,39.99
dunedin_ime_write_only_keys,period_ns,0.943
dunedin_ime_write_only_keys,power_mw,105.191
dunedin_ime_write_only_keys,setup_slack_ns,0.006783
dunedin_ime_write_only_keys,synth_cells,88674
dunedin_ime_write_only_keys,timed_endpoints,53056
dunedin_ime_write_only_keys,wire_length_um,678744
