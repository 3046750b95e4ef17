name,figure,value
afc_loop,bench_chips_per_kcycle,15889
afc_loop,cell_area_um2,2174.13
afc_loop,core_area_um2,14597.8
afc_loop,die_area_um2,14893.6
afc_loop,excepted_endpoints,0
afc_loop,exceptions,2
afc_loop,hold_slack_ns,0.009138
afc_loop,period_ns,0.8888
afc_loop,power_mw,15.6717
afc_loop,setup_slack_ns,0.033073
afc_loop,synth_cells,11573
afc_loop,timed_endpoints,12322
afc_loop,wire_length_um,113724
afc_loop_b,bench_chips_per_kcycle,15889
afc_loop_b,cell_area_um2,2174.13
afc_loop_b,core_area_um2,14597.8
afc_loop_b,die_area_um2,14893.6
afc_loop_b,excepted_endpoints,0
afc_loop_b,exceptions,2
afc_loop_b,hold_slack_ns,0.009138
afc_loop_b,period_ns,0.8888
afc_loop_b,power_mw,15.6729
afc_loop_b,setup_slack_ns,0.032959
afc_loop_b,synth_cells,11684
afc_loop_b,timed_endpoints,12322
afc_loop_b,wire_length_um,114534
afc_slice,bench_chips_per_kcycle,15889
afc_slice,cell_area_um2,4654.94
afc_slice,core_area_um2,14871.8
afc_slice,die_area_um2,15270.7
afc_slice,excepted_endpoints,0
afc_slice,exceptions,2
afc_slice,hold_slack_ns,0.008933
afc_slice,period_ns,0.8888
afc_slice,power_mw,15.5269
afc_slice,setup_slack_ns,0.051235
afc_slice,synth_cells,22529
afc_slice,timed_endpoints,28410
afc_slice,wire_length_um,231457
afc_top,bench_chips_per_kcycle,15889
afc_top,cell_area_um2,1207.11
afc_top,core_area_um2,88099.9
afc_top,die_area_um2,88779.7
afc_top,excepted_endpoints,333
afc_top,exceptions,17
afc_top,hold_slack_ns,0.013825
afc_top,max_delays_ns,1.3388
afc_top,period_ns,0.8888
afc_top,power_mw,83.5539
afc_top,setup_slack_ns,0.100852
afc_top,synth_cells,3280
afc_top,timed_endpoints,8175
afc_top,wire_length_um,176064
afc_top_b,bench_chips_per_kcycle,15889
afc_top_b,cell_area_um2,1207.11
afc_top_b,core_area_um2,88099.9
afc_top_b,die_area_um2,88779.7
afc_top_b,excepted_endpoints,328
afc_top_b,exceptions,16
afc_top_b,hold_slack_ns,0.013825
afc_top_b,max_delays_ns,0.8888
afc_top_b,period_ns,0.8888
afc_top_b,power_mw,83.5551
afc_top_b,setup_slack_ns,0.126839
afc_top_b,synth_cells,3280
afc_top_b,timed_endpoints,8180
afc_top_b,wire_length_um,176064
