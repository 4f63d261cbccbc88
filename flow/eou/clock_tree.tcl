# Clock H-tree of the top: from the clock pin a trunk runs north to the die centre, and
# an H reaches the four lane clock pins. Each lane has a branch buffer at its end of
# the H's bar and a leg to a tap buffer beside its pin; the east half mirrors the west
# half and the south half the north. The coalescer's branch leaves the bar with the
# same cells and the same length of wire to its tap, and the root of the top's own
# register tree sits on the trunk beside the clock root.

set block [ord::get_db_block]
set clock_cells {}

# Partition clock pins
set lane_pins {}
foreach cell [get_cells -filter "ref_name == $lane_master"] {
    regexp {([0-3])$} [get_full_name $cell] -> lane
    dict set lane_pins $lane [[$block findInst [get_full_name $cell]] findITerm clk]
}
set coalescer_inst [$block findInst [get_full_name [get_cells -filter "ref_name == $coalescer_master"]]]
set coalescer_pin [$coalescer_inst findITerm clk]
foreach lane {0 1 2 3} {
    lassign [term_centre [dict get $lane_pins $lane]] lane_x($lane) lane_y($lane)
}
lassign [term_centre $coalescer_pin] coalescer_pin_x coalescer_pin_y
lassign [term_centre [$block findBTerm clk]] port_x port_y

# The lanes are mirror images, so their clock pins stand at the corners of a rectangle
# centred on the clock pin's column
set tree_x [expr {($lane_x(0) + $lane_x(1)) / 2}]
set tree_y [expr {($lane_y(0) + $lane_y(2)) / 2}]
if {abs($lane_x(0) - $lane_x(2)) > 0.1 || abs($lane_x(1) - $lane_x(3)) > 0.1 ||
    abs($lane_y(0) - $lane_y(1)) > 0.1 || abs($lane_y(2) - $lane_y(3)) > 0.1 || abs($tree_x - $port_x) > 0.5} {
    error "clock tree: lane clock pins are not symmetric about the clock pin"
}

# Positions. The H's bar runs level with the tree's centre, between the lanes, and
# crosses the channels beside the coalescer. Each tap buffer stands beside its pin.
# The coalescer's branch leaves the bar where it crosses the channel on the side of the
# coalescer's clock pin, and its leg runs from there to a tap buffer under that pin.
# The lanes' branch buffers stand further out along the bar, in the gap between the
# lane rows, by half the difference between that leg and a lane's leg from the same
# point, so that every tap is the same length of wire from where the coalescer's
# branch leaves.
set cell_height [ord::dbu_to_microns [[[ord::get_db] findMaster $clock_tap_cell] getHeight]]
set channel_west [expr {($lane_x(0) + [ord::dbu_to_microns [[$coalescer_inst getBBox] xMin]]) / 2}]
set tap_offset [expr {$partition_halo + $cell_height}]
lassign [tap_place $coalescer_inst $coalescer_pin_x $coalescer_pin_y $tap_offset] coalescer_tap_x coalescer_tap_y
set lane_leg [expr {abs($lane_y(0) - $tree_y) + abs($channel_west - $lane_x(0) - $tap_offset)}]
set coalescer_leg [expr {abs($coalescer_tap_x - $channel_west) + abs($tree_y - $coalescer_tap_y)}]
set bar_extension [expr {max(0.0, ($coalescer_leg - $lane_leg) / 2)}]
set branch_x [expr {$channel_west - $bar_extension}]
puts [format "clock tree: centre %.2f %.2f, bar ends %.2f um from the centre, lane legs %.2f um, coalescer leg %.2f um" \
    $tree_x $tree_y [expr {$tree_x - $branch_x}] [expr {$lane_leg + $bar_extension}] $coalescer_leg]

# Root at the clock pin, with the register tree's root above it on the trunk
set root [place_clock_cell clock_root $clock_root_cell $port_x [expr {$port_y + $cell_height}]]
set register_root [place_clock_cell clock_registers $clock_register_cell $port_x [expr {$port_y + 3 * $cell_height}]]

# Lane branches and taps: the west cells first, then their mirror images
proc cell_centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
foreach lane {0 2} twin {1 3} {
    set side [expr {$lane == 0 ? 1 : -1}]
    set branch($lane) [place_clock_cell clock_branch_lane$lane $clock_branch_cell \
        $branch_x [expr {$tree_y + $side * $cell_height / 2}]]
    set tap($lane) [place_clock_cell clock_tap_lane$lane $clock_tap_cell \
        [expr {$lane_x($lane) + $tap_offset}] $lane_y($lane)]
    set branch($twin) [place_clock_cell clock_branch_lane$twin $clock_branch_cell \
        [expr {2 * $tree_x - [cell_centre_x $branch($lane)]}] [expr {$tree_y + $side * $cell_height / 2}] 1]
    set tap($twin) [place_clock_cell clock_tap_lane$twin $clock_tap_cell \
        [expr {2 * $tree_x - [cell_centre_x $tap($lane)]}] $lane_y($twin) 1]
}

# Coalescer branch, on the side of the bar nearer its clock pin
set coalescer_side [expr {$coalescer_pin_x <= $tree_x ? 1 : -1}]
set branch_coalescer [place_clock_cell clock_branch_coalescer $clock_branch_cell \
    [expr {$tree_x - $coalescer_side * ($tree_x - $channel_west)}] [expr {$tree_y - 3 * $cell_height / 2}] \
    [expr {$coalescer_side < 0}]]
set tap_coalescer [place_clock_cell clock_tap_coalescer $clock_tap_cell $coalescer_tap_x $coalescer_tap_y]

# Nets. Every sink of the clock pin but the partitions moves to the register tree.
set clock_port_net [[$block findBTerm clk] getNet]
set register_sinks {}
foreach term [$clock_port_net getITerms] {
    if {![[[$term getInst] getMaster] isBlock]} {
        lappend register_sinks $term
    }
}
clock_net clock_register_tree $register_root $register_sinks
set trunk_loads [list [$branch_coalescer findITerm A] [$register_root findITerm A]]
foreach lane {0 1 2 3} {
    clock_net clock_lane$lane $tap($lane) [list [dict get $lane_pins $lane]]
    clock_net clock_leg_lane$lane $branch($lane) [list [$tap($lane) findITerm A]]
    lappend trunk_loads [$branch($lane) findITerm A]
}
clock_net clock_coalescer $tap_coalescer [list $coalescer_pin]
clock_net clock_leg_coalescer $branch_coalescer [list [$tap_coalescer findITerm A]]
clock_net clock_trunk $root $trunk_loads
[$root findITerm A] connect $clock_port_net

# No repair touches the tree. Its trunk and legs are routed at the least width: a
# wider rule halved the trunk's delay in the router's extraction, but sign-off's
# extraction reads such wires at the least width, which left the taps 40 ps later
# there than the flow had timed them.
set tree_nets [concat clock_trunk [lmap name [$block getNets] {
    expr {[string match clock_leg_* [$name getName]] ? [$name getName] : [continue]}
}]]
set_dont_touch [concat [get_nets $tree_nets] [get_nets {clock_lane? clock_coalescer}]]
set_dont_touch [get_cells {clock_root clock_branch_* clock_tap_*}]

foreach inst $clock_cells {
    set box [$inst getBBox]
    puts [format "clock tree: %-24s %-22s %-5s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
