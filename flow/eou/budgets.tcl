# The partitions' ports at their budgets while the top's tree is built and while it
# is routed (doc/budgets.rst, Each side on its own). The partitions' timing views
# give the top what each partition really takes, and the top then lived on what the
# partitions left unspent. Here each output of a partition arrives as late as its
# budget lets it, and each input must arrive as early as its budget asks, so the
# top's repairs close the top's side of every port by itself. Only the slow
# corner's setup is changed; hold keeps the views' real delays. Scan ports keep
# their views: their top side also holds a top port's budget. Sign-off times the
# real views.
#
# PORT_BUDGETS names the file that scripts/port_budgets.py writes from the
# partitions' functional constraints.

source $::env(PORT_BUDGETS)

# Once the tree is built: a partition's registers have their mean clock at the tap's
# arrival plus the partition's own insertion, from its timing view. With ideal clocks
# the views give no such mean, so the placement stage keeps them as they are.
proc hold_partitions_to_budgets {} {
    global port_budgets partitions_dir lane_master coalescer_master
    set outputs 0
    set inputs 0
    foreach cell [get_cells -filter "ref_name == $lane_master || ref_name == $coalescer_master"] {
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        if {![dict exists $port_budgets $master]} {
            error "budgets: no budgets for $master"
        }
        set budget [dict get $port_budgets $master]
        set period [dict get $budget period]
        set uncertainty [dict get $budget uncertainty]
        set clock_pin [get_pins $name/clk]
        set view $partitions_dir/$master/views/${master}_slow.lib
        set insertion [partition_insertion $view [get_property $clock_pin slew_max_rise]]
        set clock_late [late_rise_arrival $clock_pin]
        set derate {}
        dict for {bus entry} [dict get $budget ports] {
            lassign $entry kind delay
            set pins [get_pins -quiet [list $name/$bus $name/${bus}\[*\]]]
            if {[llength $pins] == 0} {
                error "budgets: $name has no pin $bus"
            }
            if {$kind eq "output"} {
                # The arc from the clock pin that the partition's side may take
                set through [expr {$insertion + $period - $delay - $uncertainty}]
                foreach pin $pins {
                    if {$derate eq ""} {
                        set derate [late_cell_derate $clock_pin $clock_late $pin $through]
                    }
                    set_assigned_delay -cell -max -corner slow -from $clock_pin -to $pin [expr {$through / $derate}]
                    incr outputs
                }
            } else {
                # Setup at the pin, so that the top's data must come by the budget
                set setup [expr {$period - $uncertainty - $delay - $insertion}]
                foreach pin $pins {
                    set_assigned_check -setup -max -corner slow -clock rise -from $clock_pin -to $pin $setup
                    incr inputs
                }
            }
        }
    }
    puts "budgets: $outputs partition outputs and $inputs inputs held to their budgets"
}

# Late arrival of a rising or falling edge after the rising edge of clk, at the slow corner
proc late_rise_arrival {pin} {
    tee -quiet -variable text "report_arrival -scene slow -digits 3 [get_full_name $pin]"
    set late {}
    foreach {match edge times} [regexp -all -inline {\(clk \^\) ([rf]) (\S+)} $text] {
        lassign [split $times :] early time
        if {[string is double -strict $time]} {
            lappend late $time
        }
    }
    if {![llength $late]} {
        error "budgets: no arrival after the rising edge of clk at [get_full_name $pin]: $text"
    }
    return [tcl::mathfunc::max {*}$late]
}

# The late derate on a partition's arcs, read back from a trial value on one of them,
# so that the arrival at each pin comes out as the budget gives it
proc late_cell_derate {clock_pin clock_late pin trial} {
    set_assigned_delay -cell -max -corner slow -from $clock_pin -to $pin $trial
    set derate [expr {([late_rise_arrival $pin] - $clock_late) / $trial}]
    if {$derate < 0.9 || $derate > 1.2} {
        error "budgets: the arc to [get_full_name $pin] reads $derate times its value"
    }
    return $derate
}

# The memory and gradient inputs held as arriving lead ps before the top's reference
# register (settings, port_hold_lead), for the routed hold repair only: flat timing
# counts them from the mean over every register of the unit, which lies that much
# earlier at the slow corner. Only the early arrival changes; the late one and the
# other ports keep the constraints' values.
proc hold_inputs_to_unit_mean {lead} {
    if {$lead == 0} {
        return
    }
    if {![info exists ::core]} {
        error "budgets: the constraints left no reference for the core clock's ports (core)"
    }
    set ports [get_ports -quiet {m_axi_* grad_*} -filter "direction == input"]
    if {![llength $ports]} {
        error "budgets: no memory or gradient inputs"
    }
    set_input_delay {*}$::core -min [expr {-$lead}] $ports
    puts "budgets: [llength $ports] memory and gradient inputs held $lead ps early"
}
