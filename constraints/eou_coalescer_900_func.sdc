# eou_coalescer, func constraints of the 900 MHz grade: written by scripts/grade.py from
# constraints/eou_coalescer_func.sdc, not by hand. The core period is 1111 ps, and every functional port budget and
# the reset bound are the 800 MHz figures times 800/900, rounded up (doc/budgets.rst, Speed grades).
# The 800 MHz file's own notes follow.
# eou_coalescer, functional mode (ps, fF). Budgets are derived in doc/budgets.rst.

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift is off in functional mode; shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads: the top's buffers drive every pin, and each output sees a top buffer and a short wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Synchronized core reset from the top's clock root
set_input_delay {*}$core -max 556 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Gradient input from the top's slice at the west pins. The beat leaves the slice's
# read multiplexer, whose select fans out to every bit, so it gets more of the cycle
# than the valid, which leaves a register.
set_input_delay {*}$core -max 556 [get_ports grad_valid]
set_input_delay {*}$core -min 0 [get_ports grad_valid]
set gradient_beat [get_ports {grad_data[*] grad_row[*] grad_last grad_last_dup}]
set_input_delay {*}$core -max 712 $gradient_beat
set_input_delay {*}$core -min 0 $gradient_beat
set_output_delay {*}$core -max 667 [get_ports grad_ready]
set_output_delay {*}$core -min 0 [get_ports grad_ready]

# Hint and row links to the top's channel stage
set link_outputs [get_ports {hint_valid[*] hint_row[*] row_valid[*] row_first[*] row_data[*]}]
set_output_delay {*}$core -max 556 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs
set credit_inputs [get_ports {hint_credit[*] row_credit[*]}]
set_input_delay {*}$core -max 556 $credit_inputs
set_input_delay {*}$core -min 0 $credit_inputs

# Status into the top's register block
set_output_delay {*}$core -max 667 [get_ports stat_idle]
set_output_delay {*}$core -min 0 [get_ports stat_idle]

# Scan chains
set_input_delay {*}$core -max 556 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 556 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
