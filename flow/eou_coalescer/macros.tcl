# eou_coalescer macros: merge store toward the west input, staging buffer between the lane sides

# Macro origins lie on a 2.16 um grid, a whole number of rows (0.27 um) and of M4
# tracks (0.048 um), so that every macro pin lies on a track
set macro_grid 2.16
set ram_width 16.72
set ram_height 42.0
set ram_pitch 44.16
set store_pitch 30.24
set core_middle [expr {($core_bottom + $core_top) / 2}]

# Stacked macros stand one grid step apart: abutted, the router cannot reach the
# pins at the seam

# Merge store: the two register files stacked at the west middle, pins east toward
# the adders, with rows for the input logic between them and the west edge
set store_x [expr {$core_left + 15.12}]
set store_y [expr {round(($core_middle - $store_pitch + ($store_pitch - 28.0) / 2) / $macro_grid) * $macro_grid}]
foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_64x64"] {get_full_name $cell}]] {
    place_macro -macro_name $inst -location [list $store_x $store_y] -orientation MY -exact
    set store_y [expr {$store_y + $store_pitch}]
}

# Staging buffer: two columns back to back, the west column's pins facing the
# merge and round logic and the west lanes, the east column's the east lanes
set staging_x [expr {$core_left + 47.088}]
set staging_y [expr {round(($core_middle - $ram_pitch + ($ram_pitch - $ram_height) / 2) / $macro_grid) * $macro_grid}]
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
foreach inst $banks column {0 0 1 1} row {0 1 0 1} {
    set x [expr {$staging_x + $column * $ram_width}]
    set y [expr {$staging_y + $row * $ram_pitch}]
    place_macro -macro_name $inst -location [list $x $y] -orientation [lindex {R0 MY} $column] -exact
}
