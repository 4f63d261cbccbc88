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

# Path groups
# A group is named by where its paths start and end: a port of the top, a cell of the top's own, or a cell
# inside a partition instance. Each group is searched as one or more -from/-to pairs, and the worst setup and
# hold path over its pairs is kept. A path that starts or ends at an SRAM macro is marked, because it rests on
# the macro's typical view.
set inputs [all_inputs]
set outputs [all_outputs]
set top_cells {}
foreach cell [get_cells *] {
    if {![dict exists $flat_instances [get_full_name $cell]]} {
        lappend top_cells $cell
    }
}
set partition_cells {}
foreach instance [dict keys $flat_instances] {
    dict set partition_cells $instance [get_cells $instance/*]
}
set all_partition_cells [concat {*}[dict values $partition_cells]]

set searches [dict create \
    port_to_port [list $inputs $outputs] \
    top [list $inputs $top_cells $top_cells $top_cells $top_cells $outputs] \
    port_to_partition [list $inputs $all_partition_cells] \
    partition_to_port [list $all_partition_cells $outputs] \
    top_to_partition [list $top_cells $all_partition_cells] \
    partition_to_top [list $all_partition_cells $top_cells] \
    partition_to_partition {}]
dict for {instance cells} $partition_cells {
    set others [concat {*}[dict values [dict remove $partition_cells $instance]]]
    dict lappend searches partition_to_partition $cells $others
}
dict for {instance cells} $partition_cells {
    dict set searches inside_$instance [list $cells $cells]
}

set srams [expr {[info exists ::env(FLAT_SRAMS)] ? $::env(FLAT_SRAMS) : {}}]
sta::set_report_path_format full
sta::set_report_path_digits 1
sta::set_report_path_fields 0 0 0 0 0 0 0 0
sta::set_report_path_no_split 0
set worst {}
dict for {group pairs} $searches {
    foreach {from to} $pairs {
        foreach end [find_timing_paths -from $from -to $to -path_delay min_max -group_path_count 1] {
            set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
            set slack [$end slack]
            if {[dict exists $worst $group $check] && [lindex [dict get $worst $group $check] 0] <= $slack} {
                continue
            }
            set path [$end path]
            set start [[$path start_path] pin]
            set sram no
            foreach pin [$path pins] {
                if {[get_property [$pin instance] ref_name] in $srams} {
                    set sram yes
                }
                if {$pin eq $start} {
                    break
                }
            }
            # The ends of one search are gone after the next, so the path is printed now
            sta::redirect_string_begin
            set failed [catch {sta::report_path_ends [list $end]} message]
            set text [sta::redirect_string_end]
            if {$failed} {
                error $message
            }
            dict set worst $group $check [list $slack [get_full_name $start] [get_full_name [$end pin]] $sram $text]
        }
    }
}

note "Path groups: worst slack, startpoint, endpoint, and whether the path rests on an SRAM's typical view"
dict for {group pairs} $searches {
    foreach check {setup hold} {
        if {![dict exists $worst $group $check]} {
            note "FLAT group $group check $check mode $mode corner $corner none"
            continue
        }
        lassign [dict get $worst $group $check] slack from to sram
        note "FLAT group $group check $check mode $mode corner $corner slack_ns [ns $slack] from $from to $to sram $sram"
    }
}
note ""
dict for {group pairs} $searches {
    foreach check {setup hold} {
        if {[dict exists $worst $group $check]} {
            note "Worst $check path of group $group"
            note [string trimright [lindex [dict get $worst $group $check] 4]]
            note ""
        }
    }
}

note "FLAT complete mode $mode corner $corner"
puts "flat: wrote $report"
