# Quick power estimate of a placed or clock-tree database at the typical corner, with
# the workload's activity from an earlier sign-off run of the same level

set ::env(CORNERS) {typical TT}
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_db $::env(ESTIMATE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
estimate_parasitics -placement

# Workload activity by pin name, as sign-off wrote it: transitions a second and the
# share of time high, set here per clock period
namespace eval ::so {}
proc ::so::pin_activity {pin transitions duty} {
    set_power_activity -pins $pin -activity [expr {$transitions / $::so::clock_transitions}] -duty $duty
}
proc ::so::port_activity {port transitions duty} {
    set_power_activity -input_ports $port -activity [expr {$transitions / $::so::clock_transitions}] -duty $duty
}
set script [open $::env(ACTIVITY)]
set text [string map {sta::set_power_pin_activity ::so::pin_activity sta::set_power_input_port_activity ::so::port_activity} \
    [read $script]]
close $script
regexp {::so::activity\(clk\)" \{(\S+)} $text -> transitions
set ::so::clock_transitions [expr {$transitions / 2.0}]
eval $text

# An SRAM clock pin behind a gate that the earlier run did not have is clocked on the
# cycles that its enable is set
set clock_transitions [lindex $::so::activity(clk) 0]
set gated_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach {clock enable} {clk ce_in wclk wen_in rclk ren_in} {
        set term [$inst findITerm $clock]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            continue
        }
        set macro [string map {\\ {}} [$inst getName]]
        set name "$macro.$clock"
        if {[lindex $::so::activity($name) 0] != $clock_transitions} {
            continue
        }
        set duty [lindex $::so::activity($macro.$enable) 1]
        foreach pin [[$term getNet] getITerms] {
            set gate [$pin getInst]
            if {[$pin isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
                dict set gated_pins $name $duty
                dict set gated_pins "[string map {\\ {}} [$gate getName]].GCLK" $duty
                puts [format "activity: %s behind %s, open on %.1f%% of cycles" $name [$gate getName] [expr {100 * $duty}]]
            }
        }
    }
}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $gated_pins $name]} {
        set duty [dict get $gated_pins $name]
        ::so::pin_activity $pin [expr {$clock_transitions * $duty}] [expr {$duty / 2}]
    }
}

report_power
