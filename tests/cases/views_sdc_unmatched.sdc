# Small block with a misspelt port and no budget on its outputs

create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_input_delay 375 -clock clk [get_ports data_inn]
set_case_analysis 0 [get_ports scan_en]
