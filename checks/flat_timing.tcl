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

# Partition pins
# A partition's own SDC counts its budgets from the mean clock arrival at its flip-flops, midway between early
# and late, with its clock pin at time zero. Here that mean is added to the tap's late arrival for an output,
# whose paths launch inside, and to its early arrival for an input, whose paths are captured inside. The arrival
# at the crossing net's driver, counted from there, splits the flat slack into the partition's share and the top's.
proc seconds {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return [sta::time_ui_sta $value]
}

proc leaf_pins {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne $direction} {
            continue
        }
        if {[get_property $pin is_hierarchical]} {
            lappend found {*}[leaf_pins [get_nets -quiet [get_full_name $pin]] $direction]
        } else {
            lappend found $pin
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set taps {}
foreach instance [dict keys $flat_instances] {
    foreach pin [get_pins $instance/*] {
        set drivers [leaf_pins [get_nets -quiet -of_objects $pin] output]
        if {[get_property $pin direction] ne "input" || [llength $drivers] != 1 || ![sta::is_clock [lindex $drivers 0]]} {
            continue
        }
        foreach load [leaf_pins [get_nets -quiet [get_full_name $pin]] input] {
            set early [seconds $load arrival_min_rise]
            set late [seconds $load arrival_max_rise]
            if {$early ne "" && $late ne "" && (![dict exists $taps $instance] || $late < [lindex [dict get $taps $instance] 1])} {
                dict set taps $instance [list $early $late]
            }
        }
    }
    if {![dict exists $taps $instance]} {
        error "flat: no clock arrival inside $instance"
    }
}

set inside {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set instance [lindex [split $name /] 0]
    if {![dict exists $taps $instance] || ![regexp {^(DFF|SDF|ASYNC_DFF)} [get_property $cell ref_name]]} {
        continue
    }
    lassign [dict get $taps $instance] tap_early tap_late
    set early [seconds [get_pins $name/CLK] arrival_min_rise]
    set late [seconds [get_pins $name/CLK] arrival_max_rise]
    if {$early ne "" && $late ne ""} {
        dict lappend inside $instance [expr {($early - $tap_early + $late - $tap_late) / 2}]
    }
}
set origin {}
foreach instance [dict keys $flat_instances] {
    if {![dict exists $inside $instance]} {
        error "flat: no clocked flip-flop inside $instance"
    }
    lassign [dict get $taps $instance] tap_early tap_late
    set middle [mean [dict get $inside $instance]]
    dict set origin $instance output [expr {$tap_late + $middle}]
    dict set origin $instance input [expr {$tap_early + $middle}]
}

# Each pin is found on a path by the leaf pin beside it inside the partition: an input's loads, an output's driver
set buses {}
set crossing {}
foreach {instance master} $flat_instances {
    foreach pin [get_pins $instance/*] {
        set direction [get_property $pin direction]
        set outer [get_nets -quiet -of_objects $pin]
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$direction eq "input"} {
            set drivers [leaf_pins $outer output]
            set marks [leaf_pins $inner input]
        } else {
            set drivers [leaf_pins $inner output]
            set marks $drivers
        }
        if {[llength $drivers] == 1 && [sta::is_clock [lindex $drivers 0]]} {
            continue
        }
        foreach mark $marks {
            dict set crossing $mark [list $instance $pin [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]]
        }
        dict lappend buses "$master [regsub {\[\d+\]$} [get_name $pin] {}] $direction" $pin
    }
}

note "Partition pins: the clock's tap and the origins that port arrivals count from"
dict for {instance times} $taps {
    lassign $times tap_early tap_late
    note "FLAT origin instance $instance mode $mode corner $corner tap_early_ns [ns $tap_early] tap_late_ns [ns $tap_late] outputs_ns [ns [dict get $origin $instance output]] inputs_ns [ns [dict get $origin $instance input]]"
}
note "Partition pins by port over every instance: worst setup slack through a pin, the arrival at that pin's driver from its origin, and worst hold slack"
dict for {key pins} $buses {
    lassign $key master port direction
    set through {}
    foreach end [find_timing_paths -through $pins -path_delay min_max -group_path_count 1] {
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set slack [$end slack]
        if {[dict exists $through $check] && [lindex [dict get $through $check] 0] <= $slack} {
            continue
        }
        set found {}
        foreach pin [[$end path] pins] {
            if {[dict exists $crossing $pin]} {
                set found [dict get $crossing $pin]
                break
            }
        }
        if {$found eq ""} {
            error "flat: a path through $master $port meets none of its pins"
        }
        dict set through $check [list $slack {*}$found]
    }
    set line "FLAT port master $master port $port direction $direction pins [llength $pins] mode $mode corner $corner"
    if {[dict exists $through setup]} {
        lassign [dict get $through setup] slack instance pin driver
        set arrival -
        if {$driver ne ""} {
            set times [lsearch -all -inline -not [list [seconds $driver arrival_max_rise] [seconds $driver arrival_max_fall]] ""]
            if {[llength $times]} {
                set arrival [ns [expr {[tcl::mathfunc::max {*}$times] - [dict get $origin $instance $direction]}]]
            }
        }
        append line " setup_ns [ns $slack] setup_pin [get_full_name $pin] arrival_ns $arrival"
    } else {
        append line " setup_ns none setup_pin - arrival_ns -"
    }
    if {[dict exists $through hold]} {
        lassign [dict get $through hold] slack instance pin
        append line " hold_ns [ns $slack] hold_pin [get_full_name $pin]"
    } else {
        append line " hold_ns none hold_pin -"
    }
    note $line
}
note ""
note "FLAT complete mode $mode corner $corner"
puts "flat: wrote $report"
