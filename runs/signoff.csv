name,figure,value
dsplane,bench_column_merge_tile_cycles,4
dsplane,bench_column_split_tile_cycles,4
dsplane,bench_lanes,16
dsplane,bench_merge_tile_cycles,4
dsplane,bench_mixed_tile_cycles,7.234
dsplane,bench_split_latency_cycles,8
dsplane,bench_split_tile_cycles,4
dsplane,bench_tworow_merge_tile_cycles,4
dsplane,bench_tworow_split_tile_cycles,4
dsplane,cell_area_um2,15772
dsplane,core_area_um2,32481.3
dsplane,die_area_um2,33313
dsplane,excepted_endpoints,292
dsplane,exceptions,8
dsplane,hold_slack_ns,0.006632
dsplane,max_delays_ns,0.714
dsplane,merge_tile_lane_cycles,64
dsplane,mixed_tile_lane_cycles,115.744
dsplane,period_ns,0.714
dsplane,power_mw,207.031
dsplane,setup_slack_ns,0.039725
dsplane,split_tile_lane_cycles,64
dsplane,synth_cells,67266
dsplane,timed_endpoints,115808
dsplane,wire_length_um,897748
dsplane_eco,bench_cache_cleared_split_latency_cycles,8
dsplane_eco,bench_cache_off_merge_tile_cycles,4
dsplane_eco,bench_cache_off_mixed_tile_cycles,7.175
dsplane_eco,bench_cache_off_split_tile_cycles,4
dsplane_eco,bench_column_merge_tile_cycles,4
dsplane_eco,bench_column_split_tile_cycles,4
dsplane_eco,bench_lanes,16
dsplane_eco,bench_merge_tile_cycles,4
dsplane_eco,bench_mixed_tile_cycles,7.234
dsplane_eco,bench_split_latency_cycles,8
dsplane_eco,bench_split_tile_cycles,4
dsplane_eco,bench_tworow_merge_tile_cycles,4
dsplane_eco,bench_tworow_split_tile_cycles,4
dsplane_eco,cell_area_um2,15774.1
dsplane_eco,core_area_um2,32481.3
dsplane_eco,die_area_um2,33313
dsplane_eco,excepted_endpoints,292
dsplane_eco,exceptions,8
dsplane_eco,hold_slack_ns,0.00663
dsplane_eco,max_delays_ns,0.714
dsplane_eco,merge_tile_lane_cycles,64
dsplane_eco,mixed_tile_lane_cycles,115.744
dsplane_eco,period_ns,0.714
dsplane_eco,power_mw,207.035
dsplane_eco,setup_slack_ns,0.039399
dsplane_eco,split_tile_lane_cycles,64
dsplane_eco,synth_cells,67311
dsplane_eco,timed_endpoints,115812
dsplane_eco,wire_length_um,898095
dsplane_fast,bench_cache_cleared_split_latency_cycles,8
dsplane_fast,bench_cache_off_merge_tile_cycles,4
dsplane_fast,bench_cache_off_mixed_tile_cycles,7.175
dsplane_fast,bench_cache_off_split_tile_cycles,4
dsplane_fast,bench_column_merge_tile_cycles,4
dsplane_fast,bench_column_split_tile_cycles,4
dsplane_fast,bench_lanes,16
dsplane_fast,bench_merge_tile_cycles,4
dsplane_fast,bench_mixed_tile_cycles,7.234
dsplane_fast,bench_split_latency_cycles,8
dsplane_fast,bench_split_tile_cycles,4
dsplane_fast,bench_tworow_merge_tile_cycles,4
dsplane_fast,bench_tworow_split_tile_cycles,4
dsplane_fast,cell_area_um2,15911.7
dsplane_fast,core_area_um2,32481.3
dsplane_fast,die_area_um2,33313
dsplane_fast,excepted_endpoints,292
dsplane_fast,exceptions,8
dsplane_fast,hold_slack_ns,0.006454
dsplane_fast,max_delays_ns,0.625
dsplane_fast,merge_tile_lane_cycles,64
dsplane_fast,mixed_tile_lane_cycles,115.744
dsplane_fast,period_ns,0.625
dsplane_fast,power_mw,235.981
dsplane_fast,setup_slack_ns,0.028096
dsplane_fast,split_tile_lane_cycles,64
dsplane_fast,synth_cells,67586
dsplane_fast,timed_endpoints,115812
dsplane_fast,wire_length_um,898172
