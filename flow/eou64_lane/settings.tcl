# eou64_lane: outline and floorplan settings, derived in doc/floorplan.rst

# Outline
set die_width 155.952
set die_height 138.24
set core_margin 1.08
# The specification's 54% no longer fits the outline that the die-area goal holds, since the
# eviction's row store (doc/floorplan.rst, Utilization with the row store)
set target_utilization 58.0

# Macros and taps
set macro_halo 2.0
set tap_distance 25

# Power grid
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.928

# Placement
# Denser than the 32-row lane's 0.60: the registers of each clock gate then spread less,
# and the deepest gated branch sets the tree's insertion (276 to 302 ps at 0.80, 239 to
# 268 ps at 0.90)
set place_density 0.90
set setup_margin 0

# Spare cells (doc/floorplan.rst, Spare cells): a 5 by 4 grid over the core, centres on
# macros moved to the nearest free sites, and clusters beside the tag, fill and evict
# control, where their registers lay in the first placement
set spare_grid {5 4}
set spare_hot_spots {
    tags0 112 88 tags1 134 112
    fill0 80 120
    evict0 120 72 evict1 142 96
}
set spare_grid_on_blocks move
set spare_clock_net clk
set spare_keep_out $macro_halo

# Scan
set scan_chains 4

# Clock tree and hold, as in the 32-row lane
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_diameter 20
set clock_sink_slew 50
set register_gate_master ICGx4_ASAP7_75t_L
set hold_margin 5
set routed_hold_margin 10

# Fill: plain fillers and decaps of every Vt
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells {*}[lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $name _ASAP7_75t_ $vt}]
}

# Pins, all on the east edge, in the 32-row lane's order. From south to north in the
# north-west copy: the coalescer's links, status, reset and scan, the clock at the
# middle, settings, and the memory requests and data toward the top's north band.
proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set middle [expr {$die_height / 2}]
set pin_plan [list \
    right [list 6 [expr {$middle - 10}]] [concat hint_valid hint_credit [bus_bits hint_row 0 31] row_valid row_first row_credit [bus_bits row_data 0 63]] \
    right [list [expr {$middle - 9}] [expr {$middle - 1.5}]] [concat stat_flush_done stat_idle stat_hit stat_miss stat_writeback stat_update \
        rst_n scan_en [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]] \
    right [list $middle $middle] clk \
    right [list [expr {$middle + 1.5}] [expr {$middle + 20}]] [concat cfg_flush [bus_bits cfg_rate 0 31] [bus_bits cfg_eps 0 31]] \
    right [list [expr {$middle + 22}] [expr {$die_height - 4}]] [concat rd_req_valid rd_req_ready rd_req_kind [bus_bits rd_req_row 0 31] \
        rd_valid rd_kind [bus_bits rd_data 0 127] \
        wr_req_valid wr_req_ready wr_req_kind [bus_bits wr_req_part 0 1] [bus_bits wr_req_row 0 31] \
        wr_valid wr_ready wr_last [bus_bits wr_data 0 127] wr_resp_valid wr_resp_kind] \
]

# Checks: rows narrower than the tap span beside a macro get no taps, so a macro is
# flush with the core edge or this far from it; placement leaves room for the tree,
# hold buffers and routing repair
set macro_edge_gap 14.0
set utilization_growth 6.0
