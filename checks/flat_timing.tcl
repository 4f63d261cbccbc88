# Flat setup and hold of a level and its partitions at one corner in one mode, in OpenSTA.
# FLAT_REPORT names the excerpt to write, FLAT_MODE and FLAT_CORNER label it; the rest is read by flat_load.tcl.

source [file join [file dirname [info script]] flat_load.tcl]

set report [flat_env FLAT_REPORT]
set mode [flat_env FLAT_MODE]
set corner [flat_env FLAT_CORNER]

proc note {text} {
    set stream [open $::report a]
    puts $stream $text
    close $stream
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

close [open $report w]
note "Flat timing of $flat_top, mode $mode, corner $corner"
note "ESTIMATE: the SRAM macros have only a typical Liberty view, derated by 10%, so every path through them is an estimate."
note "Partition instances with parasitics of their own: [dict keys $flat_instances]"
note ""

# Summary lines, one per check, in ns
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
    note "FLAT $check mode $mode corner $corner wns_ns [ns $worst] tns_ns [ns $total] violations $violations"
}

# Annotation: drivers without parasitics that have loads (an open output needs none), and drivers
# whose parasitics miss some of their loads, which the report lists under each driver
set unannotated {}
set section ""
foreach line [split [flat_unannotated $report.annotation] "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || [string match "  *" $line]} {
        continue
    }
    if {$section eq "partial"} {
        lappend unannotated $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend unannotated $name
    }
}
note "FLAT annotation mode $mode corner $corner unannotated_drivers [llength $unannotated]"
foreach name [lrange $unannotated 0 9] {
    note "  $name"
}
note ""

# Short excerpts: the worst endpoints of each check, then its worst path in full
foreach {check side} {setup max hold min} {
    note "Worst $check endpoints"
    report_checks -path_delay $side -format end -group_path_count 10 -digits 3 >> $report
    note ""
    note "Worst $check path"
    report_checks -path_delay $side -fields {slew cap} -digits 3 >> $report
}
note ""
note "FLAT complete mode $mode corner $corner"
puts "flat: wrote $report"
