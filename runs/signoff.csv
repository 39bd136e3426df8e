name,figure,value
mcs,bench_copies_per_kcycle,5279
mcs,bench_cycles,19169
mcs,bench_first_copy_cycles,8
mcs,bench_returns_in_path_peak,41
mcs,bench_window_end_ns,17102
mcs,bench_window_start_ns,11547
mcs,cell_area_um2,9568.62
mcs,core_area_um2,48883.1
mcs,die_area_um2,50829.1
mcs,excepted_endpoints,408
mcs,exceptions,18
mcs,hold_slack_ns,-0.001714
mcs,max_delays_ns,1.111
mcs,period_ns,1.111
mcs,power_mw,136.405
mcs,setup_slack_ns,0.024678
mcs,synth_cells,62220
mcs,timed_endpoints,47966
mcs,wire_length_um,766627
