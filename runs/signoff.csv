name,figure,value
worsted_omb,bench_cycles,12475
worsted_omb,bench_lanes,5
worsted_omb,bench_points_per_kcycle,656.7
worsted_omb,bench_window_end_ns,54274.9
worsted_omb,bench_window_start_ns,44919.4
worsted_omb,cell_area_um2,13701.7
worsted_omb,core_area_um2,45216.1
worsted_omb,die_area_um2,46884.1
worsted_omb,excepted_endpoints,940
worsted_omb,exceptions,11
worsted_omb,hold_slack_ns,0.013766
worsted_omb,max_delays_ns,0.75
worsted_omb,period_ns,0.75
worsted_omb,points_per_kcycle_per_lane,131.34
worsted_omb,power_mw,131.538
worsted_omb,setup_slack_ns,0.04309
worsted_omb,synth_cells,72657
worsted_omb,timed_endpoints,108935
worsted_omb,wire_length_um,754423
