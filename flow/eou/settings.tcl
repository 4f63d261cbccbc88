# eou: top-level floorplan, grid and clock settings; the grid is derived in
# doc/power.rst and the clock tree in doc/clock_tree.rst

# Outline
set aspect_ratio 1.5
set channel_limit 12.0
set core_margin_rows 4
set partition_halo 0.54
set partitions {eou_lane eou_coalescer}
set lane_master eou_lane
set coalescer_master eou_coalescer

# Lane corners: bit 0 of the lane index picks the east column, bit 1 the south row.
# Each copy is mirrored toward the middle column, so its pin edge faces it.
set lane_orientations {0 R0 1 MY 2 MX 3 R180}

# Taps
set tap_distance 25

# Power grid: top rails on M1 and M2, straps up to M9, M6 over the partitions' M5 pins
set grid_straps {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.35}
    M7 {width 0.544 spacing 0.128 pitch 5.4 offset 2.7}
    M8 {width 2.0 spacing 1.0 pitch 10.8 offset 3.0}
    M9 {width 2.0 spacing 1.0 pitch 10.8 offset 3.0}
}

# Bumps on M9, alternating supplies, and the pad over which each feeds its straps
set bump_pitch 37.8
set bump_pad 16.0

# Clock tree: cells of each level of the H-tree, the same for every tap
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_branch_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx12f_ASAP7_75t_L
set clock_register_cell BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_cell BUFx12f_ASAP7_75t_L
# The balance below the register root aims the top's registers this much later than
# the partitions' registers on the global route's estimate. Routed and extracted, the
# top's register tree came 28 ps faster against the partitions' registers than that
# estimate: mean arrivals 387.8 ps at the top's registers and 422.2 ps at the
# partitions' in flat timing at the slow corner, against 416.3 and 422.8 ps here
# (release 1.1 candidate at 9322495). Early top registers took that time from the
# paths out of the partitions and from the top's ports, which flat timing counts
# from the mean over every register of the unit.
set clock_register_lead 28
set clock_max_skew 30
set tap_spread_limit 20

# Placement and repair
set port_buffer_cell BUFx2_ASAP7_75t_R
set place_density 0.45
set setup_margin 0
set hold_margin 5

# The routed repair's view of hold at the top's input ports came 2 to 3 ps above sign-off's,
# which left +1.9 ps at grad_data with a margin of 5
set routed_hold_margin 10

# The top's constraints count the memory and gradient inputs from the top register
# nearest the top's own mean clock arrival. Flat timing counts them from the mean over
# every register of the unit, which the partitions' registers hold earlier, since the
# top's registers are aimed clock_register_lead after theirs. At the slow corner that
# reference came 20.4 ps (functional) and 26.4 ps (shift) before the top's: 369.0 and
# 362.8 ps against 389.4 and 389.2 ps, in flat timing of the layout of c525728, which
# left -3.4 ps of hold from m_axi_awready in shift mode. At the fast corner the two
# lay within 1.2 ps. The routed repair holds these inputs as arriving this much before
# the top's reference, on top of its margin.
set port_hold_lead 27

# The same for the memory inputs' late arrival, where flat timing counts them from a
# later reference than the top does: the ECO stage's repair moves them that much later.
# The 32-row top met flat setup on them without it in the layout of c46849b.
set port_setup_lag 0

# Spare cells (doc/floorplan.rst, Spare cells): a 6 by 4 grid over the core, of which
# only the centres in the middle column's bands fall outside the partitions, and
# clusters beside the register block and the clock root with its reset synchronizers,
# the AXI4 master's request stages and write queue, the link stages in the channels
# beside the coalescer, where their registers lay in release 1.0, and the gradient
# input's buffers in the gap between the west lanes. The gap has one cluster, 54 um
# from the west edge. The layout of c525728 has 11,823 other cells (release 2.1's
# 12,249), and twelve clusters of 20 were 2.03% of them, over the spare check's
# bound of 2%. The spare flops join the top's
# register tree.
set spare_grid {6 4}
set spare_hot_spots {
    regs0 180 40 root0 196 28
    axi0 182 205 axi1 195 238
    link0 134 126 link1 243 126
    grad0 54 126
}
# A grid centre on a partition gets no cluster
set spare_grid_on_blocks skip
set spare_clock_net clock_register_tree
# Halo around macros and partitions that no spare enters, in um
set spare_keep_out $partition_halo

# Scan: the top's own chains are scan_in[3:0] to scan_out[3:0]
set scan_chains 4

# Fill: plain fillers and decaps of every Vt
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells {*}[lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $name _ASAP7_75t_ $vt}]
}

# Power for the drop estimate: each partition's in mW at the typical corner, until its
# own sign-off run gives it, and the activity of the top's inputs
set partition_power_mw {eou_lane 30.0 eou_coalescer 35.0}
set input_activity 0.2
set supply_voltage 0.7
