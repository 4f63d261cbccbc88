# ECO stage on the routed database: the last setup and hold misses are repaired on
# extracted wires, with the changed nets routed again, before fill

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_db $out_dir/4_route.odb
set_wire_values
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# Global routes of the routed nets, which the changed nets are routed again from
global_route -congestion_report_file $out_dir/5_eco_congestion.rpt

# Extracted wires; the constraints come after them, as the port budgets count from
# the mean clock arrival on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_eco.spef
read_spef $out_dir/5_eco.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
source_hooks
report_worst_slack -max
report_worst_slack -min
if {[info commands repair_after_route] ne ""} {
    repair_after_route $setup_margin $routed_hold_margin
}
check_antennas

# The routing stage kept the layer across from the pins out of a 0.3 um strip along
# each edge that holds pins; those strips were for the router only. A strip runs the
# whole edge, which no other obstruction of the block does.
set die [$block getDieArea]
set strip [ord::microns_to_dbu 0.3]
set pin_edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { dict set pin_edges left 1 }
            if {[$box xMax] == [$die xMax]} { dict set pin_edges right 1 }
            if {[$box yMin] == [$die yMin]} { dict set pin_edges bottom 1 }
            if {[$box yMax] == [$die yMax]} { dict set pin_edges top 1 }
        }
    }
}
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {([$box getDX] == $strip && [$box getDY] == [$die dy]) || ([$box getDY] == $strip && [$box getDX] == [$die dx])} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != [dict size $pin_edges]} {
    error "eco: $removed pin-edge strips removed, where [dict size $pin_edges] edges hold pins"
}
puts "eco: $removed pin-edge strips removed"

# Fill, then every supply pin onto its net again
filler_placement $fill_cells
global_connect
check_placement

save_stage 5_eco
