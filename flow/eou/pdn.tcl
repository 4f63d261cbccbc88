# Top power grid: rails on M1 and M2 under the top's rows, straps from M5 to M9. The M6
# straps cross the partitions and land on their M5 supply pins, and the M9 straps take
# the bumps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach {layer strap} $grid_straps {
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}

# Vias. Between M6 and M7, and between M8 and M9, the default via arrays break the
# kit's cut spacing, so their cut pitch is given.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 supply pins join the M6 straps that cross them. The halo keeps
# the top's M5 straps clear of the partitions' edge shapes.
define_pdn_grid -name partitions -macro -cells $partitions -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# Supply pins on M9 where the bumps land, one on each strap under a pad, so that the
# grid is fed there and the hand-off layout shows where. pdngen leaves pins at the
# straps' ends on the die edge, where nothing feeds them: those go first.
source $flow_dir/eou/bumps.tcl
foreach net_name {VDD VSS} {
    set port [$block findBTerm $net_name]
    if {$port ne "NULL"} {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
foreach pad $pads {
    lassign $pad net_name left bottom right top
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
        $port setSigType [$net getSigType]
        $port setIoType INOUT
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] \
        {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
    $pin setPlacementStatus FIRM
}
