# Clock tree figures of a level read flat with its partitions, at one corner, in OpenSTA: arrival at each partition's
# clock pin, insertion from the clock port to every flip-flop, and the spread of those insertions for each clock.
# FLAT_REPORT names the report; the rest is read by flat_load.tcl.

source [file join [file dirname [info script]] flat_load.tcl]

set report [flat_env FLAT_REPORT]
set corner [flat_env FLAT_CORNER]

# The tree's own figures carry no OCV: the derates belong to the timing checks, which the flat timing run makes.
unset_timing_derate

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

set stream [open $report w]
puts $stream "Clock tree of $flat_top, corner $corner, late rising arrivals without OCV, in ps"
puts $stream ""

# Insertion at every flip-flop, by clock. Clock gates and the SRAM macros are no flip-flops.
set flops {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [get_property $cell ref_name]]} {
        lappend flops $cell
    }
}
if {[llength $flops] == 0} {
    error "clock: no flip-flop found"
}
set unclocked {}
set shared 0
set sinks {}
foreach cell $flops {
    set name [get_full_name $cell]
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 0} {
        error "clock: $name has no CLK pin"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        incr shared
    }
    set arrival [sta::time_ui_sta [get_property $pin arrival_max_rise]]
    foreach clock $clocks {
        set clock_name [get_name $clock]
        dict lappend sinks $clock_name [list $arrival $name]
    }
}
foreach clock [dict keys $sinks] {
    set ranked [lsort -real -index 0 [dict get $sinks $clock]]
    lassign [lindex $ranked 0] earliest earliest_name
    lassign [lindex $ranked end] latest latest_name
    puts $stream [format "CLOCK sinks clock %s flops %d insertion_max_ps %s insertion_min_ps %s skew_ps %s" $clock \
        [llength $ranked] [ps $latest] [ps $earliest] [ps [expr {$latest - $earliest}]]]
    puts $stream "  latest   [ps $latest] $latest_name"
    puts $stream "  earliest [ps $earliest] $earliest_name"
}
# A flop that two clocks reach counts under each with its latest arrival
puts $stream "CLOCK shared flops $shared"
if {[llength $unclocked]} {
    puts $stream "CLOCK unclocked flops [llength $unclocked]"
    foreach name [lrange $unclocked 0 9] {
        puts $stream "  $name"
    }
}
puts $stream ""

# Taps: the first cells on each partition's clock net inside it, reached from the top's tree
foreach {instance master} $flat_instances {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals [list [sta::time_ui_sta $arrival] [get_full_name $pin]]
        }
    }
    if {[llength $arrivals] == 0} {
        error "clock: no clock arrival inside $instance"
    }
    lassign [lindex [lsort -real -index 0 $arrivals] 0] arrival pin
    puts $stream [format "CLOCK tap instance %s master %s arrival_ps %s pin %s" $instance $master [ps $arrival] $pin]
}
puts $stream ""

close $stream

# OpenSTA's own skew between launch and capture registers, for reference
report_clock_skew -setup -digits 1 >> $report

set stream [open $report a]
puts $stream ""
puts $stream "CLOCK complete corner $corner"
close $stream
puts "clock: wrote $report"
