# eou_coalescer: outline and floorplan settings, derived in doc/floorplan.rst

# Outline
set die_width 97.2
set die_height 127.44
set core_margin 1.08
set target_utilization 52.0

# Macros and taps
set macro_halo 2.0
set tap_distance 25

# Power grid
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7

# Placement
set place_density 0.60
set setup_margin 0

# Spare cells (doc/floorplan.rst, Spare cells): a 3 by 4 grid over the core, centres on
# macros moved to the nearest free sites, and clusters beside the merge and the staging control, where
# their registers lay in release 1.0
set spare_grid {3 4}
set spare_hot_spots {
    merge0 8 50 merge1 30 62
    staging0 24 116 staging1 40 100
}
# A grid centre on a macro takes the free sites nearest it
set spare_grid_on_blocks move
set spare_clock_net clk
# Halo around macros and partitions that no spare enters, in um
set spare_keep_out $macro_halo

# Scan
set scan_chains 4

# Pins: side, span along it in um, ports. Each lane's links face that lane, lanes 0
# and 2 to the west and 1 and 3 to the east; the gradient input enters at the west
# middle; clock, reset, scan and status face the top's south band.
proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
proc lane_links {lane} {
    concat hint_valid\[$lane\] hint_credit\[$lane\] row_valid\[$lane\] row_first\[$lane\] row_credit\[$lane\] \
        [bus_bits hint_row [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
        [bus_bits row_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}
set north_links [list [expr {$die_height - 40}] [expr {$die_height - 4}]]
set south_links {4 40}
set middle [list [expr {$die_height / 2 - 18}] [expr {$die_height / 2 + 18}]]
set centre [expr {$die_width / 2}]
set pin_plan [list \
    left $north_links [lane_links 0] \
    left $south_links [lane_links 2] \
    right $north_links [lane_links 1] \
    right $south_links [lane_links 3] \
    left $middle [concat grad_valid grad_ready [bus_bits grad_data 0 63] [bus_bits grad_row 0 31] grad_last grad_last_dup] \
    bottom [list $centre $centre] clk \
    bottom [list [expr {$centre - 12}] [expr {$centre + 12}]] [concat rst_n scan_en [bus_bits scan_in 0 3] [bus_bits scan_out 0 3] stat_idle] \
]

# Checks: rows narrower than the tap span beside a macro get no taps, so a macro is
# flush with the core edge or this far from it; placement leaves room for the tree,
# hold buffers and routing repair
set macro_edge_gap 14.0
set utilization_growth 6.0

# Clock tree and hold
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
# Leaf clusters at most 20 um across and a sink slew aim of 50 ps at the slow corner:
# a step-unit leaf that spanned 26 um reached 82 ps at the typical corner, over
# sign-off's 60 ps
set clock_cluster_diameter 20
set clock_sink_slew 50
set hold_margin 5
# Clock trunks are routed first, within 1.5 times their pins' bounding box and 5 um
# (flow/route.tcl)
set clock_trunk_detour 1.5
set routed_hold_margin 10

# Fill: plain fillers and decaps of every Vt
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells {*}[lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $name _ASAP7_75t_ $vt}]
}
