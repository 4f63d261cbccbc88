# A buffer at every top input that still meets logic: sign-off wants a buffer or pad between
# each switching port and the logic. buffer_ports leaves out the inputs under case analysis,
# and a later repair may take out the buffer that stood for a port's own, so each stage that
# repairs calls this after it. An input with no load, a single buffer load or the clock root
# keeps what it has. At placement no delay cell is there yet, so this is the
# stage's check as before.
proc buffer_bare_inputs {prefix net_suffix} {
    global port_buffer_cell
    set block [ord::get_db_block]
    set added 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 0 || [[$block findInst clock_root] findITerm A] in $loads} {
            continue
        }
        # A repair may size the port's buffer into a delay cell (HB), which is a buffer too
        set master [[[[lindex $loads 0] getInst] getMaster] getName]
        if {[llength $loads] == 1 && ([string match BUF* $master] || [string match HB* $master])} {
            continue
        }
        set name [regsub -all {[][]} [$port getName] _]
        insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $prefix$name -net_name $name$net_suffix
        incr added
    }
    return $added
}
