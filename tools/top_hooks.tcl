# Step of the top's layout flow (flow/eou/route.tcl) that uses laypnr's own
# commands; the flow goes on without it where the proc is missing.

# Setup and hold repair on extracted wires after detailed routing. Only the ends
# that miss the hold margin are padded: the router's hold repair otherwise pads
# every near end, 1,263 cells at the top.
proc repair_after_route {setup_margin hold_margin} {
    global platform
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
