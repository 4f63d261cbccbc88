# Static IR drop of the top grid, with the partitions' power taken at their supply
# pins and every supply fed at its bumps; an estimate until the partitions' own
# sign-off runs give their power

set ::env(CORNERS) {typical TT}
source $::env(FLOW_DIR)/eou/setup.tcl

read_db $out_dir/$::env(IR_STAGE).odb
read_constraints $::env(SDC)
set_wire_values
source $flow_dir/eou/clock_cells.tcl
source $flow_dir/eou/bumps.tcl

# The kit gives M8 and M9 no resistance: the extraction rules' values, per micron
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power: the partitions' from settings, the top's own cells from their activity
foreach cell [get_cells -filter "ref_name == $lane_master || ref_name == $coalescer_master"] {
    set power [dict get $partition_power_mw [get_property $cell ref_name]]
    set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$power / 1000.0}] -corner typical
}
set_power_activity -input -activity $input_activity
report_power -corner typical

foreach net {VDD VSS} {
    set file $out_dir/ir_${net}_sources.csv
    set channel [open $file w]
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net eq $net} {
            puts $channel [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
        }
    }
    close $channel
    analyze_power_grid -net $net -corner typical -vsrc $file -voltage_file $out_dir/ir_$net.csv
}

# Feed points for sign-off's power sources, layer and position in um
set channel [open $out_dir/power_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach source $sources {
        lassign $source source_net x y
        if {$source_net eq $net} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    puts $channel "sources.$net = \[[join $points {, }]\]"
}
close $channel
