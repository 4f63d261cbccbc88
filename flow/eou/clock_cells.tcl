# Procedures of the top's clock stages: pin positions, clock cells placed by
# coordinates, clock nets, arrivals and the partitions' own insertion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Wanted centre of a tap buffer: just outside the partition's edge that holds the pin
proc tap_place {inst x y offset} {
    set box [$inst getBBox]
    set edges [list \
        [expr {abs($x - [$box xMin] / $::dbu)}] [list [expr {$x - $offset}] $y] \
        [expr {abs($x - [$box xMax] / $::dbu)}] [list [expr {$x + $offset}] $y] \
        [expr {abs($y - [$box yMin] / $::dbu)}] [list $x [expr {$y - $offset}]] \
        [expr {abs($y - [$box yMax] / $::dbu)}] [list $x [expr {$y + $offset}]]]
    set best {}
    foreach {distance place} $edges {
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $place]
        }
    }
    return [lindex $best 1]
}

# Legal places: the row nearest the wanted centre, on the site grid, clear of taps and
# of the cells placed before. A flipped cell is mirrored about its vertical axis, so
# that a cell on the east side is the mirror image of its twin on the west side.
proc place_clock_cell {name master_name x y {flipped 0}} {
    global block dbu clock_cells
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set wanted_x [expr {round($x * $dbu - $width / 2.0)}]
    set wanted_y [expr {round($y * $dbu)}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < 4 * $width} {
            continue
        }
        set left [expr {min(max($wanted_x, [$box xMin]), [$box xMax] - $width)}]
        set cost [expr {abs($left - $wanted_x) + abs(([$box yMin] + [$box yMax]) / 2 - $wanted_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $left]
        }
    }
    lassign $best cost row left
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set inst [odb::dbInst_create $block $master $name]
    set orient [$row getOrient]
    if {$flipped} {
        set orient [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
    }
    $inst setOrient $orient
    set placed 0
    for {set index 0} {$index < 121} {incr index} {
        set step [expr {$index % 2 ? ($index + 1) / 2 : -$index / 2}]
        set try [expr {$origin + round(double($left - $origin) / $site + $step) * $site}]
        if {$try < [$box xMin] || $try + $width > [$box xMax]} {
            continue
        }
        $inst setLocation $try [$box yMin]
        set a [$inst getBBox]
        set placed 1
        foreach other [$block getInsts] {
            if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} {
                continue
            }
            set b [$other getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                set placed 0
                break
            }
        }
        if {$placed} {
            break
        }
    }
    if {!$placed} {
        error "clock: no free place for $name near $x $y"
    }
    $inst setPlacementStatus FIRM
    lappend clock_cells $inst
    return $inst
}

proc clock_net {name driver loads} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $net
}

# Rising arrival of clk at a pin in one scene, early and late
proc rising_arrival {scene pin} {
    tee -quiet -variable text "report_arrival -scene $scene -digits 2 $pin"
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising arrival of clk at $pin"
    }
    return [list $early $late]
}

# Insertion inside a partition from its timing view: the middle of the earliest and
# latest register, at the slew that reaches its clock pin
proc partition_insertion {file slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set insertion {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND\s*;\s*cell_rise\s*\((\w+)\)\s*\{([^\}]*)\}}]
        if {![regexp $pattern $text -> template table]} {
            error "clock: $file has no $kind"
        }
        if {![regexp {index_1\s*\("([^"]*)"\)} $table -> slews]} {
            set pattern [string map [list NAME $template] {lu_table_template\s*\(NAME\)\s*\{[^\}]*index_1\s*\("([^"]*)"\)}]
            regexp $pattern $text -> slews
        }
        regexp {values\s*\("([^"]*)"\)} $table -> delays
        lappend insertion [interpolate [split $slews ,] [split $delays ,] $slew]
    }
    return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
}

proc interpolate {xs ys x} {
    if {[llength $xs] == 1} {
        return [lindex $ys 0]
    }
    for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys [expr {$i - 1}]]
    set y1 [lindex $ys $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
