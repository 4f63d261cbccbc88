# Clock tree stage

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_db $out_dir/2_place.odb
read_constraints $::env(SDC)
set_wire_values
set block [ord::get_db_block]

# SRAM clock pins stay off the tree while it is built, or the tree builder gives them
# a macro tree of their own that arrives well before the registers
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$term getMTerm] getName]]} {
            lappend sram_clocks [list $term [$term getNet]]
            $term disconnect
        }
    }
}

# Tree from the partition's clock pin
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Each SRAM clock pin joins the leaf net of its own clock whose driver is nearest
proc leaf_nets {net} {
    set found {}
    set clock_pins 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[leaf_nets [$output getNet]]
                }
            }
        } elseif {[regexp {^S?DFF?} [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
            incr clock_pins
        }
    }
    if {$clock_pins} {
        lappend found $net
    }
    return $found
}
foreach pair $sram_clocks {
    lassign $pair pin_term net
    set pin [$pin_term getBBox]
    lassign [list [$pin xMin] [$pin yMin]] x y
    set best ""
    foreach leaf [leaf_nets $net] {
        foreach term [$leaf getITerms] {
            if {[$term isOutputSignal]} {
                set box [[$term getInst] getBBox]
                set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $leaf]
                }
            }
        }
    }
    $pin_term connect [lindex $best 1]
    puts [format "clock: %s/%s on %s, %.1f um from its driver" [[$pin_term getInst] getName] [[$pin_term getMTerm] getName] \
        [[lindex $best 1] getName] [expr {[lindex $best 0] / 1000.0}]]
}

# Port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Setup, then hold at both corners; the SRAM inputs need 50 ps of hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/3_cts_hold.rpt

save_stage 3_cts
