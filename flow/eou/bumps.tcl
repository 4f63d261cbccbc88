# Bumps over the top: a square array on M9, VDD and VSS alternating like a
# checkerboard, each bump centred on a M9 strap of its own supply. Each bump feeds
# the straps of its supply under its pad, at three points along each strap.

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc strap_centres {net_name layer_name} {
    set centres {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

proc nearest {values value} {
    set best [lindex $values 0]
    foreach candidate $values {
        if {abs($candidate - $value) < abs($best - $value)} {
            set best $candidate
        }
    }
    return $best
}

set die [[ord::get_db_block] getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set columns [expr {int(($die_x - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_y - $bump_pad) / $bump_pitch) + 1}]
set first_x [expr {($die_x - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_y - ($rows - 1) * $bump_pitch) / 2}]

# bumps: net x y; sources: net x y of the feed points on the straps; pads: net and
# box of each strap's piece under a pad
set bumps {}
set sources {}
set pads {}
foreach net {VDD VSS} {
    set straps($net) [strap_centres $net M9]
}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [nearest $straps($net) [expr {$first_x + $column * $bump_pitch}]]
        set y [expr {$first_y + $row * $bump_pitch}]
        lappend bumps [list $net $x $y]
        foreach strap $straps($net) {
            if {abs($strap - $x) <= $bump_pad / 2} {
                set half [expr {[dict get $grid_straps M9 width] / 2}]
                lappend pads [list $net [expr {$strap - $half}] [expr {$y - $bump_pad / 2}] \
                    [expr {$strap + $half}] [expr {$y + $bump_pad / 2}]]
                foreach offset [list [expr {-$bump_pad / 3}] 0 [expr {$bump_pad / 3}]] {
                    lappend sources [list $net $strap [expr {$y + $offset}]]
                }
            }
        }
    }
}
puts [format "bumps: %d in %d rows of %d, %.1f um apart" [llength $bumps] $rows $columns $bump_pitch]
