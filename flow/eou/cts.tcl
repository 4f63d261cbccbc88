# Top-level clock tree stage: a tree for the top's own registers under the H-tree,
# balanced to the partitions' registers, then setup repair

source $::env(FLOW_DIR)/eou/setup.tcl

read_db $out_dir/2_place.odb
set_wire_values
source $flow_dir/eou/clock_cells.tcl
set clock_cells {}

# Register tree. The tree builder balances gated branches against the rest only
# within one clock's tree, so while the top's tree is built a clock of its own
# stands at the register root, and the H-tree above it is left as it is.
create_clock -name register_tree -period 1250 [get_pins clock_registers/Y]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
delete_clock [get_clocks register_tree]
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Arrivals for the balance come from a global route, which comes nearer the routed
# tree than the placement estimate
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -allow_congestion
estimate_parasitics -global_routing

# Partitions' registers: tap arrival plus their own insertion, at the slow corner
set partition_arrivals {}
foreach cell [get_cells -filter "ref_name == $lane_master || ref_name == $coalescer_master"] {
    set pin [get_pins [get_full_name $cell]/clk]
    set view $partitions_dir/[get_property $cell ref_name]/views/[get_property $cell ref_name]_slow.lib
    set insertion [partition_insertion $view [get_property $pin slew_max_rise]]
    lappend partition_arrivals [expr {[get_property $pin arrival_max_rise] + $insertion}]
    puts [format "clock: %s tap %.1f ps, own insertion %.1f ps" [get_full_name $cell] \
        [get_property $pin arrival_max_rise] $insertion]
}
set partition_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]

# Top's registers
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $partitions} {
        lappend register_pins $pin
    }
}
proc register_mean {} {
    global register_pins
    set total 0.0
    foreach pin $register_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $register_pins]}]
}

# Balance: delay cells right after the register root bring the mean arrival of the
# top's registers to that of the partitions' registers, to within half a cell's delay,
# aimed clock_register_lead later for what routing takes off the top's tree
set register_root [$block findInst clock_registers]
lassign [term_centre [$register_root findITerm Y]] root_x root_y
set register_mean [register_mean]
puts [format "clock: partitions' registers %.1f ps, top's registers %.1f ps, aim %.1f ps" \
    $partition_mean $register_mean [expr {$partition_mean + $clock_register_lead}]]
set partition_mean [expr {$partition_mean + $clock_register_lead}]
set delay_cells 0
while {$partition_mean > $register_mean && $delay_cells < 24} {
    set feed [[$register_root findITerm Y] getNet]
    set loads [lmap term [$feed getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    global_route -start_incremental
    set delay [place_clock_cell clock_delay$delay_cells $clock_delay_cell \
        [expr {$root_x + 1.0 * ($delay_cells + 1)}] [expr {$root_y + 0.54}]]
    clock_net clock_delayed$delay_cells $delay $loads
    [$delay findITerm A] connect $feed
    global_route -end_incremental
    estimate_parasitics -global_routing
    set before $register_mean
    set register_mean [register_mean]

    # A cell that overshoots by more than the shortfall it closed comes out again
    if {$register_mean - $partition_mean > $partition_mean - $before} {
        global_route -start_incremental
        set output [$delay findITerm Y]
        set net [$output getNet]
        foreach load $loads {
            $load disconnect
            $load connect $feed
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        global_route -end_incremental
        estimate_parasitics -global_routing
        set register_mean [register_mean]
        break
    }
    incr delay_cells
}
puts [format "clock: %d delay cells, top's registers %.1f ps" $delay_cells $register_mean]
if {$delay_cells} {
    set_dont_touch [get_cells clock_delay*]
}

# Port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $flow_dir/eou/budgets.tcl
hold_partitions_to_budgets
estimate_parasitics -placement

# Setup. Hold waits for the routing stage: on placement estimates the tree's
# arrivals part from the routed ones, which pads paths that meet hold once routed.
repair_timing -setup -setup_margin $setup_margin
# The repair may take out a buffer that stood for an input port's own: in the derivative's
# top it removed the one on grad_valid, which then met an AND2 directly
source $flow_dir/eou/port_buffers.tcl
puts "ports: [buffer_bare_inputs input_cts_ _cts_buffered] inputs buffered again after setup repair"
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/3_cts_hold.rpt
set tap_report_file $out_dir/3_cts_taps.rpt
source $flow_dir/eou/tap_report.tcl

save_stage 3_cts
