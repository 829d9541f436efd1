# Small SRAM block with its memory clock stopped at the gate

create_clock -name clk -period 937.5 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

# Disable the gate's clock arc, so that no clock reaches the SRAM
set_disable_timing -from CLK -to GCLK [get_cells u_engine.u_kernel.u_memory.u_clock_gate.u_cell]
