# eou_lane macros: the four banks as a two-by-two block on the west edge, the
# accumulator store above it

# Macro origins lie on a 2.16 um grid, a whole number of rows (0.27 um) and of M4
# tracks (0.048 um), so that every macro pin lies on a track. Stacked macros stand
# one grid step apart: abutted, the router cannot reach the pins at the seam.
set macro_grid 2.16
set ram_width 16.72
set ram_height 42.0
set ram_pitch 44.16

# Banks: every pin edge faces east, the west column's into a channel between the
# columns that holds its drivers and hold buffers, the east column's toward the
# datapath. Its rows are at least the tap span wide, so they get taps. Pair k of
# the banks takes row k of the block, low bank west, high bank east.
set channel 18.144
set block_height [expr {$ram_pitch + $ram_height}]
set block_y [expr {round((($core_bottom + $core_top) / 2 - $block_height / 2) / $macro_grid) * $macro_grid}]
foreach pair {0 1} {
    foreach half {low high} column {0 1} {
        set inst [get_full_name [get_cells "u_banks.g_pair\\\[$pair\\\].u_bank_$half.u_macro"]]
        set x [expr {$core_left + $column * ($ram_width + $channel)}]
        set y [expr {$block_y + $pair * $ram_pitch}]
        place_macro -macro_name $inst -location [list $x $y] -orientation MY -exact
    }
}

# Accumulator store: flush with the west and north edges above the west column,
# pins east; a gap under one row to the north edge holds no row
set accumulator [get_full_name [get_cells -filter "ref_name == fakeram_32x46"]]
set y [expr {floor(($core_top - 11.2) / 0.048) * 0.048}]
place_macro -macro_name $accumulator -location [list $core_left $y] -orientation MY -exact
