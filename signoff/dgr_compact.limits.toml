# Dunegrass-DGR slice, compact derivative of the 1,066.7 MHz grade: the specification's limits
# The same block, clock and ports in a smaller outline. Every bar but the outline is the grade's.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

# Core clock at SS 0.63 V 100 C with 5% OCV
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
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

# Outline at 62% starting utilization at 1.3:1, by the grade's rule from the frozen RTL's first
# synthesis (core 160.704 x 123.660 um, die 162.864 x 125.820 um)
[[goal]]
figure = "die_area_um2"
max = 20492
