# Top pins: memory port on the north edge of the middle column, the gradient input at
# the west mouth of the channel between the lane rows, control, clock, resets and test
# on the south edge of the middle column, with the clock pin at its centre

set centre [expr {$die_width / 2}]
set middle_left [expr {$core_left + $lane_inset + $lane_width + $partition_halo}]
set middle_right [expr {$core_right - $lane_inset - $lane_width - $partition_halo}]

# The read address and data channels take the west half of the north edge, over the
# read capture registers; the write channels take the east half
set north_read [concat [get_ports m_axi_ar*] [get_ports m_axi_r*]]
set north_write [concat [get_ports m_axi_aw*] [get_ports m_axi_w*] [get_ports m_axi_b*]]
set_io_pin_constraint -pin_names $north_read -region [format "top:%.3f-%.3f" $middle_left $centre]
set_io_pin_constraint -pin_names $north_write -region [format "top:%.3f-%.3f" $centre $middle_right]

# Gradient input between the west lanes
set gradient [get_ports grad_*]
set_io_pin_constraint -pin_names $gradient \
    -region [format "left:%.3f-%.3f" [expr {$core_bottom + $lane_height + $partition_halo}] \
        [expr {$core_bottom + $lane_height + $lane_gap - $partition_halo}]]

# Registers to the west of the clock pin, resets, phase and test to the east. The
# clock pin sits exactly at the centre of the south edge, where the trunk starts.
set south_registers [get_ports s_axil_*]
set south_control [get_ports {rst_n ctrl_rst_n ctrl_phase test_mode scan_en scan_in[*] scan_out[*]}]

# A top may move the scan ports of the west partitions' chains west of the clock pin
# (west_scan_ports in its settings), where they are nearer those partitions' pins
if {[info exists west_scan_ports]} {
    set west_ports [get_ports $west_scan_ports]
    set south_registers [concat $south_registers $west_ports]
    set south_control [lmap port $south_control {expr {$port in $west_ports ? [continue] : $port}}]
}
set_io_pin_constraint -pin_names $south_registers -region [format "bottom:%.3f-%.3f" $middle_left [expr {$centre - 2}]]
set_io_pin_constraint -pin_names $south_control -region [format "bottom:%.3f-%.3f" [expr {$centre + 2}] $middle_right]
place_pin -pin_name clk -layer M7 -location [list $centre 0] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
