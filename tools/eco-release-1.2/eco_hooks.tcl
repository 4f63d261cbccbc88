# Steps of the top's metal-only change (flow/eou/eco.tcl) that use laypnr's own
# commands; the stage goes on without a step whose proc is missing.

# The nets of the change held to a range of routing layers
proc hook_route_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Opens, dead ends, rings and joints of the wiring, by metal alone
proc hook_check_wiring {} {
    return [check_wiring]
}
