# Kit, settings and partition timing views shared by the top's layout stages

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

set partitions_dir $::env(PARTITIONS_DIR)
foreach partition $partitions {
    foreach corner [dict keys $corner_codes] {
        read_liberty -corner $corner $partitions_dir/$partition/views/${partition}_$corner.lib
    }
}
