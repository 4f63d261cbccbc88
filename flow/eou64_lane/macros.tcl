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
set channel 21.6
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

# Phase of a pin edge's supply bar end in the M5 strap period
set pair_span [expr {2 * $strap_width + $strap_spacing}]
proc strap_phase {bar_end} {
    global core_left strap_offset strap_pitch
    expr {fmod($bar_end - $core_left - $strap_offset + 100 * $strap_pitch, $strap_pitch)}
}

# Accumulator stores: stacked in the row channel between the bank block and the east
# edge, level with the step unit, which reads, adds and writes back each row's
# accumulator; a first placement put its registers around y = 45 um. Their pins face
# west, toward it. Of the places that keep the tap span to the bank block and to the
# core edge, the stores take the one whose pin edge's bar end lies farthest from a
# strap pair (rule below).
set store_width 6.08
set store_height 11.2
set store_pitch [expr {ceil(($store_height + $macro_grid) / $macro_grid) * $macro_grid}]
set block_right [expr {$core_left + 4 * $bank_width + 2 * $channel + $back_gap}]
set store_low [expr {$block_right + 2 * $macro_halo + $macro_edge_gap}]
set store_high [expr {$core_right - $macro_edge_gap - $store_width}]
set store_x ""
set best_clearance 0
for {set x [expr {ceil($store_low / 0.054) * 0.054}]} {$x <= $store_high} {set x [expr {$x + 0.054}]} {
    set phase [strap_phase [expr {$x + 0.048}]]
    set clearance [expr {min($phase - $pair_span, $strap_pitch - $phase)}]
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set store_x $x
    }
}
if {$store_x eq ""} {
    error "macros: no place for the accumulator stores between $store_low and $store_high um"
}
set store_y [expr {round((45.0 - ($store_pitch + $store_height) / 2) / $macro_grid) * $macro_grid}]
set stores [lsort [lmap cell [get_cells -filter "ref_name == fakeram_32x46"] {get_full_name $cell}]]
foreach inst $stores store {0 1} {
    set y [expr {$store_y + $store * $store_pitch}]
    place_macro -macro_name $inst -location [list $store_x $y] -orientation R0 -exact
}

# The M4 supply bars of a macro stop 48 nm inside its pin edge, and an M5 strap that
# ends near there puts its M4 to M5 vias within the 40 nm of rule M4.S.2 of the
# router's wires on the pins, or gets no via at all. Every pin edge's bar end must
# therefore lie at least 0.27 um from both straps of a pair.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set bar_end [expr {[$inst getOrient] eq "MY" ? [ord::dbu_to_microns [$box xMax]] - 0.048 : [ord::dbu_to_microns [$box xMin]] + 0.048}]
    set phase [strap_phase $bar_end]
    if {$phase < $pair_span + 0.27 || $phase > $strap_pitch - 0.27} {
        error [format "macros: %s has its pin edge's bar end at %.3f um, %.3f um into the strap period" [$inst getName] $bar_end $phase]
    }
}
