# eou64: the derivative's top, with the 64-row lanes and the 32-row unit's coalescer. It takes
# the 32-row top's settings and changes what the larger lanes move (floorplan document,
# Derivative top).

source $flow_dir/eou/settings.tcl

set partitions {eou64_lane eou_coalescer}
set lane_master eou64_lane

# Scan ports of the west lanes' chains west of the clock pin: from the north-west
# lane's pins the south-east part of the south edge was 283 um away, and its
# scan_out paths missed the port budget by 12.5 ps at the routed stage
set west_scan_ports {scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_out[11] scan_out[10] scan_out[9] scan_out[8]
    scan_in[19] scan_in[18] scan_in[17] scan_in[16] scan_out[19] scan_out[18] scan_out[17] scan_out[16]}

# Clock balance and repair (clock tree document, The derivative's tree). The 64-row
# lanes' own trees are about 60 ps deeper than the coalescer's, so the top's registers,
# balanced to the partitions' mean, stand about that much after the coalescer's. The
# scan inputs into the coalescer then start late against its clock, while the lanes'
# scan outputs end early against the top's: the lead sets where the top's registers
# stand between the two, and the smaller delay cell sets it in finer steps than the
# 15 ps of the 32-row top's. The repairs aim at a margin.
set clock_register_lead 34
set clock_delay_cell BUFx6f_ASAP7_75t_L
set setup_margin 10

# Flat timing's reference for the memory and gradient inputs (32-row top's settings)
# came 6.1 ps (functional) and 8.9 ps (shift) before the top's at the slow corner:
# 393.7 and 388.2 ps against 399.8 and 397.1 ps in the layout of c525728
set port_hold_lead 9

# In the routed layout of c46849b flat timing counted the memory inputs from 455.0 ps at
# the slow corner and the top's constraints from 419.2 ps, and seven of them missed
# setup flat by up to 15.6 ps at 900 MHz, where the top's own timing left +20.2 ps. The
# clock tree stage had balanced the top's registers on global-route wires, and the
# routed tree came earlier.
set port_setup_lag 36

# Routing over the partitions: the rim inside each outline is open only on M4 along the
# west and east edges and on M5 along the south and north edges, where the partitions'
# signal pins lie. With the rim open on M2 to M5 all round, the router ran M3 and M5
# wires for up to 15 um inside the lanes' pin edges and dropped vias there, and 30
# violations were left.
set partition_rims {M4 x M5 y}

# Spare clusters beside the same units as in the 32-row top, at the places where their
# registers lie in this outline: the register block and the clock root in the south
# band, the AXI4 master's request stages and write queue in the north band, the link
# stages in the channels beside the coalescer and the gradient input in the gap
# between the west lanes. The gap has one cluster where the 32-row top has two: the
# derivative's top has fewer other cells (11,983 in the layout of 18ecdbc), so twelve
# clusters of 20 were 2.00% of them and missed the spare check's bound of 2%. One
# cluster at 54 um from the west edge reaches the gradient input's port buffers on
# that edge within 54 um, and link0 the east end of the gap.
set spare_hot_spots {
    regs0 201 44 root0 216 50
    axi0 208 232 axi1 216 266
    link0 163 145 link1 272 145
    grad0 54 145
}

# Power for the drop estimate, in mW at the typical corner, until the partitions' own
# sign-off runs give it: the lane's four 256x128 banks alone take 22.5 mW at 900 MHz
set partition_power_mw {eou64_lane 40.0 eou_coalescer 35.0}
