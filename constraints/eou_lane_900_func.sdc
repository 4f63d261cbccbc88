# eou_lane, func constraints of the 900 MHz grade: written by scripts/grade.py from
# constraints/eou_lane_func.sdc, not by hand. The core period is 1111 ps, and every functional port budget and
# the reset bound are the 800 MHz figures times 800/900, rounded up (doc/budgets.rst, Speed grades).
# The 800 MHz file's own notes follow.
# eou_lane, functional mode (ps, fF). Budgets are derived in doc/budgets.rst.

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Synchronized core reset, and the register block's settings
set top_inputs [get_ports {rst_n cfg_rate[*] cfg_eps[*] cfg_flush}]
set_input_delay {*}$core -max 556 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

# Hint and row links from the top's channel stage
set link_inputs [get_ports {hint_valid hint_row[*] row_valid row_first row_data[*]}]
set_input_delay {*}$core -max 556 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 556 [get_ports {hint_credit row_credit}]
set_output_delay {*}$core -min 0 [get_ports {hint_credit row_credit}]

# Read and write requests into the memory port's round-robin stages, whose arbitration,
# address sum and beat select take most of the cycle
set request_outputs [get_ports {rd_req_valid rd_req_row[*] rd_req_kind wr_req_valid wr_req_row[*] wr_req_kind wr_req_part[*] wr_valid wr_data[*] wr_last}]
set_output_delay {*}$core -max 800 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# The readys come from top registers but steer the lane's request and write-beat registers
set ready_inputs [get_ports {rd_req_ready wr_req_ready wr_ready}]
set_input_delay {*}$core -max 445 $ready_inputs
set_input_delay {*}$core -min 0 $ready_inputs

# Read data and write responses from the top's pipeline registers
set response_inputs [get_ports {rd_valid rd_kind rd_data[*] wr_resp_valid wr_resp_kind}]
set_input_delay {*}$core -max 556 $response_inputs
set_input_delay {*}$core -min 0 $response_inputs

# Status and counter events into the register block, whose counters add four lanes' events
set status_outputs [get_ports {stat_flush_done stat_idle stat_hit stat_miss stat_writeback stat_update}]
set_output_delay {*}$core -max 756 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# Scan chains
# A scan output leaves 850 ps outside: the top's own scan port holds 625 ps, and the top's wire from a
# lane in a corner to the south edge takes about 150 ps of the rest (doc/budgets.rst, Scan ports)
set_input_delay {*}$core -max 556 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 756 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
