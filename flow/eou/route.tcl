# Top-level routing stage

source $::env(FLOW_DIR)/eou/setup.tcl

read_db $out_dir/3_cts.odb
source $flow_dir/eou/clock_cells.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal M2-M7 -clock M6-M7

# Global route, and repairs on its wires
global_route -verbose -congestion_report_file $out_dir/4_route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/4_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
set tap_report_file $out_dir/4_route_taps.rpt
source $flow_dir/eou/tap_report.tcl

# Detailed route
detailed_route -output_drc $out_dir/4_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Fill, then every supply pin onto its net again
filler_placement $fill_cells
global_connect
check_placement

save_stage 4_route
