# Steps of the top's layout flow (flow/eou/) that use laypnr's own commands and
# options; the flow goes on without a step whose proc is missing.

# Hold repair that pads only the ends that miss the margin
proc hook_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair on global routes, for the cells of failing paths alone. Without
# -few_cells, laypnr's closing pass sized 3,873 cells and added 3,231 buffers
# against neighbours' coupling (RSZ-9969, RSZ-9976), with setup already met
# (release 1.1 candidate at 9322495).
proc hook_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Setup and hold repair on extracted wires after detailed routing. Only the ends
# that miss the hold margin are padded: laypnr's hold repair otherwise pads every
# near end, 1,263 cells at the top.
proc repair_after_route {setup_margin hold_margin} {
    global platform
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
