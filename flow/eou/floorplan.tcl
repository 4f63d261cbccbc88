# Top-level floorplan stage: outline from the partitions, partitions, taps, grid, pins,
# scan flops and the H-tree

source $::env(FLOW_DIR)/eou/setup.tcl

# Kit, partition abstracts and netlist
read_kit_lef
foreach partition $partitions {
    read_lef $partitions_dir/$partition/views/$partition.lef
}
read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC)
set_wire_values
set block [ord::get_db_block]

# Outline: two lanes and one channel high, 3:2 wide. The channel between the lane
# rows is the widest whole number of rows within the specification's limit.
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set lane_view [[ord::get_db] findMaster $lane_master]
set coalescer_view [[ord::get_db] findMaster $coalescer_master]
set lane_width [microns [$lane_view getWidth]]
set lane_height [microns [$lane_view getHeight]]
set coalescer_width [microns [$coalescer_view getWidth]]
set coalescer_height [microns [$coalescer_view getHeight]]

set lane_gap [expr {floor($channel_limit / $row_height) * $row_height}]
set core_margin [expr {$core_margin_rows * $row_height}]
set core_height [expr {2 * $lane_height + $lane_gap}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [snap [expr {$aspect_ratio * $die_height}] $site_width]
set core_width [expr {$die_width - 2 * $core_margin}]
set middle_width [expr {$core_width - 2 * $lane_width}]
set side_channel [expr {($middle_width - $coalescer_width) / 2}]
if {$side_channel < 2 * $partition_halo + 4 * $site_width} {
    error [format "floorplan: channel beside the coalescer is %.2f um" $side_channel]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set coalescer_x [expr {$core_left + [snap [expr {($core_width - $coalescer_width) / 2}] $site_width]}]
set coalescer_y [expr {$core_bottom + [snap [expr {($core_height - $coalescer_height) / 2}] $row_height]}]

puts [format "floorplan: die %.3f x %.3f um, lane gap %.3f um" $die_width $die_height $lane_gap]

# The core stands a few rows in from the die, so that its outer rails get their vias,
# and the partitions stand flush with the core's edges
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# Coalescer in the centre of the middle column. place_macro puts each partition's
# pins on their tracks, so positions are read back from the partitions.
proc partition_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}
set coalescer [get_full_name [get_cells -filter "ref_name == $coalescer_master"]]
place_macro -macro_name $coalescer -location [list $coalescer_x $coalescer_y] -orientation R0
lassign [partition_box $coalescer] coalescer_left coalescer_bottom coalescer_right coalescer_top

# Lanes in the corners, mirrored toward the middle column. A coalescer narrower than
# the middle column less two channels leaves the lanes as far in from the west and
# east edges as the channel limit needs, the same on both sides.
set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_master"] {
    set name [get_full_name $cell]
    if {![regexp {^u_lane([0-3])$} $name -> lane]} {
        error "floorplan: lane instance $name has no lane index"
    }
    dict set lanes $lane $name
}
set lane_inset [expr {max(0.0, floor(($side_channel - $channel_limit) / $site_width) * $site_width)}]
while 1 {
    set channels {}
    dict for {lane name} $lanes {
        set x [expr {$lane & 1 ? $core_right - $lane_inset - $lane_width : $core_left + $lane_inset}]
        set y [expr {$lane & 2 ? $core_bottom : $core_top - $lane_height}]
        [$block findInst $name] setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation [dict get $lane_orientations $lane]
        lassign [partition_box $name] left - right
        lappend channels [expr {$lane & 1 ? $left - $coalescer_right : $coalescer_left - $right}]
    }
    set side_channel [tcl::mathfunc::max {*}$channels]
    if {$side_channel <= $channel_limit + 0.0005 || $lane_inset > $channel_limit} {
        break
    }
    set lane_inset [expr {$lane_inset + $site_width}]
}
puts [format "floorplan: channels beside the coalescer %.3f um, lanes %.3f um in from the west and east edges" \
    $side_channel $lane_inset]
puts [format "floorplan: north band %.3f um, south band %.3f um" \
    [expr {$core_top - $coalescer_top}] [expr {$coalescer_bottom - $core_bottom}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# Taps, with rows kept clear of each partition by its halo
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# Power grid
source $flow_dir/eou/pdn.tcl

# Pins
source $flow_dir/eou/pins.tcl

# Scan flops in place of the plain flops
source $flow_dir/scan_swap.tcl

# Clock H-tree to the partitions' clock pins
source $flow_dir/eou/clock_cells.tcl
source $flow_dir/eou/clock_tree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_report_file $out_dir/1_floorplan_taps.rpt
source $flow_dir/eou/tap_report.tcl
unset_propagated_clock [all_clocks]

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
report_design_area

save_stage 1_floorplan
