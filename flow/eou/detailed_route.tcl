# Detailed routing of the top, for the routing and ECO stages

# A call that stops with violations left goes on from its wires in
# the next; the lanes' pins sit between obstructions of their abstract, whose corners
# the first call did not always clear.
proc route_violations {} {
    global out_dir
    set channel [open $out_dir/4_route_drc.rpt]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}
# Signal nets named in the router's report
proc violating_nets {} {
    global out_dir
    set channel [open $out_dir/4_route_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^\s]+} [read $channel]]]
    close $channel
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}
proc detailed_route_clean {} {
    global out_dir
    for {set call 0} {$call < 2} {incr call} {
        detailed_route -output_drc $out_dir/4_route_drc.rpt -droute_end_iter 64 -verbose 1
        if {[route_violations] == 0} {
            break
        }
    }
    # A few violations that two calls left: the nets named in them lose their wires and are
    # routed again from new guides, at most three times. With many left, rerouting their
    # nets (416 in one trial) made things worse, so they stand for the report.
    for {set round 0} {$round < 3 && [route_violations] > 0 && [route_violations] <= 20} {incr round} {
        set nets [violating_nets]
        puts "route: rerouting [llength $nets] nets: [lmap net $nets {$net getName}]"
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $out_dir/4_route_drc.rpt -droute_end_iter 64 -verbose 1
    }
    puts "route: [route_violations] violations left"
}
