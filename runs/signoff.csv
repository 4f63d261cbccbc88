name,figure,value
eou,bench_cycles_per_row,17
eou,bench_cycles_per_row_random,17.12
eou,bench_merge_columns,4
eou,cell_area_um2,1956.17
eou,core_area_um2,93629.8
eou,cycles_per_row_at_four_columns,17
eou,die_area_um2,94984
eou,excepted_endpoints,1922
eou,exceptions,8
eou,hold_slack_ns,0.008681
eou,max_delays_ns,6.25
eou,period_ns,1.25
eou,power_mw,115.073
eou,setup_slack_ns,0.054214
eou,synth_cells,7729
eou,timed_endpoints,14261
eou,wire_length_um,329910
eou64,bench_cycles_per_row,17
eou64,bench_cycles_per_row_random,16.8
eou64,bench_merge_columns,4
eou64,cell_area_um2,1869.35
eou64,core_area_um2,125039
eou64,cycles_per_row_at_four_columns,17
eou64,die_area_um2,126603
eou64,excepted_endpoints,1922
eou64,exceptions,8
eou64,hold_slack_ns,0.006782
eou64,max_delays_ns,6.25
eou64,period_ns,1.25
eou64,power_mw,154.49
eou64,setup_slack_ns,0.061571
eou64,synth_cells,7698
eou64,timed_endpoints,14261
eou64,wire_length_um,351942
eou64_900,bench_cycles_per_row,17
eou64_900,bench_cycles_per_row_random,16.8
eou64_900,bench_merge_columns,4
eou64_900,cell_area_um2,1869.35
eou64_900,core_area_um2,125039
eou64_900,cycles_per_row_at_four_columns,17
eou64_900,die_area_um2,126603
eou64_900,excepted_endpoints,1922
eou64_900,exceptions,8
eou64_900,hold_slack_ns,0.006782
eou64_900,max_delays_ns,6.111
eou64_900,period_ns,1.111
eou64_900,power_mw,173.362
eou64_900,setup_slack_ns,0.008456
eou64_900,synth_cells,7698
eou64_900,timed_endpoints,14261
eou64_900,wire_length_um,351942
eou64_lane,bench_cycles_per_row,17
eou64_lane,bench_cycles_per_row_random,16.8
eou64_lane,bench_merge_columns,4
eou64_lane,cell_area_um2,6175.39
eou64_lane,core_area_um2,20928
eou64_lane,die_area_um2,21558.8
eou64_lane,excepted_endpoints,0
eou64_lane,exceptions,2
eou64_lane,hold_slack_ns,0.012053
eou64_lane,period_ns,1.25
eou64_lane,power_mw,31.0724
eou64_lane,setup_slack_ns,0.087347
eou64_lane,synth_cells,27824
eou64_lane,timed_endpoints,41686
eou64_lane,wire_length_um,322063
eou64_lane_900,bench_cycles_per_row,17
eou64_lane_900,bench_cycles_per_row_random,16.8
eou64_lane_900,bench_merge_columns,4
eou64_lane_900,cell_area_um2,6175.39
eou64_lane_900,core_area_um2,20928
eou64_lane_900,die_area_um2,21558.8
eou64_lane_900,excepted_endpoints,0
eou64_lane_900,exceptions,2
eou64_lane_900,hold_slack_ns,0.012053
eou64_lane_900,period_ns,1.111
eou64_lane_900,power_mw,34.8683
eou64_lane_900,setup_slack_ns,0.039279
eou64_lane_900,synth_cells,27824
eou64_lane_900,timed_endpoints,41686
eou64_lane_900,wire_length_um,322063
eou_900,bench_cycles_per_row,17
eou_900,bench_cycles_per_row_random,17.12
eou_900,bench_merge_columns,4
eou_900,cell_area_um2,1956.17
eou_900,core_area_um2,93629.8
eou_900,cycles_per_row_at_four_columns,17
eou_900,die_area_um2,94984
eou_900,excepted_endpoints,1922
eou_900,exceptions,8
eou_900,hold_slack_ns,0.008681
eou_900,max_delays_ns,6.111
eou_900,period_ns,1.111
eou_900,power_mw,129.122
eou_900,setup_slack_ns,0.005214
eou_900,synth_cells,7729
eou_900,timed_endpoints,14261
eou_900,wire_length_um,329910
eou_coalescer,bench_cycles_per_row,17
eou_coalescer,bench_cycles_per_row_random,17.12
eou_coalescer,bench_merge_columns,4
eou_coalescer,cell_area_um2,2933.19
eou_coalescer,core_area_um2,11906.6
eou_coalescer,die_area_um2,12387.2
eou_coalescer,excepted_endpoints,0
eou_coalescer,exceptions,2
eou_coalescer,hold_slack_ns,0.00975
eou_coalescer,period_ns,1.25
eou_coalescer,power_mw,25.7909
eou_coalescer,setup_slack_ns,0.12927
eou_coalescer,synth_cells,17214
eou_coalescer,timed_endpoints,16028
eou_coalescer,wire_length_um,184856
eou_coalescer_900,bench_cycles_per_row,17
eou_coalescer_900,bench_cycles_per_row_random,17.12
eou_coalescer_900,bench_merge_columns,4
eou_coalescer_900,cell_area_um2,2933.19
eou_coalescer_900,core_area_um2,11906.6
eou_coalescer_900,die_area_um2,12387.2
eou_coalescer_900,excepted_endpoints,0
eou_coalescer_900,exceptions,2
eou_coalescer_900,hold_slack_ns,0.00975
eou_coalescer_900,period_ns,1.111
eou_coalescer_900,power_mw,28.9346
eou_coalescer_900,setup_slack_ns,0.019216
eou_coalescer_900,synth_cells,17214
eou_coalescer_900,timed_endpoints,16028
eou_coalescer_900,wire_length_um,184856
eou_lane,bench_lane_cycles_per_row,67.98
eou_lane,cell_area_um2,5218.47
eou_lane,core_area_um2,13655.3
eou_lane,die_area_um2,14164.8
eou_lane,excepted_endpoints,0
eou_lane,exceptions,2
eou_lane,hold_slack_ns,0.010009
eou_lane,period_ns,1.25
eou_lane,power_mw,21.2325
eou_lane,setup_slack_ns,0.110782
eou_lane,synth_cells,23317
eou_lane,timed_endpoints,36410
eou_lane,wire_length_um,244390
eou_lane_900,bench_lane_cycles_per_row,67.98
eou_lane_900,cell_area_um2,5218.47
eou_lane_900,core_area_um2,13655.3
eou_lane_900,die_area_um2,14164.8
eou_lane_900,excepted_endpoints,0
eou_lane_900,exceptions,2
eou_lane_900,hold_slack_ns,0.010009
eou_lane_900,period_ns,1.111
eou_lane_900,power_mw,23.8248
eou_lane_900,setup_slack_ns,0.040782
eou_lane_900,synth_cells,23317
eou_lane_900,timed_endpoints,36410
eou_lane_900,wire_length_um,244390
