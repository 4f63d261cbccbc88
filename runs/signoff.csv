name,figure,value
eou,bench_cycles_per_row,17
eou,bench_cycles_per_row_random,17.87
eou,bench_merge_columns,4
eou,cell_area_um2,2203.14
eou,core_area_um2,93629.8
eou,cycles_per_row_at_four_columns,17
eou,die_area_um2,94984
eou,excepted_endpoints,1894
eou,exceptions,8
eou,hold_slack_ns,0.002775
eou,max_delays_ns,6.25
eou,period_ns,1.25
eou,power_mw,151.526
eou,setup_slack_ns,0.025358
eou,synth_cells,7689
eou,timed_endpoints,14229
eou,wire_length_um,348313
eou_coalescer,bench_cycles_per_row,17
eou_coalescer,bench_cycles_per_row_random,17.87
eou_coalescer,bench_merge_columns,4
eou_coalescer,cell_area_um2,2857.3
eou_coalescer,core_area_um2,11906.6
eou_coalescer,die_area_um2,12387.2
eou_coalescer,excepted_endpoints,0
eou_coalescer,exceptions,2
eou_coalescer,hold_slack_ns,0.010197
eou_coalescer,period_ns,1.25
eou_coalescer,power_mw,37.8932
eou_coalescer,setup_slack_ns,0.069686
eou_coalescer,synth_cells,17096
eou_coalescer,timed_endpoints,16012
eou_coalescer,wire_length_um,162372
eou_lane,bench_cycles_per_row,17
eou_lane,bench_cycles_per_row_random,17.87
eou_lane,bench_merge_columns,4
eou_lane,cell_area_um2,4572.99
eou_lane,core_area_um2,13655.3
eou_lane,die_area_um2,14164.8
eou_lane,excepted_endpoints,0
eou_lane,exceptions,2
eou_lane,hold_slack_ns,0.010075
eou_lane,period_ns,1.25
eou_lane,power_mw,27.4426
eou_lane,setup_slack_ns,0.062072
eou_lane,synth_cells,20947
eou_lane,timed_endpoints,29544
eou_lane,wire_length_um,211370
