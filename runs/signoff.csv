name,figure,value
eou,bench_cycles_per_row,17
eou,bench_cycles_per_row_random,17.87
eou,bench_merge_columns,4
eou,cell_area_um2,1895.12
eou,core_area_um2,93629.8
eou,cycles_per_row_at_four_columns,17
eou,die_area_um2,94984
eou,excepted_endpoints,1898
eou,exceptions,8
eou,hold_slack_ns,0.008067
eou,max_delays_ns,6.25
eou,period_ns,1.25
eou,power_mw,106.348
eou,setup_slack_ns,0.059116
eou,synth_cells,7702
eou,timed_endpoints,14241
eou,wire_length_um,321431
eou_900,bench_cycles_per_row,17
eou_900,bench_cycles_per_row_random,17.87
eou_900,bench_merge_columns,4
eou_900,cell_area_um2,1895.12
eou_900,core_area_um2,93629.8
eou_900,cycles_per_row_at_four_columns,17
eou_900,die_area_um2,94984
eou_900,excepted_endpoints,1898
eou_900,exceptions,8
eou_900,hold_slack_ns,0.008067
eou_900,max_delays_ns,6.111
eou_900,period_ns,1.111
eou_900,power_mw,119.313
eou_900,setup_slack_ns,0.010116
eou_900,synth_cells,7702
eou_900,timed_endpoints,14241
eou_900,wire_length_um,321431
eou_coalescer,bench_cycles_per_row,17
eou_coalescer,bench_cycles_per_row_random,17.87
eou_coalescer,bench_merge_columns,4
eou_coalescer,cell_area_um2,2933.19
eou_coalescer,core_area_um2,11906.6
eou_coalescer,die_area_um2,12387.2
eou_coalescer,excepted_endpoints,0
eou_coalescer,exceptions,2
eou_coalescer,hold_slack_ns,0.00975
eou_coalescer,period_ns,1.25
eou_coalescer,power_mw,23.996
eou_coalescer,setup_slack_ns,0.12927
eou_coalescer,synth_cells,17214
eou_coalescer,timed_endpoints,16028
eou_coalescer,wire_length_um,184856
eou_coalescer_900,bench_cycles_per_row,17
eou_coalescer_900,bench_cycles_per_row_random,17.87
eou_coalescer_900,bench_merge_columns,4
eou_coalescer_900,cell_area_um2,2933.19
eou_coalescer_900,core_area_um2,11906.6
eou_coalescer_900,die_area_um2,12387.2
eou_coalescer_900,excepted_endpoints,0
eou_coalescer_900,exceptions,2
eou_coalescer_900,hold_slack_ns,0.00975
eou_coalescer_900,period_ns,1.111
eou_coalescer_900,power_mw,26.917
eou_coalescer_900,setup_slack_ns,0.019216
eou_coalescer_900,synth_cells,17214
eou_coalescer_900,timed_endpoints,16028
eou_coalescer_900,wire_length_um,184856
eou_lane,bench_cycles_per_row,17
eou_lane,bench_cycles_per_row_random,17.87
eou_lane,bench_merge_columns,4
eou_lane,cell_area_um2,4472.62
eou_lane,core_area_um2,13655.3
eou_lane,die_area_um2,14164.8
eou_lane,excepted_endpoints,0
eou_lane,exceptions,2
eou_lane,hold_slack_ns,0.010151
eou_lane,period_ns,1.25
eou_lane,power_mw,19.717
eou_lane,setup_slack_ns,0.094817
eou_lane,synth_cells,21195
eou_lane,timed_endpoints,29554
eou_lane,wire_length_um,214708
eou_lane_900,bench_cycles_per_row,17
eou_lane_900,bench_cycles_per_row_random,17.87
eou_lane_900,bench_merge_columns,4
eou_lane_900,cell_area_um2,4472.62
eou_lane_900,core_area_um2,13655.3
eou_lane_900,die_area_um2,14164.8
eou_lane_900,excepted_endpoints,0
eou_lane_900,exceptions,2
eou_lane_900,hold_slack_ns,0.010151
eou_lane_900,period_ns,1.111
eou_lane_900,power_mw,22.1203
eou_lane_900,setup_slack_ns,0.044454
eou_lane_900,synth_cells,21195
eou_lane_900,timed_endpoints,29554
eou_lane_900,wire_length_um,214708
