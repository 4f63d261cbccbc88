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
set channel 19.44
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
set store_width 6.08
set store_height 11.2
set store_x [expr {$core_right - 14.0 - $store_width}]
set store_y [expr {floor(($core_top - $store_height) / 0.048) * 0.048}]
set store_pitch [expr {ceil(($store_height + $macro_grid) / 0.048) * 0.048}]
foreach store {0 1} {
    set inst [get_full_name [get_cells "u_core.u_accumulators.g_store\\\[$store\\\].u_store.u_macro"]]
    set y [expr {$store_y - $store * $store_pitch}]
    place_macro -macro_name $inst -location [list $store_x $y] -orientation MY -exact
}

# The M4 supply bars of a macro stop 48 nm inside its pin edge, and an M5 strap that
# ends near there puts its M4 to M5 vias within the 40 nm of rule M4.S.2 of the
# router's wires on the pins, or gets no via at all. Every pin edge's bar end must
# therefore lie at least 0.27 um from both straps of a pair.
set pair_span [expr {2 * $strap_width + $strap_spacing}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set bar_end [expr {[$inst getOrient] eq "MY" ? [ord::dbu_to_microns [$box xMax]] - 0.048 : [ord::dbu_to_microns [$box xMin]] + 0.048}]
    set phase [expr {fmod($bar_end - $core_left - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
    if {$phase < $pair_span + 0.27 || $phase > $strap_pitch - 0.27} {
        error [format "macros: %s has its pin edge's bar end at %.3f um, %.3f um into the strap period" [$inst getName] $bar_end $phase]
    }
}
