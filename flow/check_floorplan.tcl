# Floorplan and scan check of a layout, in OpenROAD, with LEVEL, DEF and STAGE (placed or final)

set flow_dir [file dirname [info script]]
set level $::env(LEVEL)
set stage $::env(STAGE)
source $flow_dir/$level/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}
if {$level eq "eou64_lane"} {
    set sram_masters {fakeram_256x128 fakeram_32x46}
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {ok item text} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
    if {!$ok} {
        incr failures
    }
}
proc microns {value} {
    global unit
    expr {$value / $unit}
}

# Utilization: cells, taps and macros over the core, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
# Placed, the tree, hold repair and routing repair are still to come
set allowance [expr {$stage eq "final" ? 1.0 : $utilization_growth}]
set low [expr {$target_utilization - $allowance}]
set high [expr {$stage eq "final" ? $target_utilization + 1.0 : $target_utilization}]
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.2f%% of a %.1f um2 core, within %.1f to %.1f%% at this stage" $utilization $core_area $low $high]

# Macros: R0 or MY, inside the core, apart, and flush with an edge or at least the tap span from it
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] left bottom right top
set boxes {}
set faults {orientation {} inside {} edge_gap {} overlap {}}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        dict lappend faults orientation "$name [$inst getOrient]"
    }
    if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top || ![$inst isFixed]} {
        dict lappend faults inside "$name at $x0 $y0 [$inst getPlacementStatus]"
    }
    foreach gap [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$right - $x1}] [expr {$top - $y1}]] {
        if {$gap > 0.27 && $gap < $macro_edge_gap} {
            dict lappend faults edge_gap [format "%s %.2f um" $name $gap]
        }
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {!($x0 >= $ox1 - 0.001 || $ox0 >= $x1 - 0.001 || $y0 >= $oy1 - 0.001 || $oy0 >= $y1 - 0.001)} {
            dict lappend faults overlap "$name $other_name"
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
set count [llength $macros]
verdict [expr {![llength [dict get $faults orientation]]}] macro_orientation "$count macros, not R0 or MY: [dict get $faults orientation]"
verdict [expr {![llength [dict get $faults inside]]}] macro_placed "$count macros, outside the core or not fixed: [dict get $faults inside]"
verdict [expr {![llength [dict get $faults edge_gap]]}] macro_edge_gap "gaps to the core edge under $macro_edge_gap um: [dict get $faults edge_gap]"
verdict [expr {![llength [dict get $faults overlap]]}] macro_overlap "overlapping: [dict get $faults overlap]"

# Keep-outs: no standard cell within a macro's halo
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x1 > $ox0 - $macro_halo + 0.001 && $x0 < $ox1 + $macro_halo - 0.001 &&
            $y1 > $oy0 - $macro_halo + 0.001 && $y0 < $oy1 + $macro_halo - 0.001} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] keep_out "$intruders cells inside a ${macro_halo} um macro halo"

# Pins: each port on the side and within the span that the plan gives it
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set misplaced {}
set planned 0
foreach {side span ports} $pin_plan {
    lassign $span begin end
    foreach port $ports {
        incr planned
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend misplaced "$port unplaced"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[$box getTechLayer] getName]
        switch $side {
            left   { set on [expr {[microns [$box xMin]] < 0.001}]; set along $y }
            right  { set on [expr {[microns [$box xMax]] > $width - 0.001}]; set along $y }
            bottom { set on [expr {[microns [$box yMin]] < 0.001}]; set along $x }
            top    { set on [expr {[microns [$box yMax]] > $height - 0.001}]; set along $x }
        }
        if {!$on || $along < $begin - 0.5 || $along > $end + 0.5 || $layer ni {M4 M5}} {
            lappend misplaced [format "%s on %s at %.2f" $port $layer $along]
        }
    }
}
set signal_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
verdict [expr {$planned == $signal_ports}] pin_plan "$planned of $signal_ports signal ports in the plan"
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] off their side or span [lrange $misplaced 0 4]"

# Supply pins on M5 only
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr supply_layers [[$box getTechLayer] getName]
        }
    }
}
verdict [expr {[dict keys $supply_layers] eq {M5}}] supply_pins "supply pin shapes by layer: $supply_layers"

# Scan: every flop a scan flop on one chain from scan_in[k] to scan_out[k], through
# buffers and inverters that repair may have put on a chain
proc chain_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    return $found
}
set plain_flops 0
set scan_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    # Spare flops stay off the chains; the spare check counts them
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match DFF* $master]} {
        incr plain_flops
    } elseif {[string match SDF* $master]} {
        incr scan_flops
    }
}
verdict [expr {$plain_flops == 0}] scan_flops "$scan_flops scan flops, $plain_flops plain flops"
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0 1]
            incr length
            if {$length > $scan_flops} {
                set end "a loop"
                break
            }
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
            break
        } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
            # The last flop may also drive a functional output through buffers
            set end "scan_out\[$chain\]"
            break
        } else {
            set end "a fork into [llength $flops] flops at net [$net getName]"
            break
        }
    }
    verdict [expr {$end eq "scan_out\[$chain\]"}] scan_chain_$chain "$length flops, scan_in\[$chain\] to $end"
    incr chained $length
    lappend lengths $length
}
verdict [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops on the $scan_chains chains"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 1}] scan_balance "chain lengths $lengths"

# Routing layers: signal and supply wires on M5 and below, read from the DEF's wiring
set tech [[ord::get_db] getTech]
set high_layers {}
set section ""
set def [open $::env(DEF)]
while {[gets $def line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> name]} {
        set section $name
    } elseif {[regexp {^END (SPECIALNETS|NETS)} $line]} {
        set section ""
    } elseif {$section ne ""} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line] {
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > 5} {
                dict incr high_layers "$section $layer"
            }
        }
    }
}
close $def
verdict [expr {[dict size $high_layers] == 0}] routing_layers "wiring above M5: $high_layers"

puts [expr {$failures ? "floorplan check FAIL: $failures items" : "floorplan check PASS"}]
exit [expr {$failures ? 1 : 0}]
