# Top-level finishing stage: final files, extracted timing, the tap report and the GDS

source $::env(FLOW_DIR)/eou/setup.tcl

read_db $out_dir/5_eco.odb
source $flow_dir/eou/clock_cells.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Final files, written before extraction
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
write_db $out_dir/6_finish.odb

# Extracted timing: the extraction is read back, since timing sees none of it until then
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner [dict keys $corner_codes] {
    read_spef -corner $corner $final_dir/$level.spef
}
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/6_finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/6_finish_hold.rpt
# Design rules with test_mode free, as sign-off judges them
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_finish_electrical.rpt
set_case_analysis 0 [get_ports test_mode]
set tap_report_file $final_dir/${level}_taps.rpt
source $flow_dir/eou/tap_report.tcl

# GDS: the kit's cells and the partitions' own layouts in place of their abstracts,
# streamed by KLayout as for the partitions. The SRAMs have no layout.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set layouts [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
foreach partition $partitions {
    lappend lefs $partitions_dir/$partition/views/$partition.lef
    lappend layouts $partitions_dir/$partition/final/$partition.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $final_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $final_dir >@ stdout
set ::env(GDS_ALLOW_EMPTY) fake.*
exec klayout -zz -rd design_name=$level -rd in_def=$final_dir/$level.def -rd in_files=[join $layouts] \
    -rd seal_file= -rd out_file=$final_dir/$level.gds -rd tech_file=$final_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout
