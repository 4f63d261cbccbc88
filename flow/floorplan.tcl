# Floorplan stage

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_kit_lef
read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC)
set_wire_values

# Outline: the core stands a few rows in from the die, so that the outer rails get their vias
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# Macros
source $flow_dir/$level/macros.tcl

# Taps, with rows kept clear of each macro by its halo
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $flow_dir/pdn.tcl

# Pins
source $flow_dir/pins.tcl

# Scan flops in place of the plain flops
source $flow_dir/scan_swap.tcl

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
report_design_area

save_stage 1_floorplan
