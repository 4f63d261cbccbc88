# Release 1.2: SLVERR outside the register map, in metal on release 1.1's routed top (doc/eco.rst)

source $::env(FLOW_DIR)/eou/setup.tcl

read_db $::env(ECO_BASE_DB)
source $flow_dir/eou/clock_cells.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set tech [ord::get_db_tech]

# Lookups
proc net_of_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "eco: no port $name"
    }
    return [$port getNet]
}
proc only_load {net} {
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] != 1} {
        error "eco: [$net getName] has [llength $loads] loads, one expected"
    }
    return [lindex $loads 0]
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "eco: [$net getName] has no driving cell"
}
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# An input port's net behind its input buffer, and the net that an output port's buffer reads
proc input_net {port} {
    return [output_net [[only_load [net_of_port $port]] getInst]]
}
proc output_buffer {port} {
    set buffer [[driver_of [net_of_port $port]] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] && ![string match HB* [[$buffer getMaster] getName]]} {
        error "eco: $port is driven by [[$buffer getMaster] getName], not by a buffer"
    }
    return $buffer
}

# Signals that the patch reads, all found from the register port
foreach bit {3 4 5 6 7} {
    set write_address($bit) [input_net s_axil_awaddr[$bit]]
    set read_address($bit) [input_net s_axil_araddr[$bit]]
}
set awvalid [input_net s_axil_awvalid]
set awready [[[output_buffer s_axil_awready] findITerm A] getNet]
set bresp_buffer [output_buffer s_axil_bresp[1]]
set rresp_buffer [output_buffer s_axil_rresp[1]]
set bresp_tie [[$bresp_buffer findITerm A] getNet]
set rresp_tie [[$rresp_buffer findITerm A] getNet]
foreach net [list $bresp_tie $rresp_tie] {
    set tie [[driver_of $net] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "eco: the response buffers read [$net getName], which no low tie drives"
    }
}

# The read response register takes the read data register's gated clock; the write
# response register takes the clock of the write address register
proc registers_named {prefix} {
    lmap inst [[ord::get_db_block] getInsts] {expr {[string first $prefix [$inst getName]] == 0 ? $inst : [continue]}}
}
set rdata_flops [registers_named u_regs.s_axil_rdata]
if {[llength $rdata_flops] != 32} {
    error "eco: [llength $rdata_flops] read data registers, 32 expected"
}
set rdata_flop [lindex $rdata_flops 0]
set read_clock [[$rdata_flop findITerm CLK] getNet]
set address_flops [registers_named u_regs.aw_address_q]
if {[llength $address_flops] != 6} {
    error "eco: [llength $address_flops] write address registers, six expected"
}

# Whether a net has wire or vias above M5, which the change must not touch
proc wire_above_m5 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > 5} {
            return 1
        }
    }
    return 0
}

# Spares: a free one has every input on its cluster's tie nets and its outputs open
set spare_vt _ASAP7_75t_R
set used_spares {}
proc spare_is_free {inst} {
    if {![string match spare_* [$inst getName]] || [$inst getName] in $::used_spares} {
        return 0
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && [[$term getMTerm] getName] ne "CLK" && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
            return 0
        }
        if {[$term isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}
# Each half of the patch takes its gates from one cluster, the nearest to its anchor that
# still has a free spare of every master that the half needs, and its flop from the
# nearest cluster with a free flop. A spare's old nets lose their wires, so a spare whose
# old nets reach above M5 (the clocks of some clusters' flops) is passed over.
proc spare_is_movable {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [wire_above_m5 $net]} {
            return 0
        }
    }
    return 1
}
proc spare_cluster {inst} {
    lindex [split [$inst getName] _] 1
}
proc nearest_cluster {masters point} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict lappend cells [spare_cluster $inst] $inst
        }
    }
    set best {}
    set best_distance inf
    dict for {cluster members} $cells {
        set free {}
        set x 0
        set y 0
        foreach inst $members {
            lassign [inst_centre $inst] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            if {[spare_is_free $inst] && [spare_is_movable $inst]} {
                dict incr free [[$inst getMaster] getName]
            }
        }
        set enough 1
        foreach master [lsort -unique $masters] {
            set wanted [llength [lsearch -all $masters $master]]
            if {![dict exists $free $master] || [dict get $free $master] < $wanted} {
                set enough 0
            }
        }
        set here [distance [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] $point]
        if {$enough && $here < $best_distance} {
            set best $cluster
            set best_distance $here
        }
    }
    if {$best eq ""} {
        error "eco: no cluster has free spares of $masters"
    }
    puts [format "eco: cluster %s, %.1f um from the anchor" $best [expr {$best_distance / double($::dbu)}]]
    return $best
}
# A free spare of a master in a cluster
proc take_spare {master cluster} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [spare_is_free $inst] && [spare_is_movable $inst] && [spare_cluster $inst] eq $cluster} {
            lappend ::used_spares [$inst getName]
            return $inst
        }
    }
    error "eco: no free spare $master in cluster $cluster"
}

# Every net whose pins change is rerouted. A net that loses pins loses its wire, since
# a branch to a pin that another net now owns would short it.
set changed_nets {}
set stripped_nets {}
proc note_net {net lost} {
    if {$net ne "NULL" && $net ni $::changed_nets} {
        lappend ::changed_nets $net
    }
    if {$lost && $net ne "NULL" && $net ni $::stripped_nets} {
        lappend ::stripped_nets $net
    }
}
# The spare gates and their tie nets are dont_touch, which holds for the ECO's result too
proc move_pin {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    note_net $old 1
    set held [list $inst $old $net]
    set flags [lmap object $held {expr {$object eq "NULL" ? 0 : [$object isDoNotTouch]}}]
    foreach object $held flag $flags {
        if {$flag} {
            $object setDoNotTouch 0
        }
    }
    $term disconnect
    $term connect $net
    foreach object $held flag $flags {
        if {$flag} {
            $object setDoNotTouch 1
        }
    }
    note_net $net 0
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    note_net $net 0
    return $net
}

# Anchors: the centre of the pins that each half of the patch reads and drives
proc anchor {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [inst_centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set write_anchor [anchor [concat [lmap bit {3 4 5 6 7} {[driver_of $write_address($bit)] getInst}] \
    [list [[driver_of $awvalid] getInst] [[driver_of $awready] getInst] $bresp_buffer] $address_flops]]
set read_anchor [anchor [concat [lmap bit {3 4 5 6 7} {[driver_of $read_address($bit)] getInst}] \
    [list $rresp_buffer $rdata_flop]]]
puts "eco: write anchor [lmap v $write_anchor {expr {$v / double($dbu)}}], read anchor [lmap v $read_anchor {expr {$v / double($dbu)}}]"

global_route -start_incremental

# Write response: outside = awaddr[7] | awaddr[6] | awaddr[5] & awaddr[4] & awaddr[3],
# taken while AW is accepted and held otherwise. The flop has only QN, so its D is the
# complement of the next response bit.
set cluster [nearest_cluster [lmap cell {NOR2x1 NAND3x1 NAND2x1 NAND2x1 INVx1 AO22x1 INVx1} {string cat $cell $spare_vt}] $write_anchor]
set write_high [take_spare NOR2x1$spare_vt $cluster]
set write_low [take_spare NAND3x1$spare_vt $cluster]
set write_outside [take_spare NAND2x1$spare_vt $cluster]
set write_taken_n [take_spare NAND2x1$spare_vt $cluster]
set write_taken [take_spare INVx1$spare_vt $cluster]
set write_select [take_spare AO22x1$spare_vt $cluster]
set write_next_n [take_spare INVx1$spare_vt $cluster]
set write_flop [take_spare SDFHx1$spare_vt [nearest_cluster SDFHx1$spare_vt $write_anchor]]

set net_high [new_net eco_write_outside_high_n]
set net_low [new_net eco_write_outside_low_n]
set net_outside [new_net eco_write_outside]
set net_taken_n [new_net eco_write_taken_n]
set net_taken [new_net eco_write_taken]
set net_select [new_net eco_write_next]
set net_next_n [new_net eco_write_next_n]
set net_error [new_net eco_write_error]

move_pin $write_high A $write_address(7)
move_pin $write_high B $write_address(6)
move_pin $write_high Y $net_high
move_pin $write_low A $write_address(5)
move_pin $write_low B $write_address(4)
move_pin $write_low C $write_address(3)
move_pin $write_low Y $net_low
move_pin $write_outside A $net_high
move_pin $write_outside B $net_low
move_pin $write_outside Y $net_outside
move_pin $write_taken_n A $awvalid
move_pin $write_taken_n B $awready
move_pin $write_taken_n Y $net_taken_n
move_pin $write_taken A $net_taken_n
move_pin $write_taken Y $net_taken
move_pin $write_select A1 $net_taken
move_pin $write_select A2 $net_outside
move_pin $write_select B1 $net_taken_n
move_pin $write_select B2 $net_error
move_pin $write_select Y $net_select
move_pin $write_next_n A $net_select
move_pin $write_next_n Y $net_next_n
move_pin $write_flop D $net_next_n
move_pin $write_flop QN $net_error
move_pin $bresp_buffer A $net_error

# Read response: the same decode on araddr, clocked by the read data register's gated
# clock, which runs only at an AR transfer
set cluster [nearest_cluster [lmap cell {NOR2x1 NAND3x1 NAND2x1 INVx1} {string cat $cell $spare_vt}] $read_anchor]
set read_high [take_spare NOR2x1$spare_vt $cluster]
set read_low [take_spare NAND3x1$spare_vt $cluster]
set read_outside [take_spare NAND2x1$spare_vt $cluster]
set read_inside [take_spare INVx1$spare_vt $cluster]
set read_flop [take_spare SDFHx1$spare_vt [nearest_cluster SDFHx1$spare_vt $read_anchor]]

set net_read_high [new_net eco_read_outside_high_n]
set net_read_low [new_net eco_read_outside_low_n]
set net_read_outside [new_net eco_read_outside]
set net_read_inside [new_net eco_read_inside]
set net_read_error [new_net eco_read_error]

move_pin $read_high A $read_address(7)
move_pin $read_high B $read_address(6)
move_pin $read_high Y $net_read_high
move_pin $read_low A $read_address(5)
move_pin $read_low B $read_address(4)
move_pin $read_low C $read_address(3)
move_pin $read_low Y $net_read_low
move_pin $read_outside A $net_read_high
move_pin $read_outside B $net_read_low
move_pin $read_outside Y $net_read_outside
move_pin $read_inside A $net_read_outside
move_pin $read_inside Y $net_read_inside
move_pin $read_flop D $net_read_inside
move_pin $read_flop QN $net_read_error
move_pin $rresp_buffer A $net_read_error

# Scan: a flop goes into the chain after the nearest register on its clock net, with
# that register's scan enable, where both nets are routed at M5 and below
proc chain_predecessor {clock flop} {
    set best NULL
    set best_distance inf
    foreach term [$clock getITerms] {
        set inst [$term getInst]
        if {$inst eq $flop || [$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
            continue
        }
        set out [[$inst findITerm QN] getNet]
        set next [lmap load [$out getITerms] {expr {[[$load getMTerm] getName] eq "SI" ? $load : [continue]}}]
        if {[llength $next] != 1 || [llength [$out getBTerms]] > 0} {
            continue
        }
        if {[wire_above_m5 $out] || [wire_above_m5 [[$inst findITerm SE] getNet]]} {
            continue
        }
        set here [distance [inst_centre $inst] [inst_centre $flop]]
        if {$here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    return $best
}
proc splice_chain {flop predecessor} {
    set out [[$predecessor findITerm QN] getNet]
    set next [lindex [lmap load [$out getITerms] {expr {[[$load getMTerm] getName] eq "SI" ? $load : [continue]}}] 0]
    set successor [$next getInst]
    move_pin $successor SI [[$flop findITerm QN] getNet]
    move_pin $flop SI $out
    move_pin $flop SE [[$predecessor findITerm SE] getNet]
    puts "eco: scan [$predecessor getName] -> [$flop getName] -> [$successor getName]"
}

# Clocks: each flop leaves the top's register tree for clk_ctrl. The write flop takes
# the leaf of the nearest write address register that has a chain link to join.
set write_clock NULL
foreach flop [lsort -command {apply {{a b} {
    expr {[distance [inst_centre $a] [inst_centre $::write_flop]] - [distance [inst_centre $b] [inst_centre $::write_flop]]}
}}} $address_flops] {
    set clock [[$flop findITerm CLK] getNet]
    set write_predecessor [chain_predecessor $clock $write_flop]
    if {$write_predecessor ne "NULL"} {
        set write_clock $clock
        break
    }
}
set read_predecessor [chain_predecessor $read_clock $read_flop]
if {$write_clock eq "NULL" || $read_predecessor eq "NULL"} {
    error "eco: no scan chain link to join on the chosen clocks"
}
move_pin $write_flop CLK $write_clock
move_pin $read_flop CLK $read_clock
splice_chain $write_flop $write_predecessor
splice_chain $read_flop $read_predecessor

# A net that lost pins is routed anew; the others keep their wires and gain branches
foreach net $changed_nets {
    if {[wire_above_m5 $net]} {
        error "eco: [$net getName] has wire above M5, which the change would touch"
    }
}
foreach net $stripped_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $used_spares] spares used: $used_spares"
puts "eco: [llength $changed_nets] nets changed, [llength $stripped_nets] of them rerouted whole: [lmap net $changed_nets {$net getName}]"

# The nets of the change keep to M2 to M5, clock leaves included, so that M6 and M7
# (the clock trunk) and the supply layers above stay as they were. Every other net's
# wiring is fixed while the router works: it would otherwise move neighbours, and go
# back to the twelve markers that release 1.1's routing left at the partitions' edges.
set_routing_layers -signal M2-M7 -clock M6-M7
source_hooks
if {[info commands hook_route_layers] ne ""} {
    hook_route_layers [lmap net $changed_nets {$net getName}] M2-M5
} else {
    puts "eco: no step holds single nets to M2-M5, so the frozen layers rest on the route alone"
}
set fixed_nets {}
foreach net [$block getNets] {
    if {$net ni $changed_nets && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
        $net setWireType FIXED
        lappend fixed_nets $net
    }
}
puts "eco: [llength $fixed_nets] nets fixed while the change is routed"

# The routing blockages over the partitions, as in the routing stage
set rim [ord::microns_to_dbu 0.2]
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set inner [list [expr {[$box xMin] + $rim}] [expr {[$box yMin] + $rim}] [expr {[$box xMax] - $rim}] [expr {[$box yMax] - $rim}]]
        foreach layer {V3 V4 V5} {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$outline]
        }
        foreach layer {M2 M3 M4 M5} {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$inner]
        }
    }
}

global_route -end_incremental
detailed_route -output_drc $out_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $blockages {
    odb::dbObstruction_destroy $obstruction
}
foreach net $fixed_nets {
    $net setWireType ROUTED
}
if {[info commands hook_check_wiring] ne "" && [hook_check_wiring] > 0} {
    error "eco: the wiring has faults"
}
foreach net $changed_nets {
    if {[wire_above_m5 $net]} {
        error "eco: [$net getName] was routed above M5"
    }
}

# The spares that the change uses, for the spare check
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
set channel [open $final_dir/${level}_spares_used.txt w]
puts $channel [join [lsort $used_spares] \n]
close $channel

# Final files, as the finishing stage writes them
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
write_db $out_dir/6_eco.odb

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner [dict keys $corner_codes] {
    read_spef -corner $corner $final_dir/$level.spef
}
report_clock_skew -include_internal_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/6_eco_hold.rpt
report_checks -path_delay min_max -through [get_nets {eco_*}] -format full_clock_expanded > $out_dir/6_eco_paths.rpt
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_eco_electrical.rpt
set_case_analysis 0 [get_ports test_mode]
set tap_report_file $final_dir/${level}_taps.rpt
source $flow_dir/eou/tap_report.tcl

# GDS: the kit's cells and the partitions' own layouts, as the finishing stage streams them
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set layouts [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
foreach partition $partitions {
    lappend lefs $partitions_dir/$partition/views/$partition.lef
    lappend layouts $partitions_dir/$partition/final/$partition.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $final_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $final_dir >@ stdout
set ::env(GDS_ALLOW_EMPTY) fake.*
exec klayout -zz -rd design_name=$level -rd in_def=$final_dir/$level.def -rd in_files=[join $layouts] \
    -rd seal_file= -rd out_file=$final_dir/$level.gds -rd tech_file=$final_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout
