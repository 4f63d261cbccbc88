# Flat read of a level with its hardened partitions at one corner and in one mode, in OpenSTA.
# Environment:
#   FLAT_TOP       top module
#   FLAT_NETLISTS  routed netlists: the top's and each partition's
#   FLAT_SPEF      MASTER=FILE pairs; the top's own parasitics under "-", each partition's under its module,
#                  read once for every instance of it
#   FLAT_LIBERTY   Liberty of the corner, the SRAM macros' typical view included
#   FLAT_SDC       constraints of the mode
#   FLAT_SRAMS     masters that have only a typical view

proc flat_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flat: $name is not set"
    }
    return $::env($name)
}

proc flat_file {path} {
    if {![file readable $path]} {
        error "flat: $path is missing"
    }
    return $path
}

# The netlists' hierarchy divider is /, so a SPEF with another one would not stitch
proc flat_spef {path} {
    set stream [open [flat_file $path]]
    set divider ""
    while {[gets $stream line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S+)} $line -> divider
    }
    close $stream
    if {$divider ne "/"} {
        error "flat: $path has the hierarchy divider '$divider', not /"
    }
    return $path
}

set flat_top [flat_env FLAT_TOP]

# Liberty and netlists
foreach liberty [flat_env FLAT_LIBERTY] {
    read_liberty [flat_file $liberty]
}
foreach netlist [flat_env FLAT_NETLISTS] {
    read_verilog [flat_file $netlist]
}
if {![link_design $flat_top]} {
    error "flat: $flat_top does not link"
}

# Parasitics before the constraints, so that the SDC's port budgets count from the registers' arrivals with
# their wires, as in sign-off: the top's file first, then one read of a partition's file for each of its
# instances. Each file is read once. A top file read after a partition's, or read again after the SDC as
# sign-off does to reach the ports' loads, leaves the nets across the partitions' pins partly unannotated.
set top_spef {}
set block_spef {}
foreach pair [flat_env FLAT_SPEF] {
    lassign [split $pair =] master spef
    if {$master eq "-"} {
        lappend top_spef [flat_spef $spef]
    } else {
        lappend block_spef $master [flat_spef $spef]
    }
}
if {[llength $top_spef] != 1} {
    error "flat: FLAT_SPEF must name the top's parasitics exactly once, under -"
}
read_spef [lindex $top_spef 0]
set flat_instances {}
foreach {master spef} $block_spef {
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $master" *]
    if {[llength $instances] == 0} {
        error "flat: no instance of $master in $flat_top"
    }
    foreach instance $instances {
        set name [get_full_name $instance]
        read_spef -path $name $spef
        dict set flat_instances $name $master
    }
}

# Constraints with the clocks propagated, as after the tree
set ::clock_tree_built 1
read_sdc [flat_file [flat_env FLAT_SDC]]
set_propagated_clock [all_clocks]

# The SRAMs have only a typical view, so their cells get 10% each way beyond the 5% of OCV, as in each partition's SDC
if {[info exists ::env(FLAT_SRAMS)]} {
    foreach master $::env(FLAT_SRAMS) {
        set cells [get_lib_cells -quiet */$master]
        if {[llength $cells]} {
            set_timing_derate -early 0.90 -cell_delay $cells
            set_timing_derate -late 1.10 -cell_delay $cells
        }
    }
}

# Every loaded net must carry parasitics, or the figures mean nothing
proc flat_unannotated {file} {
    report_parasitic_annotation -report_unannotated > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}
