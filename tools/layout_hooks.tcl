# Steps of the layout flow (flow/) that use laypnr's own commands. The flow
# sources this file through LAYOUT_HOOKS and goes on without a step whose proc
# is missing, so another router can stand in.

# Setup and hold repair on extracted wires after detailed routing: repair,
# route again, extract again, and undo the rounds that lost
proc repair_after_route {setup_margin hold_margin} {
    global platform
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
