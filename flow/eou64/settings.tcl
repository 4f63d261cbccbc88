# eou64: the derivative's top, with the 64-row lanes and the 32-row unit's coalescer. It takes
# the 32-row top's settings and changes what the larger lanes move (floorplan document,
# Derivative top).

source $flow_dir/eou/settings.tcl

set partitions {eou64_lane eou_coalescer}
set lane_master eou64_lane

# Spare clusters beside the same units as in the 32-row top, at the places where their
# registers lie in this outline: the register block and the clock root in the south
# band, the AXI4 master's request stages and write queue in the north band, the link
# stages in the channels beside the coalescer and the gradient input in the gap
# between the west lanes
set spare_hot_spots {
    regs0 201 44 root0 214 36
    axi0 203 216 axi1 216 266
    link0 155 140 link1 265 140
    grad0 24 140 grad1 84 140
}

# Power for the drop estimate, in mW at the typical corner, until the partitions' own
# sign-off runs give it: the lane's four 256x128 banks alone take 22.5 mW at 900 MHz
set partition_power_mw {eou64_lane 40.0 eou_coalescer 35.0}
