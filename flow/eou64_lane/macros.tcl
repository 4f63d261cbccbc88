# eou64_lane macros: the four banks as two facing pairs on the west edge, the
# accumulator stores beside the step unit

# Macro origins lie on a 2.16 um grid in y, a whole number of rows (0.27 um) and of
# M4 tracks (0.048 um), so that every macro pin lies on a track
set macro_grid 2.16
set bank_width 16.72
set bank_height 84.0

# Banks: each pair faces one channel, the west bank MY with its pins east and the east
# bank R0 with its pins west, so that every pin edge faces rows for its drivers and
# hold buffers. The two pairs stand back to back. The block is centred vertically, so
# each channel opens to rows at both ends.
set channel 18.144
set back_gap 4.32
set block_y [expr {round((($core_bottom + $core_top) / 2 - $bank_height / 2) / $macro_grid) * $macro_grid}]
set pair_width [expr {2 * $bank_width + $channel}]
foreach bank {0 1 2 3} {
    set pair [expr {$bank / 2}]
    set x [expr {$core_left + $pair * ($pair_width + $back_gap) + ($bank % 2) * ($bank_width + $channel)}]
    set orientation [expr {$bank % 2 ? "R0" : "MY"}]
    set inst [get_full_name [get_cells "u_core.u_banks.g_bank\\\[$bank\\\].u_bank.u_macro"]]
    place_macro -macro_name $inst -location [list $x $block_y] -orientation $orientation -exact
}

# Accumulator stores
set store_height 11.2
set store_x [expr {$core_right - 14.0 - 6.08}]
set store_y [expr {floor(($core_top - $store_height) / 0.048) * 0.048}]
set store_pitch [expr {ceil(($store_height + $macro_grid) / 0.048) * 0.048}]
foreach store {0 1} {
    set inst [get_full_name [get_cells "u_core.u_accumulators.g_store\\\[$store\\\].u_store.u_macro"]]
    set y [expr {$store_y - $store * $store_pitch}]
    place_macro -macro_name $inst -location [list $store_x $y] -orientation MY -exact
}
