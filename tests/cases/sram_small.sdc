# Small SRAM block clocked at the core period

create_clock -name clk -period 937.5 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
