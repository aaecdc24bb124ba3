name,figure,value
worsted_omb,bench_cycles,12476
worsted_omb,bench_lanes,5
worsted_omb,bench_points_per_kcycle,656.6
worsted_omb,bench_window_end_ns,67218.5
worsted_omb,bench_window_start_ns,55516.9
worsted_omb,cell_area_um2,9893.46
worsted_omb,core_area_um2,45216.1
worsted_omb,die_area_um2,46884.1
worsted_omb,excepted_endpoints,940
worsted_omb,exceptions,11
worsted_omb,hold_slack_ns,0.014295
worsted_omb,max_delays_ns,0.9375
worsted_omb,period_ns,0.9375
worsted_omb,points_per_kcycle_per_lane,131.32
worsted_omb,power_mw,135.129
worsted_omb,setup_slack_ns,0.047955
worsted_omb,synth_cells,60413
worsted_omb,timed_endpoints,70607
worsted_omb,wire_length_um,700474
worsted_omb_eco2,bench_cycles,12476
worsted_omb_eco2,bench_lanes,5
worsted_omb_eco2,bench_points_per_kcycle,656.6
worsted_omb_eco2,bench_window_end_ns,67218.5
worsted_omb_eco2,bench_window_start_ns,55516.9
worsted_omb_eco2,cell_area_um2,9893.46
worsted_omb_eco2,core_area_um2,45216.1
worsted_omb_eco2,die_area_um2,46884.1
worsted_omb_eco2,excepted_endpoints,940
worsted_omb_eco2,exceptions,11
worsted_omb_eco2,hold_slack_ns,0.014284
worsted_omb_eco2,max_delays_ns,0.9375
worsted_omb_eco2,period_ns,0.9375
worsted_omb_eco2,points_per_kcycle_per_lane,131.32
worsted_omb_eco2,power_mw,135.13
worsted_omb_eco2,setup_slack_ns,0.047953
worsted_omb_eco2,synth_cells,59450
worsted_omb_eco2,timed_endpoints,70613
worsted_omb_eco2,wire_length_um,701089
