name,figure,value
lobster_bin,bench_cycles_per_triangle,3
lobster_bin,bench_offscreen_vertex_to_block_cycles,1
lobster_bin,bench_vertex_to_block_cycles,6
lobster_bin,cell_area_um2,1.74122e+06
lobster_bin,core_area_um2,6.6508e+06
lobster_bin,die_area_um2,6.87573e+06
lobster_bin,excepted_endpoints,19051
lobster_bin,exceptions,8
lobster_bin,hold_slack_ns,0.028627
lobster_bin,max_delays_ns,7.25
lobster_bin,period_ns,7.25
lobster_bin,power_mw,99.185
lobster_bin,setup_slack_ns,0.055895
lobster_bin,synth_cells,133563
lobster_bin,timed_endpoints,87133
lobster_bin,wire_length_um,8.30736e+06
lobster_bin_eco,bench_cycles_per_triangle,3
lobster_bin_eco,bench_offscreen_vertex_to_block_cycles,1
lobster_bin_eco,bench_vertex_to_block_cycles,6
lobster_bin_eco,cell_area_um2,1.74136e+06
lobster_bin_eco,core_area_um2,6.6508e+06
lobster_bin_eco,die_area_um2,6.87573e+06
lobster_bin_eco,excepted_endpoints,19051
lobster_bin_eco,exceptions,8
lobster_bin_eco,hold_slack_ns,0.042794
lobster_bin_eco,max_delays_ns,7.25
lobster_bin_eco,period_ns,7.25
lobster_bin_eco,power_mw,99.1883
lobster_bin_eco,setup_slack_ns,0.04197
lobster_bin_eco,synth_cells,133563
lobster_bin_eco,timed_endpoints,87133
lobster_bin_eco,wire_length_um,8.31425e+06
