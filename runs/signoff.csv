name,figure,value
iwate_bf,bench_echo_cycles,3584
iwate_bf,bench_form_end_ns,95893
iwate_bf,bench_form_start_ns,71811
iwate_bf,bench_lanes,2
iwate_bf,bench_line_cycles,8192
iwate_bf,bench_mbist_cycles,41059
iwate_bf,cell_area_um2,14434.5
iwate_bf,core_area_um2,157068
iwate_bf,die_area_um2,160594
iwate_bf,excepted_endpoints,4738
iwate_bf,exceptions,18
iwate_bf,hold_slack_ns,0.007029
iwate_bf,line_rate,16384
iwate_bf,max_delays_ns,3.68
iwate_bf,period_ns,0.68
iwate_bf,power_mw,124.197
iwate_bf,setup_slack_ns,-0.007609
iwate_bf,synth_cells,85101
iwate_bf,timed_endpoints,93269
iwate_bf,wire_length_um,1.0484e+06
