# Routing stage

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_db $out_dir/3_cts.odb
set_wire_values
set_routing_layers -signal M2-M5 -clock M4-M5

# Global route, and repairs on its wires. The constraints are read once the wires
# are known, since the port budgets count from the mean clock arrival on them.
global_route -congestion_report_file $out_dir/4_route_congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC)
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

# The kit's LEF has no antenna rules and no diode cell, so this check stands in for repair
check_antennas

# Detailed route
detailed_route -output_drc $out_dir/4_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires, where the router has a step for it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/4_route.spef
read_spef $out_dir/4_route.spef
read_constraints $::env(SDC)
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info commands repair_after_route] ne ""} {
    repair_after_route $setup_margin $routed_hold_margin
}
check_antennas

# Fill, then every supply pin onto its net again
filler_placement $fill_cells
global_connect
check_placement

save_stage 4_route
