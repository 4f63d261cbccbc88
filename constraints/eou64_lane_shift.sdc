# eou64_lane, scan shift mode (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift: every scan flop takes its scan input, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains, half of the shift period on each side
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets
set functional_inputs [get_ports {rst_n cfg_rate[*] cfg_eps[*] cfg_flush hint_valid hint_row[*] row_valid row_first row_data[*] rd_valid rd_kind rd_data[*] wr_resp_valid wr_resp_kind}]
set_input_delay {*}$core -max 625 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set ready_inputs [get_ports {rd_req_ready wr_req_ready wr_ready}]
set_input_delay {*}$core -max 500 $ready_inputs
set_input_delay {*}$core -min 0 $ready_inputs
set_output_delay {*}$core -max 625 [get_ports {hint_credit row_credit}]
set_output_delay {*}$core -min 0 [get_ports {hint_credit row_credit}]
set request_outputs [get_ports {rd_req_valid rd_req_row[*] rd_req_kind wr_req_valid wr_req_row[*] wr_req_kind wr_req_part[*] wr_valid wr_data[*] wr_last}]
set_output_delay {*}$core -max 900 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs
set status_outputs [get_ports {stat_flush_done stat_idle stat_hit stat_miss stat_writeback stat_update}]
set_output_delay {*}$core -max 850 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs
