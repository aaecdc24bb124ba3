name,figure,value
worsted_omb,bench_cycles,12483
worsted_omb,bench_lanes,5
worsted_omb,bench_points_per_kcycle,656.3
worsted_omb,bench_window_end_ns,60319.5
worsted_omb,bench_window_start_ns,49909.5
worsted_omb,cell_area_um2,12409.7
worsted_omb,core_area_um2,45216.1
worsted_omb,die_area_um2,46884.1
worsted_omb,excepted_endpoints,940
worsted_omb,exceptions,11
worsted_omb,hold_slack_ns,0.013418
worsted_omb,max_delays_ns,0.8333
worsted_omb,period_ns,0.8333
worsted_omb,points_per_kcycle_per_lane,131.26
worsted_omb,power_mw,115.709
worsted_omb,setup_slack_ns,0.041846
worsted_omb,synth_cells,67822
worsted_omb,timed_endpoints,95561
worsted_omb,wire_length_um,704845
