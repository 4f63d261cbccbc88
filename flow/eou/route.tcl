# Top-level routing stage

source $::env(FLOW_DIR)/eou/setup.tcl

read_db $out_dir/3_cts.odb
source $flow_dir/eou/clock_cells.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
source $flow_dir/eou/budgets.tcl
hold_partitions_to_budgets
source_hooks
set_routing_layers -signal M2-M7 -clock M6-M7

# The partitions own M1 to M5 over their outlines, and their pins are reached from the
# channels on the pins' own layer. While the top is routed, the cut layers V3 to V5 are
# blocked over each partition's outline, and M2 to M5 beyond a rim of 0.2 um along its
# edges. A via that the router dropped onto a pin inside a lane's outline put its M5
# landing beside the lane's obstructions, and the partitions' free tracks drew the top's
# wires inside their outlines, after which the router did not close over the coalescer.
# The blockages come out again once the routing is done.
set tech [ord::get_db_tech]
set rim [ord::microns_to_dbu 0.2]
set partition_block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set inner [list [expr {[$box xMin] + $rim}] [expr {[$box yMin] + $rim}] [expr {[$box xMax] - $rim}] [expr {[$box yMax] - $rim}]]
        foreach layer {V3 V4 V5} {
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$outline
            lappend partition_block_boxes [list $layer {*}$outline]
        }
        foreach layer {M2 M3 M4 M5} {
            set keep $inner
            # A top that names partition_rims opens the rim only on the pins' own layers, and
            # only along the edges that such a pin can reach across (x: west and east, y: south
            # and north); the other layers are blocked over the whole outline
            if {[info exists partition_rims]} {
                lassign $outline left bottom right top
                set keep [switch -- [expr {[dict exists $partition_rims $layer] ? [dict get $partition_rims $layer] : ""}] {
                    x {list [expr {$left + $rim}] $bottom [expr {$right - $rim}] $top}
                    y {list $left [expr {$bottom + $rim}] $right [expr {$top - $rim}]}
                    default {list {*}$outline}
                }]
            }
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep
            lappend partition_block_boxes [list $layer {*}$keep]
        }
    }
}
puts "route: [llength $partition_block_boxes] routing blockages over the partitions"


# Global route, and repairs on its wires. repair_design is left out here: on global
# routes it buffered 4,671 nets into and over the partitions for sharper edges than
# any limit asks, and without it the final slew, load and fanout report is clean.
# Setup repair changes the cells of failing paths alone where the hook file gives
# that step: the router's closing pass otherwise sized every cell and added 3,231
# buffers against neighbours' coupling, which no limit asks for, and two of them
# were on the slowest path from a lane's pin (release 1.1 candidate at 9322495).
# Hold between the top and the partitions is set by the variation on the branches
# that the two registers do not share, and is repaired on the top's side; where the
# hook file gives that step, ends that meet the margin get no padding.
global_route -verbose -congestion_report_file $out_dir/4_route_congestion.rpt
estimate_parasitics -global_routing
flow_repair_setup $setup_margin
flow_repair_hold $hold_margin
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
source $flow_dir/eou/detailed_route.tcl
detailed_route_clean
report_worst_slack -max
report_worst_slack -min
check_antennas

save_stage 4_route
