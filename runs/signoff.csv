name,figure,value
tap_group,bench_cycles,28453
tap_group,bench_gpixel_per_s,16
tap_group,bench_pixels_per_tap_cycle,1
tap_group,bench_power_from_ns,515.5
tap_group,bench_power_to_ns,3013.5
tap_group,cell_area_um2,3377.92
tap_group,core_area_um2,7388.39
tap_group,die_area_um2,7765.95
tap_group,excepted_endpoints,0
tap_group,exceptions,4
tap_group,hold_slack_ns,0.005519
tap_group,period_ns,1
tap_group,power_mw,44.9068
tap_group,setup_slack_ns,0.12318
tap_group,synth_cells,19185
tap_group,timed_endpoints,15194
tap_group,wire_length_um,109761
tap_group_eco,bench_cycles,28453
tap_group_eco,bench_gpixel_per_s,16
tap_group_eco,bench_pixels_per_tap_cycle,1
tap_group_eco,bench_power_from_ns,515.5
tap_group_eco,bench_power_to_ns,3013.5
tap_group_eco,cell_area_um2,3377.92
tap_group_eco,cells_added_or_moved,0
tap_group_eco,core_area_um2,7388.39
tap_group_eco,die_area_um2,7765.95
tap_group_eco,excepted_endpoints,0
tap_group_eco,exceptions,4
tap_group_eco,hold_slack_ns,0.00562
tap_group_eco,period_ns,1
tap_group_eco,power_mw,44.9378
tap_group_eco,setup_slack_ns,0.122709
tap_group_eco,synth_cells,19193
tap_group_eco,timed_endpoints,15194
tap_group_eco,wire_length_um,110384
tap_group_eco_fast,bench_cycles,28453
tap_group_eco_fast,bench_gpixel_per_s,17.602
tap_group_eco_fast,bench_pixels_per_tap_cycle,1
tap_group_eco_fast,bench_power_from_ns,468.59
tap_group_eco_fast,bench_power_to_ns,2739.27
tap_group_eco_fast,cell_area_um2,3377.92
tap_group_eco_fast,cells_added_or_moved,0
tap_group_eco_fast,core_area_um2,7388.39
tap_group_eco_fast,die_area_um2,7765.95
tap_group_eco_fast,excepted_endpoints,0
tap_group_eco_fast,exceptions,4
tap_group_eco_fast,hold_slack_ns,0.00562
tap_group_eco_fast,period_ns,0.909
tap_group_eco_fast,power_mw,49.3798
tap_group_eco_fast,setup_slack_ns,0.031709
tap_group_eco_fast,synth_cells,19193
tap_group_eco_fast,timed_endpoints,15194
tap_group_eco_fast,wire_length_um,110384
tap_group_fast,bench_cycles,28453
tap_group_fast,bench_gpixel_per_s,17.602
tap_group_fast,bench_pixels_per_tap_cycle,1
tap_group_fast,bench_power_from_ns,468.59
tap_group_fast,bench_power_to_ns,2739.27
tap_group_fast,cell_area_um2,3377.92
tap_group_fast,core_area_um2,7388.39
tap_group_fast,die_area_um2,7765.95
tap_group_fast,excepted_endpoints,0
tap_group_fast,exceptions,4
tap_group_fast,hold_slack_ns,0.005519
tap_group_fast,period_ns,0.909
tap_group_fast,power_mw,49.3457
tap_group_fast,setup_slack_ns,0.03218
tap_group_fast,synth_cells,19185
tap_group_fast,timed_endpoints,15194
tap_group_fast,wire_length_um,109761
torus_nme,bench_cycles,28453
torus_nme,bench_gpixel_per_s,16
torus_nme,bench_pixels_per_tap_cycle,1
torus_nme,bench_power_from_ns,515.5
torus_nme,bench_power_to_ns,3013.5
torus_nme,cell_area_um2,2468.22
torus_nme,core_area_um2,64633.8
torus_nme,die_area_um2,65853.7
torus_nme,excepted_endpoints,1280
torus_nme,exceptions,8
torus_nme,hold_slack_ns,0.005255
torus_nme,max_delays_ns,11
torus_nme,period_ns,1
torus_nme,power_mw,194.008
torus_nme,setup_slack_ns,0.105383
torus_nme,synth_cells,10347
torus_nme,timed_endpoints,15078
torus_nme,wire_length_um,306842
torus_nme_2x2,bench_cycles,28453
torus_nme_2x2,bench_gpixel_per_s,16
torus_nme_2x2,bench_pixels_per_tap_cycle,1
torus_nme_2x2,bench_power_from_ns,515.5
torus_nme_2x2,bench_power_to_ns,3013.5
torus_nme_2x2,cell_area_um2,2536.06
torus_nme_2x2,core_area_um2,64633.9
torus_nme_2x2,die_area_um2,65736.8
torus_nme_2x2,die_aspect,0.999158
torus_nme_2x2,excepted_endpoints,1280
torus_nme_2x2,exceptions,8
torus_nme_2x2,hold_slack_ns,0.005239
torus_nme_2x2,max_delays_ns,11
torus_nme_2x2,period_ns,1
torus_nme_2x2,power_mw,194.179
torus_nme_2x2,setup_slack_ns,0.107338
torus_nme_2x2,synth_cells,10347
torus_nme_2x2,timed_endpoints,15078
torus_nme_2x2,wire_length_um,334428
torus_nme_2x2_eco,bench_cycles,28453
torus_nme_2x2_eco,bench_gpixel_per_s,16
torus_nme_2x2_eco,bench_pixels_per_tap_cycle,1
torus_nme_2x2_eco,bench_power_from_ns,515.5
torus_nme_2x2_eco,bench_power_to_ns,3013.5
torus_nme_2x2_eco,cell_area_um2,2536.06
torus_nme_2x2_eco,core_area_um2,64633.9
torus_nme_2x2_eco,die_area_um2,65736.8
torus_nme_2x2_eco,die_aspect,0.999158
torus_nme_2x2_eco,excepted_endpoints,1280
torus_nme_2x2_eco,exceptions,8
torus_nme_2x2_eco,hold_slack_ns,0.005239
torus_nme_2x2_eco,max_delays_ns,11
torus_nme_2x2_eco,period_ns,1
torus_nme_2x2_eco,power_mw,194.308
torus_nme_2x2_eco,setup_slack_ns,0.107338
torus_nme_2x2_eco,synth_cells,10347
torus_nme_2x2_eco,timed_endpoints,15078
torus_nme_2x2_eco,wire_length_um,334428
torus_nme_2x2_eco_fast,bench_cycles,28453
torus_nme_2x2_eco_fast,bench_gpixel_per_s,17.602
torus_nme_2x2_eco_fast,bench_pixels_per_tap_cycle,1
torus_nme_2x2_eco_fast,bench_power_from_ns,468.59
torus_nme_2x2_eco_fast,bench_power_to_ns,2739.27
torus_nme_2x2_eco_fast,cell_area_um2,2536.06
torus_nme_2x2_eco_fast,core_area_um2,64633.9
torus_nme_2x2_eco_fast,die_area_um2,65736.8
torus_nme_2x2_eco_fast,die_aspect,0.999158
torus_nme_2x2_eco_fast,excepted_endpoints,1280
torus_nme_2x2_eco_fast,exceptions,8
torus_nme_2x2_eco_fast,hold_slack_ns,0.005239
torus_nme_2x2_eco_fast,max_delays_ns,10.909
torus_nme_2x2_eco_fast,period_ns,0.909
torus_nme_2x2_eco_fast,power_mw,213.504
torus_nme_2x2_eco_fast,setup_slack_ns,0.047377
torus_nme_2x2_eco_fast,synth_cells,10347
torus_nme_2x2_eco_fast,timed_endpoints,15078
torus_nme_2x2_eco_fast,wire_length_um,334428
torus_nme_2x2_fast,bench_cycles,28453
torus_nme_2x2_fast,bench_gpixel_per_s,17.602
torus_nme_2x2_fast,bench_pixels_per_tap_cycle,1
torus_nme_2x2_fast,bench_power_from_ns,468.59
torus_nme_2x2_fast,bench_power_to_ns,2739.27
torus_nme_2x2_fast,cell_area_um2,2536.06
torus_nme_2x2_fast,core_area_um2,64633.9
torus_nme_2x2_fast,die_area_um2,65736.8
torus_nme_2x2_fast,die_aspect,0.999158
torus_nme_2x2_fast,excepted_endpoints,1280
torus_nme_2x2_fast,exceptions,8
torus_nme_2x2_fast,hold_slack_ns,0.005239
torus_nme_2x2_fast,max_delays_ns,10.909
torus_nme_2x2_fast,period_ns,0.909
torus_nme_2x2_fast,power_mw,213.362
torus_nme_2x2_fast,setup_slack_ns,0.047377
torus_nme_2x2_fast,synth_cells,10347
torus_nme_2x2_fast,timed_endpoints,15078
torus_nme_2x2_fast,wire_length_um,334428
torus_nme_eco,bench_cycles,28453
torus_nme_eco,bench_gpixel_per_s,16
torus_nme_eco,bench_pixels_per_tap_cycle,1
torus_nme_eco,bench_power_from_ns,515.5
torus_nme_eco,bench_power_to_ns,3013.5
torus_nme_eco,cell_area_um2,2468.22
torus_nme_eco,core_area_um2,64633.8
torus_nme_eco,die_area_um2,65853.7
torus_nme_eco,excepted_endpoints,1280
torus_nme_eco,exceptions,8
torus_nme_eco,hold_slack_ns,0.005245
torus_nme_eco,max_delays_ns,11
torus_nme_eco,period_ns,1
torus_nme_eco,power_mw,194.137
torus_nme_eco,setup_slack_ns,0.105383
torus_nme_eco,synth_cells,10347
torus_nme_eco,timed_endpoints,15078
torus_nme_eco,wire_length_um,306842
torus_nme_eco_fast,bench_cycles,28453
torus_nme_eco_fast,bench_gpixel_per_s,17.602
torus_nme_eco_fast,bench_pixels_per_tap_cycle,1
torus_nme_eco_fast,bench_power_from_ns,468.59
torus_nme_eco_fast,bench_power_to_ns,2739.27
torus_nme_eco_fast,cell_area_um2,2468.22
torus_nme_eco_fast,core_area_um2,64633.8
torus_nme_eco_fast,die_area_um2,65853.7
torus_nme_eco_fast,excepted_endpoints,1280
torus_nme_eco_fast,exceptions,8
torus_nme_eco_fast,hold_slack_ns,0.005245
torus_nme_eco_fast,max_delays_ns,10.909
torus_nme_eco_fast,period_ns,0.909
torus_nme_eco_fast,power_mw,213.316
torus_nme_eco_fast,setup_slack_ns,0.050382
torus_nme_eco_fast,synth_cells,10347
torus_nme_eco_fast,timed_endpoints,15078
torus_nme_eco_fast,wire_length_um,306842
torus_nme_eco_status,bench_cycles,28453
torus_nme_eco_status,bench_gpixel_per_s,16
torus_nme_eco_status,bench_pixels_per_tap_cycle,1
torus_nme_eco_status,bench_power_from_ns,515.5
torus_nme_eco_status,bench_power_to_ns,3013.5
torus_nme_eco_status,cell_area_um2,2468.22
torus_nme_eco_status,cells_changed,0
torus_nme_eco_status,core_area_um2,64633.8
torus_nme_eco_status,die_area_um2,65853.7
torus_nme_eco_status,excepted_endpoints,1280
torus_nme_eco_status,exceptions,8
torus_nme_eco_status,hold_slack_ns,0.00536
torus_nme_eco_status,max_delays_ns,11
torus_nme_eco_status,period_ns,1
torus_nme_eco_status,power_mw,194.14
torus_nme_eco_status,setup_slack_ns,0.103365
torus_nme_eco_status,synth_cells,10347
torus_nme_eco_status,timed_endpoints,15078
torus_nme_eco_status,wire_length_um,307317
torus_nme_eco_status_fast,bench_cycles,28453
torus_nme_eco_status_fast,bench_gpixel_per_s,17.602
torus_nme_eco_status_fast,bench_pixels_per_tap_cycle,1
torus_nme_eco_status_fast,bench_power_from_ns,468.59
torus_nme_eco_status_fast,bench_power_to_ns,2739.27
torus_nme_eco_status_fast,cell_area_um2,2468.22
torus_nme_eco_status_fast,cells_changed,0
torus_nme_eco_status_fast,core_area_um2,64633.8
torus_nme_eco_status_fast,die_area_um2,65853.7
torus_nme_eco_status_fast,excepted_endpoints,1280
torus_nme_eco_status_fast,exceptions,8
torus_nme_eco_status_fast,hold_slack_ns,0.00536
torus_nme_eco_status_fast,max_delays_ns,10.909
torus_nme_eco_status_fast,period_ns,0.909
torus_nme_eco_status_fast,power_mw,213.319
torus_nme_eco_status_fast,setup_slack_ns,0.048365
torus_nme_eco_status_fast,synth_cells,10347
torus_nme_eco_status_fast,timed_endpoints,15078
torus_nme_eco_status_fast,wire_length_um,307317
torus_nme_fast,bench_cycles,28453
torus_nme_fast,bench_gpixel_per_s,17.602
torus_nme_fast,bench_pixels_per_tap_cycle,1
torus_nme_fast,bench_power_from_ns,468.59
torus_nme_fast,bench_power_to_ns,2739.27
torus_nme_fast,cell_area_um2,2468.22
torus_nme_fast,core_area_um2,64633.8
torus_nme_fast,die_area_um2,65853.7
torus_nme_fast,excepted_endpoints,1280
torus_nme_fast,exceptions,8
torus_nme_fast,hold_slack_ns,0.005255
torus_nme_fast,max_delays_ns,10.909
torus_nme_fast,period_ns,0.909
torus_nme_fast,power_mw,213.174
torus_nme_fast,setup_slack_ns,0.050382
torus_nme_fast,synth_cells,10347
torus_nme_fast,timed_endpoints,15078
torus_nme_fast,wire_length_um,306842
torus_nme_status,bench_cycles,28453
torus_nme_status,bench_gpixel_per_s,16
torus_nme_status,bench_pixels_per_tap_cycle,1
torus_nme_status,bench_power_from_ns,515.5
torus_nme_status,bench_power_to_ns,3013.5
torus_nme_status,cell_area_um2,2468.22
torus_nme_status,cells_changed,0
torus_nme_status,core_area_um2,64633.8
torus_nme_status,die_area_um2,65853.7
torus_nme_status,excepted_endpoints,1280
torus_nme_status,exceptions,8
torus_nme_status,hold_slack_ns,0.00536
torus_nme_status,max_delays_ns,11
torus_nme_status,period_ns,1
torus_nme_status,power_mw,194.011
torus_nme_status,setup_slack_ns,0.103365
torus_nme_status,synth_cells,10347
torus_nme_status,timed_endpoints,15078
torus_nme_status,wire_length_um,307317
torus_nme_status_fast,bench_cycles,28453
torus_nme_status_fast,bench_gpixel_per_s,17.602
torus_nme_status_fast,bench_pixels_per_tap_cycle,1
torus_nme_status_fast,bench_power_from_ns,468.59
torus_nme_status_fast,bench_power_to_ns,2739.27
torus_nme_status_fast,cell_area_um2,2468.22
torus_nme_status_fast,cells_changed,0
torus_nme_status_fast,core_area_um2,64633.8
torus_nme_status_fast,die_area_um2,65853.7
torus_nme_status_fast,excepted_endpoints,1280
torus_nme_status_fast,exceptions,8
torus_nme_status_fast,hold_slack_ns,0.00536
torus_nme_status_fast,max_delays_ns,10.909
torus_nme_status_fast,period_ns,0.909
torus_nme_status_fast,power_mw,213.177
torus_nme_status_fast,setup_slack_ns,0.048365
torus_nme_status_fast,synth_cells,10347
torus_nme_status_fast,timed_endpoints,15078
torus_nme_status_fast,wire_length_um,307317
