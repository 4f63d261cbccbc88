# Picture of a top, in OpenROAD, from DEF, IMAGE and the PARTITIONS that it holds:
# partitions, cells and clock wires, with the signal wires where WIRES is set

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition $::env(PARTITIONS) {
    read_lef $::env(PARTITIONS_DIR)/$partition/views/$partition.lef
}
read_def $::env(DEF)

set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
set options {}
foreach {control visible} [list Nets/Signal $wires Nets/Clock 1 Nets/Power 0 Nets/Ground 0 Instances/Physical/* 0] {
    lappend options -display_option [list $control $visible]
}
save_image {*}$options -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}] $::env(IMAGE)
