# Functional mode

set clk_period 937.5
set cfg_clk_period 4000

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

# margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs come with a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Hold scan_en low, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set cfg_clk_reference [at_mean_arrival cfg_clk]

# requests (clk, north)
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$clk_reference -max 375 $request_inputs
set_input_delay {*}$clk_reference -min 0 $request_inputs
set_output_delay {*}$clk_reference -max 375 [get_ports req_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports req_ready]

# results (clk, north)
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_reference -max 470 $result_outputs
set_output_delay {*}$clk_reference -min 0 $result_outputs
set_input_delay {*}$clk_reference -max 470 [get_ports res_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports res_ready]

# load stream (clk, west)
set load_inputs [get_ports {ld_valid ld_data[*]}]
set_input_delay {*}$clk_reference -max 420 $load_inputs
set_input_delay {*}$clk_reference -min 0 $load_inputs
set_output_delay {*}$clk_reference -max 420 [get_ports ld_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports ld_ready]

# register port (cfg_clk, south)
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_clk_reference -max 2000 $register_inputs
set_input_delay {*}$cfg_clk_reference -min 0 $register_inputs
set_output_delay {*}$cfg_clk_reference -max 2000 $register_outputs
set_output_delay {*}$cfg_clk_reference -min 0 $register_outputs

# scan chains 0 to 6 (clk, south)
# Nothing samples the scan ports in this mode, so they take the result port's budget, which keeps
# the last flop of each chain timed like any other output.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max 470 $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max 470 $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs

# scan chain 7 (cfg_clk, south)
set_input_delay {*}$cfg_clk_reference -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clk_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clk_reference -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clk_reference -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and cfg_rst_n are asynchronous and reach only the first stage of their synchronisers.
set reset_stages [get_cells {u_core_reset_sync.first_stage* u_core_reset_cfg_sync.first_stage* u_cfg_reset_sync.first_stage* u_cfg_reset_core_sync.first_stage*}]
# Bound each reset to one clk period, so that both domains see its edge within a cycle of each other.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to $reset_stages
# The resets have no clock, so they take no hold check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $reset_stages

# kernel handshake, cfg_clk to clk
set request_stages [get_cells u_kernel_request_sync.first_stage*]
# The request is a level that the core samples through its synchroniser, so one clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_stages
# The request crosses between asynchronous clocks, so it takes no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to $request_stages

set access_words [get_cells {u_register_unit.kernel_write* u_register_unit.kernel_address*}]
# The core reads the access words only after it has seen the request through two flops, and the
# register unit holds them until the acknowledge has fallen, so one clk period is ample.
set_max_delay $clk_period -ignore_clock_latency -from $access_words -to [get_clocks clk]
# The access words cross between asynchronous clocks, so they take no hold check.
set_false_path -hold -from $access_words -to [get_clocks clk]

# kernel handshake, clk to cfg_clk
set acknowledge_stages [get_cells u_kernel_acknowledge_sync.first_stage*]
# The acknowledge is a level that the register unit samples through its synchroniser.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stages
# The acknowledge crosses between asynchronous clocks, so it takes no hold check.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stages

set read_word [get_cells u_engine.*kernel_read_data*]
# The read word is loaded before the acknowledge rises and held until the next access, and the
# register unit captures it only after it has seen the acknowledge through two flops.
set_max_delay $clk_period -ignore_clock_latency -from $read_word -to [get_clocks cfg_clk]
# The read word crosses between asynchronous clocks, so it takes no hold check.
set_false_path -hold -from $read_word -to [get_clocks cfg_clk]

# status, clk to cfg_clk
set status_stages [get_cells u_status_sync.first_stage*]
# The status bits change rarely and each is read through its own synchroniser, never as one word.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $status_stages
# The status bits cross between asynchronous clocks, so they take no hold check.
set_false_path -hold -from [get_clocks clk] -to $status_stages
