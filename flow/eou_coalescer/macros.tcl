# eou_coalescer macros: merge store toward the west input, staging buffer between the lane sides

set ram_width 16.72
set ram_height 42.0
set store_height 28.0
set core_middle [expr {($core_bottom + $core_top) / 2}]

# Merge store: the two register files stacked at the west middle, pins east toward
# the adders, with rows for the input logic between them and the west edge
set store_x [expr {$core_left + 15.12}]
set store_y [expr {round(($core_middle - $store_height) / 0.27) * 0.27}]
foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_64x64"] {get_full_name $cell}]] {
    place_macro -macro_name $inst -location [list $store_x $store_y] -orientation MY -exact
    set store_y [expr {$store_y + $store_height}]
}

# Staging buffer: two columns back to back, the west column's pins facing the
# merge and round logic and the west lanes, the east column's the east lanes
set staging_x [expr {$core_left + 44.928}]
set staging_y [expr {round(($core_middle - $ram_height) / 0.27) * 0.27}]
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
foreach inst $banks column {0 0 1 1} row {0 1 0 1} {
    set x [expr {$staging_x + $column * $ram_width}]
    set y [expr {$staging_y + $row * $ram_height}]
    place_macro -macro_name $inst -location [list $x $y] -orientation [lindex {R0 MY} $column] -exact
}
