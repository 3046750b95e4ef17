name,figure,value
afc_loop,bench_chips_per_kcycle,15889
afc_loop,cell_area_um2,2245.29
afc_loop,core_area_um2,14792
afc_loop,die_area_um2,15088.9
afc_loop,excepted_endpoints,0
afc_loop,exceptions,2
afc_loop,hold_slack_ns,0.012219
afc_loop,period_ns,0.8888
afc_loop,power_mw,15.7199
afc_loop,setup_slack_ns,0.040319
afc_loop,synth_cells,11573
afc_loop,timed_endpoints,12322
afc_loop,wire_length_um,112459
afc_slice,bench_chips_per_kcycle,15889
afc_slice,cell_area_um2,4957.43
afc_slice,core_area_um2,15467.7
afc_slice,die_area_um2,15880.5
afc_slice,excepted_endpoints,0
afc_slice,exceptions,2
afc_slice,hold_slack_ns,0.011054
afc_slice,period_ns,0.8888
afc_slice,power_mw,16.2828
afc_slice,setup_slack_ns,0.093495
afc_slice,synth_cells,22517
afc_slice,timed_endpoints,28506
afc_slice,wire_length_um,218974
