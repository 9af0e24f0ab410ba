name,figure,value
lobster_bin,bench_cycles_per_triangle,3
lobster_bin,bench_offscreen_vertex_to_block_cycles,1
lobster_bin,bench_vertex_to_block_cycles,6
lobster_bin,cell_area_um2,1.93359e+06
lobster_bin,core_area_um2,5.86716e+06
lobster_bin,die_area_um2,6.084e+06
lobster_bin,excepted_endpoints,2830
lobster_bin,exceptions,8
lobster_bin,hold_slack_ns,-0.911273
lobster_bin,max_delays_ns,7.25
lobster_bin,period_ns,7.25
lobster_bin,power_mw,130.003
lobster_bin,setup_slack_ns,-1.025
lobster_bin,synth_cells,132428
lobster_bin,timed_endpoints,67976
lobster_bin,wire_length_um,8.29279e+06
