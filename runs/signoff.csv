name,figure,value
tile_compositor,bench_cycles,11340
tile_compositor,bench_drain_cycles_per_tile,64
tile_compositor,bench_dropped_words,0
tile_compositor,bench_idle_from_ns,141.2
tile_compositor,bench_idle_to_ns,6140.8
tile_compositor,bench_lane_words_per_core_cycle,3.556
tile_compositor,bench_workload_from_ns,142.2
tile_compositor,bench_workload_to_ns,10223.3
tile_compositor,cell_area_um2,9531.5
tile_compositor,core_area_um2,18220.7
tile_compositor,die_area_um2,19461.1
tile_compositor,excepted_endpoints,81108
tile_compositor,exceptions,14
tile_compositor,hold_slack_ns,0.004029
tile_compositor,max_delays_ns,10.889
tile_compositor,period_ns,0.889
tile_compositor,power_mw,100.834
tile_compositor,setup_slack_ns,0.006625
tile_compositor,synth_cells,53146
tile_compositor,timed_endpoints,54718
tile_compositor,wire_length_um,372665
tile_compositor_eco,bench_cycles,11340
tile_compositor_eco,bench_drain_cycles_per_tile,64
tile_compositor_eco,bench_dropped_words,0
tile_compositor_eco,bench_idle_from_ns,148.3
tile_compositor_eco,bench_idle_to_ns,6147.9
tile_compositor_eco,bench_lane_words_per_core_cycle,3.556
tile_compositor_eco,bench_workload_from_ns,149.3
tile_compositor_eco,bench_workload_to_ns,10230.4
tile_compositor_eco,cell_area_um2,8771.14
tile_compositor_eco,core_area_um2,18220.7
tile_compositor_eco,die_area_um2,19461.1
tile_compositor_eco,excepted_endpoints,508
tile_compositor_eco,exceptions,13
tile_compositor_eco,hold_slack_ns,0.006527
tile_compositor_eco,max_delays_ns,10.889
tile_compositor_eco,period_ns,0.889
tile_compositor_eco,power_mw,104.099
tile_compositor_eco,setup_slack_ns,0.040081
tile_compositor_eco,synth_cells,48012
tile_compositor_eco,timed_endpoints,41618
tile_compositor_eco,wire_length_um,348120
tile_compositor_eco1,bench_cycles,11340
tile_compositor_eco1,bench_drain_cycles_per_tile,64
tile_compositor_eco1,bench_dropped_words,0
tile_compositor_eco1,bench_idle_from_ns,148.3
tile_compositor_eco1,bench_idle_to_ns,6147.9
tile_compositor_eco1,bench_lane_words_per_core_cycle,3.556
tile_compositor_eco1,bench_workload_from_ns,149.3
tile_compositor_eco1,bench_workload_to_ns,10230.4
tile_compositor_eco1,cell_area_um2,8796.96
tile_compositor_eco1,core_area_um2,18220.7
tile_compositor_eco1,die_area_um2,19461.1
tile_compositor_eco1,excepted_endpoints,508
tile_compositor_eco1,exceptions,13
tile_compositor_eco1,hold_slack_ns,0.00246
tile_compositor_eco1,max_delays_ns,10.889
tile_compositor_eco1,period_ns,0.889
tile_compositor_eco1,power_mw,104.151
tile_compositor_eco1,setup_slack_ns,0.029308
tile_compositor_eco1,synth_cells,47974
tile_compositor_eco1,timed_endpoints,41778
tile_compositor_eco1,wire_length_um,350971
