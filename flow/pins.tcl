# Pins from the level's plan: a port with a span of no length is placed there
# exactly, the others go as ordered groups into their spans

foreach {side span ports} $pin_plan {
    lassign $span begin end
    if {$begin == $end} {
        set location [dict get {left {0 Y} right {W Y} bottom {X 0} top {X H}} $side]
        set location [string map [list X $begin Y $begin W $die_width H $die_height] $location]
        set layer [expr {$side in {left right} ? "M4" : "M5"}]
        # A pin placed alone is the clock's. It reaches 0.288 um into the die, and a routing
        # obstruction caps its inner end: from 0.024 um inside the pin to 0.144 um beyond
        # it, 0.24 um to each side. The internal clock net lands on the pin by a via, which
        # left the pin's inner end bare in the abstract, and sign-off's routing check takes
        # the pin with the top's wire on it as one shape, whose line end then met the
        # corners of that landing within the end-of-line keep-out of M4 and M5 (0.048 um),
        # at a depth of 0.084 um and again at 0.288 um. The cap, which the abstract carries,
        # covers those corners. A wider pin has no line end, but the top's narrow wire on
        # it broke M4's and M5's rule that shapes be rectangles.
        set size [expr {$side in {left right} ? {0.288 0.024} : {0.024 0.288}}]
        place_pin -pin_name $ports -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set block [ord::get_db_block]
        set pin_box [lindex [[lindex [[$block findBTerm $ports] getBPins] 0] getBoxes] 0]
        lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] x0 y0 x1 y1
        set inside [ord::microns_to_dbu 0.024]
        set beyond [ord::microns_to_dbu 0.144]
        set aside [ord::microns_to_dbu 0.24]
        switch $side {
            right  { set cap [list [expr {$x0 - $beyond}] [expr {$y0 - $aside}] [expr {$x0 + $inside}] [expr {$y1 + $aside}]] }
            left   { set cap [list [expr {$x1 - $inside}] [expr {$y0 - $aside}] [expr {$x1 + $beyond}] [expr {$y1 + $aside}]] }
            bottom { set cap [list [expr {$x0 - $aside}] [expr {$y1 - $inside}] [expr {$x1 + $aside}] [expr {$y1 + $beyond}]] }
            top    { set cap [list [expr {$x0 - $aside}] [expr {$y0 - $beyond}] [expr {$x1 + $aside}] [expr {$y0 + $inside}]] }
        }
        odb::dbObstruction_create $block [$pin_box getTechLayer] {*}$cap
        continue
    }
    set_io_pin_constraint -pin_names [get_ports $ports] -region [format "%s:%.3f-%.3f" $side $begin $end]
    set_io_pin_constraint -pin_names [get_ports $ports] -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
