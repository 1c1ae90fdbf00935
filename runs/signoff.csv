name,figure,value
iwate_bf,bench_echo_cycles,3584
iwate_bf,bench_form_end_ns,95893
iwate_bf,bench_form_start_ns,71811
iwate_bf,bench_lanes,2
iwate_bf,bench_line_cycles,8192
iwate_bf,bench_mbist_cycles,41059
iwate_bf,cell_area_um2,14012
iwate_bf,core_area_um2,157068
iwate_bf,die_area_um2,160594
iwate_bf,excepted_endpoints,1084
iwate_bf,exceptions,17
iwate_bf,hold_slack_ns,0.007666
iwate_bf,line_rate,16384
iwate_bf,max_delays_ns,0.68
iwate_bf,period_ns,0.68
iwate_bf,power_mw,120.086
iwate_bf,setup_slack_ns,0.000872
iwate_bf,synth_cells,85613
iwate_bf,timed_endpoints,93719
iwate_bf,wire_length_um,1.03045e+06
iwate_bf_eco1,bench_echo_cycles,3584
iwate_bf_eco1,bench_form_end_ns,95908
iwate_bf_eco1,bench_form_start_ns,71826
iwate_bf_eco1,bench_lanes,2
iwate_bf_eco1,bench_line_cycles,8192
iwate_bf_eco1,bench_mbist_cycles,41059
iwate_bf_eco1,cell_area_um2,14137.5
iwate_bf_eco1,core_area_um2,157068
iwate_bf_eco1,die_area_um2,160594
iwate_bf_eco1,excepted_endpoints,1172
iwate_bf_eco1,exceptions,17
iwate_bf_eco1,hold_slack_ns,0.00775
iwate_bf_eco1,line_rate,16384
iwate_bf_eco1,max_delays_ns,0.68
iwate_bf_eco1,period_ns,0.68
iwate_bf_eco1,power_mw,120.691
iwate_bf_eco1,setup_slack_ns,0.002729
iwate_bf_eco1,synth_cells,86825
iwate_bf_eco1,timed_endpoints,94727
iwate_bf_eco1,wire_length_um,1.06263e+06
iwate_bf_eco2,bench_echo_cycles,3584
iwate_bf_eco2,bench_form_end_ns,95908
iwate_bf_eco2,bench_form_start_ns,71826
iwate_bf_eco2,bench_lanes,2
iwate_bf_eco2,bench_line_cycles,8192
iwate_bf_eco2,bench_mbist_cycles,41059
iwate_bf_eco2,cell_area_um2,14408.9
iwate_bf_eco2,core_area_um2,157068
iwate_bf_eco2,die_area_um2,160594
iwate_bf_eco2,excepted_endpoints,1172
iwate_bf_eco2,exceptions,17
iwate_bf_eco2,hold_slack_ns,0.007811
iwate_bf_eco2,line_rate,16384
iwate_bf_eco2,max_delays_ns,0.68
iwate_bf_eco2,period_ns,0.68
iwate_bf_eco2,power_mw,120.695
iwate_bf_eco2,setup_slack_ns,0.002726
iwate_bf_eco2,synth_cells,86825
iwate_bf_eco2,timed_endpoints,94727
iwate_bf_eco2,wire_length_um,1.06396e+06
iwate_bf_eco3,bench_echo_cycles,3584
iwate_bf_eco3,bench_form_end_ns,95908
iwate_bf_eco3,bench_form_start_ns,71826
iwate_bf_eco3,bench_lanes,2
iwate_bf_eco3,bench_line_cycles,8192
iwate_bf_eco3,bench_mbist_cycles,41059
iwate_bf_eco3,cell_area_um2,14408.9
iwate_bf_eco3,core_area_um2,157068
iwate_bf_eco3,die_area_um2,160594
iwate_bf_eco3,excepted_endpoints,1172
iwate_bf_eco3,exceptions,17
iwate_bf_eco3,hold_slack_ns,0.007888
iwate_bf_eco3,line_rate,16384
iwate_bf_eco3,max_delays_ns,0.68
iwate_bf_eco3,period_ns,0.68
iwate_bf_eco3,power_mw,120.695
iwate_bf_eco3,setup_slack_ns,0.003946
iwate_bf_eco3,synth_cells,87658
iwate_bf_eco3,timed_endpoints,94727
iwate_bf_eco3,wire_length_um,1.06441e+06
iwate_bf_fast,bench_echo_cycles,3584
iwate_bf_fast,bench_form_end_ns,88332
iwate_bf_fast,bench_form_start_ns,66176
iwate_bf_fast,bench_lanes,2
iwate_bf_fast,bench_line_cycles,8192
iwate_bf_fast,bench_mbist_cycles,41054
iwate_bf_fast,cell_area_um2,14793.1
iwate_bf_fast,core_area_um2,145596
iwate_bf_fast,die_area_um2,148912
iwate_bf_fast,excepted_endpoints,1172
iwate_bf_fast,exceptions,17
iwate_bf_fast,hold_slack_ns,0.002012
iwate_bf_fast,line_rate,16384
iwate_bf_fast,max_delays_ns,0.625
iwate_bf_fast,period_ns,0.625
iwate_bf_fast,power_mw,133.067
iwate_bf_fast,setup_slack_ns,0.001897
iwate_bf_fast,synth_cells,87011
iwate_bf_fast,timed_endpoints,94727
iwate_bf_fast,wire_length_um,832111
iwate_bf_square,bench_echo_cycles,3584
iwate_bf_square,bench_form_end_ns,95908
iwate_bf_square,bench_form_start_ns,71826
iwate_bf_square,bench_lanes,2
iwate_bf_square,bench_line_cycles,8192
iwate_bf_square,bench_mbist_cycles,41059
iwate_bf_square,cell_area_um2,14554.8
iwate_bf_square,core_area_um2,145596
iwate_bf_square,die_area_um2,148912
iwate_bf_square,excepted_endpoints,1170
iwate_bf_square,exceptions,17
iwate_bf_square,hold_slack_ns,0.00641
iwate_bf_square,line_rate,16384
iwate_bf_square,max_delays_ns,0.68
iwate_bf_square,period_ns,0.68
iwate_bf_square,power_mw,121.42
iwate_bf_square,setup_slack_ns,0.002658
iwate_bf_square,synth_cells,87658
iwate_bf_square,timed_endpoints,94727
iwate_bf_square,wire_length_um,815375
