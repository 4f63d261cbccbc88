# eou, scan shift mode (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Test mode: the control clock gate passes clk and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set memory_inputs [get_ports m_axi_* -filter "direction == input"]
set memory_outputs [get_ports m_axi_* -filter "direction == output"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $memory_inputs
set_load 10 $memory_outputs
set gradient_inputs [get_ports grad_* -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $gradient_inputs
set_load 5 [get_ports grad_ready]
set register_inputs [get_ports s_axil_* -filter "direction == input"]
set register_outputs [get_ports s_axil_* -filter "direction == output"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
set_load 5 $register_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n ctrl_rst_n test_mode scan_en scan_in[*]}]
set_load 5 [get_ports {ctrl_phase scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains, a quarter of the shift period outside
set_input_delay {*}$core -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets, all on clk
set_input_delay {*}$core -max 812 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 812 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs
set_input_delay {*}$core -max 560 $gradient_inputs
set_input_delay {*}$core -min 0 $gradient_inputs
set_output_delay {*}$core -max 560 [get_ports grad_ready]
set_output_delay {*}$core -min 0 [get_ports grad_ready]
set_input_delay {*}$core -max 1000 $register_inputs
set_input_delay {*}$core -min 0 $register_inputs
set_output_delay {*}$core -max 1000 $register_outputs
set_output_delay {*}$core -min 0 $register_outputs
set_output_delay {*}$core -max 625 [get_ports ctrl_phase]
set_output_delay {*}$core -min 0 [get_ports ctrl_phase]

# Resets
# With the synchronizers bypassed, rst_n and ctrl_rst_n reach the synchronous resets of every level.
# The tester holds them released through shift, so they are bounded to half the shift period, without hold.
# A path is timed only from an input with an arrival, so both ports get one at the clock's source edge.
set_input_delay -clock clk -max 0 [get_ports {rst_n ctrl_rst_n}]
set_input_delay -clock clk -min 0 [get_ports {rst_n ctrl_rst_n}]
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
