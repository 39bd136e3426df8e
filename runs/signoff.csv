name,figure,value
mcs,bench_copies_per_kcycle,5933
mcs,bench_cycles,16414
mcs,bench_first_copy_cycles,8
mcs,bench_returns_in_path_peak,179
mcs,bench_window_end_ns,14221
mcs,bench_window_start_ns,8666
mcs,cell_area_um2,9404.27
mcs,core_area_um2,48883.1
mcs,die_area_um2,50829.1
mcs,excepted_endpoints,406
mcs,exceptions,18
mcs,hold_slack_ns,0.010716
mcs,max_delays_ns,1.111
mcs,period_ns,1.111
mcs,power_mw,137.642
mcs,setup_slack_ns,0.020429
mcs,synth_cells,64850
mcs,timed_endpoints,47943
mcs,wire_length_um,797168
mcs_eco,bench_copies_per_kcycle,5933
mcs_eco,bench_cycles,16414
mcs_eco,bench_first_copy_cycles,8
mcs_eco,bench_returns_in_path_peak,179
mcs_eco,bench_window_end_ns,14221
mcs_eco,bench_window_start_ns,8666
mcs_eco,cell_area_um2,9413.21
mcs_eco,core_area_um2,48883.1
mcs_eco,die_area_um2,50829.1
mcs_eco,excepted_endpoints,406
mcs_eco,exceptions,18
mcs_eco,hold_slack_ns,0.011178
mcs_eco,max_delays_ns,1.111
mcs_eco,period_ns,1.111
mcs_eco,power_mw,138.14
mcs_eco,setup_slack_ns,0.013111
mcs_eco,synth_cells,64850
mcs_eco,timed_endpoints,47943
mcs_eco,wire_length_um,797240
mcs_l4,bench_copies_per_kcycle,7642
mcs_l4,bench_cycles,18961
mcs_l4,bench_first_copy_cycles,8
mcs_l4,bench_returns_in_path_peak,82
mcs_l4,bench_window_end_ns,17102
mcs_l4,bench_window_start_ns,11547
mcs_l4,cell_area_um2,10988.1
mcs_l4,core_area_um2,52290.3
mcs_l4,die_area_um2,54302.3
mcs_l4,excepted_endpoints,406
mcs_l4,exceptions,18
mcs_l4,hold_slack_ns,0.011141
mcs_l4,max_delays_ns,1.111
mcs_l4,period_ns,1.111
mcs_l4,power_mw,143.395
mcs_l4,setup_slack_ns,0.010074
mcs_l4,synth_cells,76222
mcs_l4,timed_endpoints,50815
mcs_l4,wire_length_um,1.00269e+06
