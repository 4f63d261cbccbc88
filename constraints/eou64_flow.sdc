# eou64, layout flow: the functional constraints with scan_en left free, so that the flow
# buffers the scan enable and repairs hold on the shift paths
source [file join [file dirname [info script]] eou64_func.sdc]

# scan_en is free here; sign-off holds it in each mode
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 625 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# test_mode stays held at 0 from the functional constraints. Left free, it would open the
# control clock gate to clk, and the control domain would be timed at the core period.
