name,figure,value
clic,bench_window_cycles,2461
clic,cell_area_um2,11260.9
clic,core_area_um2,34416.9
clic,die_area_um2,34532.8
clic,excepted_endpoints,296
clic,exceptions,10
clic,hold_slack_ns,0.017239
clic,max_delays_ns,10.941
clic,period_ns,0.941
clic,power_mw,55.0513
clic,setup_slack_ns,0.016784
clic,synth_cells,67421
clic,timed_endpoints,44784
clic,wire_length_um,486819
clic_eco1,bench_window_cycles,2461
clic_eco1,cell_area_um2,11128.4
clic_eco1,core_area_um2,34416.9
clic_eco1,die_area_um2,34532.8
clic_eco1,excepted_endpoints,296
clic_eco1,exceptions,10
clic_eco1,hold_slack_ns,0.010967
clic_eco1,max_delays_ns,10.941
clic_eco1,period_ns,0.941
clic_eco1,power_mw,54.5728
clic_eco1,setup_slack_ns,0.005767
clic_eco1,synth_cells,67510
clic_eco1,timed_endpoints,44732
clic_eco1,wire_length_um,475773
