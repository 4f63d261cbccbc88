# Placement stage

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_db $out_dir/1_floorplan.odb
read_constraints $::env(SDC)
set_wire_values

# Spare cells on free sites, fixed before any placement
source $flow_dir/spares.tcl

# First placement for the scan order
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl

# A buffer at every port, so no port meets logic directly; after the stitching, so
# that the scan inputs have loads and get theirs too
buffer_ports -inputs -outputs

# Timing-driven placement from there
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring

# Checks: legal cells and macros, every supply pin on its net, every endpoint constrained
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/2_place_electrical.rpt

save_stage 2_place
write_def $out_dir/placed.def

# Netlist for equivalence checking, without the taps and other cells that have no signal pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]
        if {$signal_pins eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out_dir/2_place.v
