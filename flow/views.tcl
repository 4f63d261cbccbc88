# Hand-off views of a partition at one corner, each corner in its own session, so
# that no view takes another corner's clock-to-output

set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) [list $view_corner [dict get {slow SS typical TT fast FF} $view_corner]]
# A top reads its partitions' views, whose folder only a top's stages are given
if {[info exists ::env(PARTITIONS_DIR)]} {
    source $::env(FLOW_DIR)/eou/setup.tcl
} else {
    source $::env(FLOW_DIR)/setup.tcl
    source $flow_dir/$level/settings.tcl
}

read_db $out_dir/6_finish.odb
read_spef $::env(FINAL_DIR)/$level.spef

# Functional constraints without the driving cells, which write_timing_model
# would count into every arc
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set source [open $::env(FUNC_SDC)]
set target [open $views_dir/${level}_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_constraints $views_dir/${level}_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$view_corner -cell_name $level $views_dir/${level}_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef $views_dir/$level.lef
}
