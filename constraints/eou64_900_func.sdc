# eou64, func constraints of the 900 MHz grade: written by scripts/grade.py from
# constraints/eou64_func.sdc, not by hand. The core period is 1111 ps, and every functional port budget and
# the reset bound are the 800 MHz figures times 800/900, rounded up (doc/budgets.rst, Speed grades).
# The 800 MHz file's own notes follow.
# eou64, functional mode (ps, fF). Port budgets are the specification's where it gives them,
# the others are derived in doc/budgets.rst.

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control clock
# clk_ctrl is clk behind the clock root's gate, which opens in every second cycle: it rises with every
# second rising edge of clk and falls with the next falling edge. Sign-off reads the layout flat, so the
# clock is defined on the gate cell's output pin.
create_generated_clock -name clk_ctrl -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_root.u_ctrl_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 38 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]

# Mode
# Functional mode: the control clock gate follows the divider and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode; shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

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
set control [at_mean_arrival clk_ctrl]

# Memory port, AXI4 master
set_input_delay {*}$core -max 722 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 722 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Gradient input
set_input_delay {*}$core -max 498 $gradient_inputs
set_input_delay {*}$core -min 0 $gradient_inputs
set_output_delay {*}$core -max 498 [get_ports grad_ready]
set_output_delay {*}$core -min 0 [get_ports grad_ready]

# Register port, AXI4-Lite on the control clock
set_input_delay {*}$control -max 889 $register_inputs
set_input_delay {*}$control -min 0 $register_inputs
set_output_delay {*}$control -max 889 $register_outputs
set_output_delay {*}$control -min 0 $register_outputs

# Phase of the control clock, read by the chip's register master on clk
set_output_delay {*}$core -max 556 [get_ports ctrl_phase]
set_output_delay {*}$core -min 0 [get_ports ctrl_phase]

# Resets
# rst_n and ctrl_rst_n are asynchronous and reach only the asynchronous clears of the clock root's
# reset synchronizers. A path is timed only from an input with an arrival, so both ports get one at the
# clock's source edge. It is not counted from the mean arrival at the registers, since the bound ignores
# clock latency. The bound keeps every synchronizer of one reset within a core cycle of the others; hold
# has no meaning here.
set_input_delay -clock clk -max 0 [get_ports {rst_n ctrl_rst_n}]
set_input_delay -clock clk -min 0 [get_ports {rst_n ctrl_rst_n}]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# Scan chains
set_input_delay {*}$core -max 556 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 556 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
