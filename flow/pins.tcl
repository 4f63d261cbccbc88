# Pins from the level's plan: a port with a span of no length is placed there
# exactly, the others go as ordered groups into their spans

foreach {side span ports} $pin_plan {
    lassign $span begin end
    if {$begin == $end} {
        set location [dict get {left {0 Y} right {W Y} bottom {X 0} top {X H}} $side]
        set location [string map [list X $begin Y $begin W $die_width H $die_height] $location]
        set layer [expr {$side in {left right} ? "M4" : "M5"}]
        # A pin placed alone is the clock's. It reaches 0.288 um into the die, so that the top's
        # wire ends well clear of its inner corners: the internal clock net lands on a pin by a
        # via, which leaves those corners bare in the abstract, and M4's and M5's end-of-line
        # keep-out reaches 0.048 um beyond a wire's end.
        set size [expr {$side in {left right} ? {0.288 0.024} : {0.024 0.288}}]
        place_pin -pin_name $ports -layer $layer -location $location -pin_size $size -force_to_die_boundary
        continue
    }
    set_io_pin_constraint -pin_names [get_ports $ports] -region [format "%s:%.3f-%.3f" $side $begin $end]
    set_io_pin_constraint -pin_names [get_ports $ports] -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
