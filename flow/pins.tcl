# Pins from the level's plan: a port with a span of no length is placed there
# exactly, the others go as ordered groups into their spans

foreach {side span ports} $pin_plan {
    lassign $span begin end
    if {$begin == $end} {
        set location [dict get {left {0 Y} right {W Y} bottom {X 0} top {X H}} $side]
        set location [string map [list X $begin Y $begin W $die_width H $die_height] $location]
        set layer [expr {$side in {left right} ? "M4" : "M5"}]
        # A pin placed alone is the clock's. It is 0.12 um wide, the next width that M4's and
        # M5's width tables allow, and 0.144 um deep. The end-of-line keep-out of M4 and M5
        # applies to ends narrower than 0.025 um, and sign-off's routing check takes a pin
        # with the top's wire on it as one shape, whose inner end then met the corners of the
        # internal clock wiring in the abstract, at every depth tried (0.084 and 0.288 um).
        set size [expr {$side in {left right} ? {0.144 0.12} : {0.12 0.144}}]
        place_pin -pin_name $ports -layer $layer -location $location -pin_size $size -force_to_die_boundary
        continue
    }
    set_io_pin_constraint -pin_names [get_ports $ports] -region [format "%s:%.3f-%.3f" $side $begin $end]
    set_io_pin_constraint -pin_names [get_ports $ports] -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
