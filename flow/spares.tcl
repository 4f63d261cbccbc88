# Spare-cell clusters for metal-only changes (doc/floorplan.rst, Spare cells)

set spare_prefix spare_
set spare_vt _ASAP7_75t_R
# Cell and count in one cluster; AO22 with an inverter on the select is the multiplexer,
# since the kit has no MUX2
set spare_mix {
    INVx1 2 INVx4 1 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 AOI21x1 1 OAI21x1 1
    XOR2x1 1 AO22x1 2 SDFHx1 2 TIEHIx1 1
}
set spare_flop SDFHx1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc spare_um {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc spare_dbu {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

# Occupied sites of every row, as sorted intervals of site indices
set spare_rows {}
foreach row [$block getRows] {
    set site [$row getSite]
    set box [$row getBBox]
    lappend spare_rows [dict create row $row x0 [$box xMin] y0 [$box yMin] y1 [$box yMax] \
        step [$site getWidth] sites [$row getSiteCount] orient [$row getOrient] taken {}]
}
set keep_out [spare_dbu $spare_keep_out]
set obstacles {}
set hard_blocks {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $keep_out : 0}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[[$inst getMaster] isBlock]} {
        lappend hard_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_take {index first last} {
    global spare_rows
    set entry [lindex $spare_rows $index]
    set taken [dict get $entry taken]
    lappend taken [list $first $last]
    dict set entry taken [lsort -integer -index 0 $taken]
    lset spare_rows $index $entry
}

set row_index 0
foreach entry $spare_rows {
    dict with entry {}
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1} {
            continue
        }
        set first [expr {max(0, int(floor(double($bx0 - $x0) / $step)))}]
        set last [expr {min($sites, int(ceil(double($bx1 - $x0) / $step)))}]
        if {$last > $first} {
            spare_take $row_index $first $last
        }
    }
    incr row_index
}

# The free place for a cell of the given width nearest a point, within 30 um across the rows
proc spare_site {width_dbu cx cy} {
    global spare_rows
    set best {}
    set best_cost inf
    set row_index 0
    foreach entry $spare_rows {
        dict with entry {}
        set dy [expr {abs(($y0 + $y1) / 2.0 - $cy)}]
        if {$dy > [spare_dbu 30]} {
            incr row_index
            continue
        }
        set width [expr {int(ceil(double($width_dbu) / $step))}]
        set want [expr {int(round(($cx - $width_dbu / 2.0 - $x0) / $step))}]
        set gap_start 0
        foreach interval [concat $taken [list [list $sites $sites]]] {
            lassign $interval first last
            if {$first - $gap_start >= $width} {
                set site [expr {min(max($want, $gap_start), $first - $width)}]
                set cost [expr {abs($x0 + ($site + $width / 2.0) * $step - $cx) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row_index $site $width]
                }
            }
            set gap_start [expr {max($gap_start, $last)}]
        }
        incr row_index
    }
    if {$best eq ""} {
        error "spares: no free site near [spare_um $cx] [spare_um $cy]"
    }
    return $best
}

proc spare_place {name master_name cx cy} {
    global db block spare_rows
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    lassign [spare_site [$master getWidth] $cx $cy] row_index site width
    set entry [lindex $spare_rows $row_index]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $entry orient]
    $inst setLocation [expr {[dict get $entry x0] + $site * [dict get $entry step]}] [dict get $entry y0]
    $inst setPlacementStatus "FIRM"
    spare_take $row_index $site [expr {$site + $width}]
    return $inst
}

proc spare_tie {inst net} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ne "CLK"} {
            $term connect $net
        }
    }
}

# Cluster centres: the grid's, then the hot spots'
set core [$block getCoreArea]
lassign $spare_grid columns rows
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
        set covered 0
        foreach box $hard_blocks {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                set covered 1
            }
        }
        if {!$covered || $spare_grid_on_blocks eq "move"} {
            lappend centres [list grid[expr {$row * $columns + $column}] $x $y]
        }
    }
}
foreach {name x y} $spare_hot_spots {
    lappend centres [list $name [spare_dbu $x] [spare_dbu $y]]
}

set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
    error "spares: no clock net $spare_clock_net"
}
set spare_count 0
set spare_area 0.0
foreach centre $centres {
    lassign $centre area cx cy
    set cluster $spare_prefix$area
    set tie_gates [spare_place ${cluster}_tielo0 TIELOx1$spare_vt $cx $cy]
    set tie_flops [spare_place ${cluster}_tielo1 TIELOx1$spare_vt $cx $cy]
    set gate_net [odb::dbNet_create $block ${cluster}_tie0]
    set flop_net [odb::dbNet_create $block ${cluster}_tie1]
    [$tie_gates findITerm L] connect $gate_net
    [$tie_flops findITerm L] connect $flop_net
    set members [list $tie_gates $tie_flops]
    foreach {cell count} $spare_mix {
        for {set n 0} {$n < $count} {incr n} {
            set inst [spare_place ${cluster}_[string tolower $cell]_$n $cell$spare_vt $cx $cy]
            # Flops sit on the working clock so that the tree includes them, off the scan
            # chains with open outputs. They stay free of dont_touch, which would stop the
            # tree builder on them.
            if {$cell eq $spare_flop} {
                spare_tie $inst $flop_net
                [$inst findITerm CLK] connect $clock_net
            } else {
                spare_tie $inst $gate_net
            }
            lappend members $inst
        }
    }
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set spare_area [expr {$spare_area + [spare_um [[$inst getMaster] getWidth]] * [spare_um [[$inst getMaster] getHeight]]}]
        if {[[$inst getMaster] getName] ne "$spare_flop$spare_vt"} {
            $inst setDoNotTouch 1
        }
    }
    $gate_net setDoNotTouch 1
    $flop_net setDoNotTouch 1
    incr spare_count [llength $members]
    puts [format "spares: %-16s %2d cells in %.2f to %.2f, %.2f to %.2f um" $cluster [llength $members] \
        [spare_um $x0] [spare_um $x1] [spare_um $y0] [spare_um $y1]]
}
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $centres] $spare_count $spare_area]
