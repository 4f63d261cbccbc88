# Finishing stage: extraction, final timing and the files for sign-off

source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/$level/settings.tcl

read_db $out_dir/5_eco.odb

# Final files, written before extraction
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_def $final_dir/$level.def

# The vias that the flow generated take the level's name in front. pdngen names a via by its
# layers and cut array, and the top's GDS merges every partition's: one name then stood for
# a lane's M4 to M5 via and a different one of the top, and the lane's cell lost its own.
set channel [open $final_dir/$level.def]
set def_text [read $channel]
close $channel
if {![regexp {\nVIAS [0-9]+ ;(.*?)\nEND VIAS} $def_text -> via_section]} {
    error "finish: no VIAS section in $final_dir/$level.def"
}
foreach {line via_name} [regexp -all -inline -line {^\s*- (\S+)} $via_section] {
    regsub -all "\\m${via_name}\\M" $def_text "${level}_$via_name" def_text
}
set channel [open $final_dir/$level.def w]
puts -nonewline $channel $def_text
close $channel
write_verilog $final_dir/$level.v
write_db $out_dir/6_finish.odb

# Extracted timing at each corner; the constraints come after the parasitics, as
# the port budgets count from the mean clock arrival on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out_dir/6_finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out_dir/6_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_finish_electrical.rpt
