# eou_lane: outline and floorplan settings, derived in doc/floorplan.rst

# Outline
set die_width 119.232
set die_height 118.8
set core_margin 1.08
# The specification's 54% no longer fits the outline that the die-area goal holds, since the
# eviction's row store (doc/floorplan.rst, Utilization with the row store)
set target_utilization 60.0

# Macros and taps
set macro_halo 2.0
set tap_distance 25

# Power grid
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
# First pair 2.16 um in from the core's west edge: at 2.7 um the VDD strap ended 20 nm short
# of the supply bars' east end in the banks' east column, where the bars stop 24 nm from the
# pins, and its M4 to M5 vias came 29 nm from the pin wires (rule M4.S.2, 40 nm). At 2.16 um
# every strap pair stays at least 0.27 um from the bar ends at each macro's pin edge
# (doc/floorplan.rst, Power grid)
set strap_offset 2.16

# Placement
set place_density 0.60
set setup_margin 0

# Spare cells (doc/floorplan.rst, Spare cells): a 4 by 4 grid over the core, centres on
# macros moved to the nearest free sites, and clusters beside the tag, fill and evict control, where the
# registers of those units lay in release 1.0
set spare_grid {4 4}
set spare_hot_spots {
    tags0 80 106 tags1 100 104
    fill0 66 88
    evict0 88 72 evict1 106 76
}
# A grid centre on a macro takes the free sites nearest it
set spare_grid_on_blocks move
set spare_clock_net clk
# Halo around macros and partitions that no spare enters, in um
set spare_keep_out $macro_halo

# Scan
set scan_chains 4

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
set routed_hold_margin 10

# Fill: plain fillers and decaps of every Vt
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells {*}[lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $name _ASAP7_75t_ $vt}]
}

# Pins, all on the east edge, which faces the top's middle column in every copy.
# From south to north in this, the north-west, copy: the coalescer's links, which
# face the coalescer; status, reset and scan; the clock at the middle; settings;
# and the memory requests and data, which face the top's north band.
proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set middle [expr {$die_height / 2}]
set pin_plan [list \
    right {6 50} [concat hint_valid hint_credit [bus_bits hint_row 0 31] row_valid row_first row_credit [bus_bits row_data 0 63]] \
    right [list 51 [expr {$middle - 1.5}]] [concat stat_flush_done stat_idle stat_hit stat_miss stat_writeback stat_update \
        rst_n scan_en [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]] \
    right [list $middle $middle] clk \
    right [list [expr {$middle + 1.5}] 80] [concat cfg_flush [bus_bits cfg_rate 0 31] [bus_bits cfg_eps 0 31]] \
    right [list 82 [expr {$die_height - 4}]] [concat rd_req_valid rd_req_ready rd_req_kind [bus_bits rd_req_row 0 31] \
        rd_valid rd_kind [bus_bits rd_data 0 127] \
        wr_req_valid wr_req_ready wr_req_kind [bus_bits wr_req_part 0 1] [bus_bits wr_req_row 0 31] \
        wr_valid wr_ready wr_last [bus_bits wr_data 0 127] wr_resp_valid wr_resp_kind] \
]

# Checks: rows narrower than the tap span beside a macro get no taps, so a macro is
# flush with the core edge or this far from it; placement leaves room for the tree,
# hold buffers and routing repair
set macro_edge_gap 14.0
set utilization_growth 6.0
