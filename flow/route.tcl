# Routing stage

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_db $out_dir/3_cts.odb
set_wire_values
set_routing_layers -signal M2-M5 -clock M4-M5

# Room for the top's vias onto the pins. The top reaches an M4 pin with a via from M5
# where its channel is crowded, and that via's M5 landing stood too close to internal M5
# wiring that ran along the edge (spacing violations at two lane pins, which the top's
# router could not clear). While this partition is routed, the layer across from the
# pins' own is therefore kept out of a 0.3 um strip along every edge that holds pins: M5
# beside M4 pins, M4 beside M5 pins. The ECO stage takes the strips out again before
# the layout is filled and saved, so the abstract shows only real metal there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set strip [ord::microns_to_dbu 0.3]
set edge_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} { dict set edge_layers left $layer }
            if {[$box xMax] == [$die xMax]} { dict set edge_layers right $layer }
            if {[$box yMin] == [$die yMin]} { dict set edge_layers bottom $layer }
            if {[$box yMax] == [$die yMax]} { dict set edge_layers top $layer }
        }
    }
}
set pin_strips {}
dict for {side layer} $edge_layers {
    set across [$tech findLayer [dict get {M4 M5 M5 M4} $layer]]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
    switch $side {
        left   { set box [list $x0 $y0 [expr {$x0 + $strip}] $y1] }
        right  { set box [list [expr {$x1 - $strip}] $y0 $x1 $y1] }
        bottom { set box [list $x0 $y0 $x1 [expr {$y0 + $strip}]] }
        top    { set box [list $x0 [expr {$y1 - $strip}] $x1 $y1] }
    }
    lappend pin_strips [odb::dbObstruction_create $block $across {*}$box]
    puts "route: [$across getName] kept out of the $side edge, whose pins are on $layer"
}

# Clock trunks, the clock nets that drive only the tree's own buffers, are routed ahead
# of the signal nets and kept within clock_trunk_detour times their pins' bounding box.
# Without it the coalescer's trunk to its east side found the 2.16 um seam between the
# staging banks full of signal wires in detailed routing and went round the banks over
# 250 um, 5.5 times its box: the east lanes' link registers came 58 ps late at the slow
# corner, past the port-register skew limit at 1.111 ns.
source_hooks
if {[info exists clock_trunk_detour] && [info commands hook_limit_net_length] ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set trunks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads 0
        set leaf 0
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            set box [$term getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$term isInputSignal] || [$term getIoType] eq "INPUT"} {
                incr loads
                if {![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
                    set leaf 1
                }
            }
        }
        if {$leaf || $loads == 0} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box_length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
        hook_limit_net_length [$net getName] [expr {$clock_trunk_detour * $box_length + 5.0}]
        incr trunks
    }
    puts "route: $trunks clock trunks routed first, each within $clock_trunk_detour times its box and 5 um"
}

# Global route, and repairs on its wires. The constraints are read once the wires
# are known, since the port budgets count from the mean clock arrival on them.
global_route -congestion_report_file $out_dir/4_route_congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC)
source_hooks
repair_design
flow_repair_setup $setup_margin
flow_repair_hold $hold_margin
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

save_stage 4_route
