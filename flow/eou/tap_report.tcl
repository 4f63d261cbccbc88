# Clock arrival at the five partition taps, at each corner, with the spread that the
# specification bounds. Needs propagated clocks and parasitics, and writes the report
# to $tap_report_file.

set tap_pins {}
foreach cell [get_cells -filter "ref_name == $lane_master || ref_name == $coalescer_master"] {
    lappend tap_pins [get_full_name $cell]/clk
}
set tap_pins [lsort -dictionary $tap_pins]
set tree_pins {clock_root/Y clock_branch_lane0/A clock_branch_lane1/A clock_branch_lane2/A clock_branch_lane3/A clock_branch_coalescer/A
               clock_tap_lane0/A clock_tap_lane1/A clock_tap_lane2/A clock_tap_lane3/A clock_tap_coalescer/A
               clock_registers/A}

set lines {}
lappend lines "Clock arrival at the partition taps (ps, rising clk, early:late with the OCV derates)"
lappend lines ""
set header [format "%-26s" pin]
foreach scene [dict keys $corner_codes] {
    append header [format " %20s" $scene]
}
lappend lines $header
set tap_spread_worst 0
foreach scene [dict keys $corner_codes] {
    set late_arrivals($scene) {}
}
foreach pin [concat $tap_pins $tree_pins] {
    set line [format "%-26s" $pin]
    foreach scene [dict keys $corner_codes] {
        lassign [rising_arrival $scene $pin] early late
        append line [format " %9.2f:%-10.2f" $early $late]
        if {$pin in $tap_pins} {
            lappend late_arrivals($scene) $late
        }
    }
    lappend lines $line
    if {$pin eq [lindex $tap_pins end]} {
        lappend lines ""
    }
}
lappend lines ""
foreach scene [dict keys $corner_codes] {
    set values [lsort -real $late_arrivals($scene)]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    set tap_spread_worst [expr {max($tap_spread_worst, $spread)}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-6s taps: earliest %.2f, latest %.2f, mean %.2f, spread %.2f ps (limit %g)" \
        $scene [lindex $values 0] [lindex $values end] $mean $spread $tap_spread_limit]
}
set report [join $lines \n]
puts $report
set channel [open $tap_report_file w]
puts $channel $report
close $channel
if {$tap_spread_worst > $tap_spread_limit} {
    puts [format "clock tree: tap spread %.2f ps exceeds %g ps" $tap_spread_worst $tap_spread_limit]
}
