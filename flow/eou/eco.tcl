# Top-level ECO stage on the routed database: the last setup and hold misses are
# repaired on extracted wires, with the changed nets routed again, before fill

source $::env(FLOW_DIR)/eou/setup.tcl

read_db $out_dir/4_route.odb
source $flow_dir/eou/clock_cells.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
source $flow_dir/eou/budgets.tcl
source $flow_dir/eou/detailed_route.tcl
source_hooks
set_routing_layers -signal M2-M7 -clock M6-M7

# The routing stage's blockages over the partitions stay while nets are routed again,
# and are the block's only obstructions
set partition_block_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend partition_block_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set partitions [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $partition_block_boxes] != 7 * $partitions} {
    error "eco: [llength $partition_block_boxes] obstructions, not the 7 blockages of each of $partitions partitions"
}

# Global routes of the routed nets, which the changed nets are routed again from
global_route -congestion_report_file $out_dir/5_eco_congestion.rpt

# Repair on extracted wires, where the router has a step for it. The hold of the
# gradient inputs rests on the gated slice clock, whose routed arrival came 20 ps
# later than the global route's estimate.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_eco.spef
foreach corner [dict keys $corner_codes] {
    read_spef -corner $corner $out_dir/5_eco.spef
}
read_constraints $::env(SDC)
hold_partitions_to_budgets
hold_inputs_to_unit_mean $port_hold_lead

# Flat timing counts the memory inputs' late arrival from the unit's mean clock arrival
# as well, which may lie after the top's reference (settings, port_setup_lag). The
# repair then takes their budget from that later reference.
if {$port_setup_lag > 0} {
    set func_sdc [string map {_flow.sdc _func.sdc} $::env(SDC)]
    set stream [open $func_sdc]
    set text [read $stream]
    close $stream
    if {![regexp {set_input_delay \{\*\}\$core -max (\d+) \$memory_inputs} $text -> memory_budget]} {
        error "eco: no late budget for the memory inputs in $func_sdc"
    }
    set_input_delay {*}$::core -max [expr {$memory_budget + $port_setup_lag}] \
        [get_ports m_axi_* -filter "direction == input"]
    puts "eco: memory inputs' late arrival counted $port_setup_lag ps after the top's reference"
}
report_worst_slack -max
report_worst_slack -min
if {[info commands repair_after_route] ne ""} {
    repair_after_route $setup_margin $routed_hold_margin
    detailed_route_clean
}
report_worst_slack -max
report_worst_slack -min

# An input that feeds a partition pin through buffers alone, and still misses setup
# after the repair, keeps only its port buffer. The changed nets are routed again and
# the wires extracted anew.
proc feedthrough_buffers {} {
    set block [ord::get_db_block]
    set found {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -sort_by_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property $start direction] ne "input" || ![string match "*/*" [get_full_name $end]]} {
            continue
        }
        set end_inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
        if {$end_inst eq "NULL" || ![[$end_inst getMaster] isBlock]} {
            continue
        }
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [string match "*/*" [get_full_name $pin]]} {
                lappend cells [get_cells -of_objects $pin]
            }
        }
        set buffers [lmap cell $cells {expr {[get_property [get_property $cell liberty_cell] is_buffer] ? $cell : [continue]}}]
        if {[llength $cells] >= 2 && [llength $buffers] == [llength $cells]} {
            foreach cell [lrange $cells 1 end] {
                lappend found [get_full_name $cell]
            }
        }
    }
    return [lsort -unique $found]
}
set feedthrough [feedthrough_buffers]
if {[llength $feedthrough] > 0} {
    puts "eco: removing [llength $feedthrough] feed-through buffers: $feedthrough"
    global_route -start_incremental
    remove_buffers [get_cells $feedthrough]
    global_route -end_incremental
    detailed_route_clean
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/5_eco.spef
    foreach corner [dict keys $corner_codes] {
        read_spef -corner $corner $out_dir/5_eco.spef
    }
    report_worst_slack -max
    report_worst_slack -min
}
check_antennas

# The blockages over the partitions were for the router only. The handles kept above do
# not survive the repairs, so they are found again by layer and box.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$key in $partition_block_boxes} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "eco: $removed of [llength $partition_block_boxes] blockages over the partitions removed"
if {[llength [$block getObstructions]] > 0} {
    error "eco: a blockage over a partition is left"
}

# Fill, then every supply pin onto its net again
filler_placement $fill_cells
global_connect
check_placement

save_stage 5_eco
