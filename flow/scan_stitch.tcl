# Scan chains by clock branch and location. The scan flops are grouped by the clock
# net at their clock pin (the working clock itself, or the output of one of the RTL's
# clock gates), so that neighbours on a chain share a branch of the tree: a chain that
# steps between gated branches at every few flops meets the skew between them on its
# shift paths, and each such step took a hold buffer. The groups are taken in a
# serpentine over bands of rows by their centres, the flops of each group in the same
# serpentine, and the sequence is cut into equal chains, each from scan_in[k] to
# scan_out[k]. SDFH has only QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set band_height 8.64
set band_dbu [expr {$band_height * [$block getDbUnitsPerMicron]}]

# Serpentine key of a point: its band of rows, then x, right to left in odd bands
proc serpentine_key {x y} {
    set band [expr {int($y / $::band_dbu)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

set groups [dict create]
foreach inst [$block getInsts] {
    # Spare flops stay off the chains
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan: [$inst getName] has no clock net"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [$clock_net getName] [list {*}[serpentine_key $x $y] [$inst getName] $inst $x $y]
}

set ordered_groups {}
dict for {clock_net members} $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach member $members {
        set x_sum [expr {$x_sum + [lindex $member 4]}]
        set y_sum [expr {$y_sum + [lindex $member 5]}]
    }
    set count [llength $members]
    set centre [serpentine_key [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    lappend ordered_groups [list {*}$centre $clock_net $members]
}
set ordered_groups [lsort -integer -index 1 [lsort -index 2 $ordered_groups]]
set ordered_groups [lsort -integer -index 0 $ordered_groups]
set flops {}
foreach group $ordered_groups {
    lappend flops {*}[lindex $group 3]
}
puts "scan: [llength $flops] flops in [llength $ordered_groups] clock groups"

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]

    # scan_in[k] into the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $flops $index 3]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    # The last flop takes the place of the constant that drove scan_out[k]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [lindex [lmap term [$port_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$buffer getMaster] getName], not by a port buffer"
    }
    set input [$buffer findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $net
    puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
}

# Tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
