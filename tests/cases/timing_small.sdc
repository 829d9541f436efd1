# Small block clocked at the core period

create_clock -name clk -period 937.5 [get_ports clk]
set_input_delay 375 -clock clk [get_ports req_valid]
set_output_delay 375 -clock clk [get_ports req_ready]
set_load 5 [all_outputs]
