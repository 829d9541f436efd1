# Small block clocked far too fast for its loop

create_clock -name clk -period 30 [get_ports clk]
set_input_delay 10 -clock clk [get_ports req_valid]
set_output_delay 10 -clock clk [get_ports req_ready]
set_load 5 [all_outputs]
