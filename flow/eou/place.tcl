# Top-level placement stage

source $::env(FLOW_DIR)/eou/setup.tcl

read_db $out_dir/1_floorplan.odb
read_constraints $::env(SDC)
set_wire_values

# Spare cells on free sites, fixed before any placement
source $flow_dir/spares.tcl

# First placement for the scan order
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

# A buffer at every port that switches, as sign-off asks. buffer_ports leaves out the
# inputs under case analysis, so any input that still meets logic gets one by hand.
buffer_ports -buffer_cell $port_buffer_cell
source $flow_dir/eou/port_buffers.tcl
set block [ord::get_db_block]
buffer_bare_inputs input_ _buffered

# Timing-driven placement from there
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
# Sign-off judges slew, load and fanout on every net, those that case analysis holds
# constant too, so the design rules are repaired with test_mode free. Timing keeps it
# held. With it held, an inverter of test_mode drove ten loads over 110 um at 0.36 ns,
# over the 0.32 ns limit, unseen by the flow.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring

# Checks: legal cells, every supply pin on its net, every endpoint constrained
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "placement: $open_supplies supply pins on no net"
}
tee -quiet -variable unconstrained "check_setup -unconstrained_endpoints"
puts $unconstrained
if {[string trim $unconstrained] ne ""} {
    error "placement: unconstrained endpoints"
}

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/2_place_hold.rpt
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/2_place_electrical.rpt
set_case_analysis 0 [get_ports test_mode]

save_stage 2_place

# Congestion of the channels, judged on a trial global route that is not kept
global_route -verbose -congestion_report_file $out_dir/2_place_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
