# Clock tree stage

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_db $out_dir/2_place.odb
read_constraints $::env(SDC)
set_wire_values
set block [ord::get_db_block]

# Each SRAM clock pin has a clock gate of its own, which stays off the tree while it is
# built, or the tree builder gives the SRAMs a macro tree that arrives well before the
# registers
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$term getMTerm] getName]]} {
            continue
        }
        set gate ""
        foreach driver [[$term getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/[[$term getMTerm] getName] is not driven by a clock gate"
        }
        [$term getNet] setSigType CLOCK
        set gate_clock [$gate findITerm CLK]
        set net [$gate_clock getNet]
        $gate_clock disconnect
        lappend sram_clocks [list $inst $net $term $gate]
    }
}

# A level that names register_gate_master gets that gate in place of synthesis's x1 gate
# wherever a gate clocks registers, since the x1 gate's delay into its own subtree adds to
# the latest branch of the tree
if {[info exists register_gate_master]} {
    set gate_master [[ord::get_db] findMaster $register_gate_master]
    set clock_net [$block findNet clk]
    set resized 0
    foreach inst [$block getInsts] {
        if {[string match ICGx1_* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock_net} {
            $inst swapMaster $gate_master
            incr resized
        }
    }
    detailed_placement
    puts "clock: $resized register clock gates take $register_gate_master"
}

# Tree from the partition's clock pin
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_max_diameter $clock_cluster_diameter -max_sink_slew $clock_sink_slew

# Each SRAM clock gate is moved beside its pin and driven from the net that feeds the
# nearest register leaf, so that the SRAM is clocked like a register. Hung on a leaf
# net itself, an SRAM slowed that leaf's edges past the slew limit.
proc leaf_buffers {net} {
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
                    lappend found {*}[leaf_buffers [$output getNet]]
                }
            }
        } elseif {[regexp {^S?DFF?} [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
            incr clock_pins
        }
    }
    if {$clock_pins} {
        set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
        if {$driver ne ""} {
            lappend found $driver
        }
    }
    return $found
}
# An SRAM clock pin (25 fF) behind synthesis's x1 clock gate had 290 ps of slew and came
# 170 ps after the registers at SS; the x8 gate gives 33 ps and lands among them
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach entry $sram_clocks {
    lassign $entry inst net term gate
    set pin [$term getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    set best ""
    foreach leaf [leaf_buffers $net] {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    set leaf [lindex $best 1]
    set parent [[$leaf findITerm A] getNet]
    [$gate findITerm CLK] connect $parent
    $gate swapMaster $sram_gate_master
    set macro_box [$inst getBBox]
    set step [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    set outward [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -$step : $step}]
    $gate setLocation [expr {$x + $outward}] $y
    $gate setPlacementStatus PLACED
    puts [format "clock: %s/%s on %s from %s, beside the leaf %s %.1f um away" [$inst getName] \
        [[$term getMTerm] getName] [$gate getName] [$parent getName] [$leaf getName] [expr {[lindex $best 0] / 1000.0}]]
}
global_connect
detailed_placement

# Port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Setup, then hold at both corners; the SRAM inputs need 50 ps of hold
source_hooks
flow_repair_setup $setup_margin
flow_repair_hold $hold_margin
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
