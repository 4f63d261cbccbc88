# Steps of the layout flow (flow/) that use laypnr's own commands and options. The
# flow sources this file through LAYOUT_HOOKS and goes on without a step whose proc
# is missing, so another router can stand in.

# Setup repair once the clock tree is built, for the cells of failing paths alone.
# Without -few_cells, laypnr's closing pass sizes every cell for slack and area with
# setup already met: 1,844 cells at the lane's clock tree and 1,624 at its global
# route, 1,048 of them to larger ones (release 1.1 candidate at 9322495).
proc hook_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Setup and hold repair on extracted wires after detailed routing: repair,
# route again, extract again, and undo the rounds that lost
proc repair_after_route {setup_margin hold_margin} {
    global platform
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# Length limit on a net: laypnr's detailed router routes such nets before the others
# and lets them give way last, so that a clock trunk keeps to its short way through
# a crowded channel
proc hook_limit_net_length {net_name max_length} {
    set_net_routing -max_length $max_length [get_nets $net_name]
}
