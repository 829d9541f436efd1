# Dunegrass-DGR slice, 1,200 MHz grade: the specification's limits
# The same block and outline on a 9,600 MT/s LPDDR5X feed: the core clock is one-eighth of the data
# rate, 1.2 GHz. Every other bar is the 1,066.7 MHz grade's.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# 3 mW per SRAM at 1,066.7 MHz, scaled with the clock to 1,200 MHz
macro_mw.fakeram_256x64 = 3.4

# Core clock at SS 0.63 V 100 C with 5% OCV: 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

# Register port clock, asynchronous to the core
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Load stream from the shared tile buffer, west edge
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Requests, north edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Results, north edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Register port on cfg_clk, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan chains in shift, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload: percent of peak between tile loads
[[goal]]
figure = "bench_sustained_pct"
min = 75

# The outline of the 1,066.7 MHz grade, so that either grade takes the same place in the chip
# (die 171.234 x 132.300 um, 56% starting utilization at 1.3:1)
[[goal]]
figure = "die_area_um2"
max = 22655
