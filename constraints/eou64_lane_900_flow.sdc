# eou64_lane, flow constraints of the 900 MHz grade: written by scripts/grade.py from
# constraints/eou64_lane_flow.sdc, not by hand. The core period is 1111 ps, and every functional port budget and
# the reset bound are the 800 MHz figures times 800/900, rounded up (doc/budgets.rst, Speed grades).
# The 800 MHz file's own notes follow.
# eou64_lane, layout flow: the functional constraints with scan_en left free, so that the flow
# buffers the scan enable and repairs hold on the shift paths
source [file join [file dirname [info script]] eou64_lane_900_func.sdc]

# scan_en is free here; sign-off holds it in each mode
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 556 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
