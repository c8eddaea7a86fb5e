name,figure,value
tap_group,bench_cycles,28453
tap_group,bench_gpixel_per_s,16
tap_group,bench_pixels_per_tap_cycle,1
tap_group,cell_area_um2,3426.1
tap_group,core_area_um2,7351.99
tap_group,die_area_um2,7728.62
tap_group,excepted_endpoints,0
tap_group,exceptions,4
tap_group,hold_slack_ns,0.00757
tap_group,period_ns,1
tap_group,power_mw,36.7942
tap_group,setup_slack_ns,0.052473
tap_group,synth_cells,19025
tap_group,timed_endpoints,16014
tap_group,wire_length_um,109835
torus_nme,bench_cycles,28453
torus_nme,bench_gpixel_per_s,16
torus_nme,bench_pixels_per_tap_cycle,1
torus_nme,cell_area_um2,3003.86
torus_nme,core_area_um2,64269.7
torus_nme,die_area_um2,65486.4
torus_nme,excepted_endpoints,1278
torus_nme,exceptions,8
torus_nme,hold_slack_ns,0.01633
torus_nme,max_delays_ns,11
torus_nme,period_ns,1
torus_nme,power_mw,175.423
torus_nme,setup_slack_ns,0.006777
torus_nme,synth_cells,10327
torus_nme,timed_endpoints,15074
torus_nme,wire_length_um,235716
