# Dunegrass-DGR slice: sign-off configuration
include = "signoff/dgr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dgr.v"
def = "build/layout/6_eco.def"
gds = "build/layout/6_eco.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/dgr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgr_shift.sdc"]

# Hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"

# Power at the workload, at least 20 % below the base of release 1.2 (62.8 mW)
[[goal]]
figure = "power_mw"
max = 50.2

# Clocks, resets and scan enable: drivers and loads only
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Functional ports keep their budgets in shift
[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan ports in func sit on the result-port budget of clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Reserved request bits
[[allow]]
what = "unread_input"
names = ["req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]",
         "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "bits 127 to 117 of the request word are reserved and ignored, so they are not registered"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronised into both clock domains by two flops and used as a synchronous reset"

# Kernel handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_register_unit.kernel_request_q", "u_engine.u_kernel.kernel_acknowledge",
        "u_load_control.idle_q", "u_load_control.loading_q", "u_load_control.tile_loaded_q",
        "u_point_generator.error_q", "u_engine.u_weight.clipped_q"]
reason = "the kernel request and acknowledge are four-phase handshake levels; the status, error and saturation bits are quasi-static levels read by the register port"

# Held data of the kernel handshake
[[crossing]]
scheme = "qualified"
from = ["u_engine.u_kernel.kernel_read_data"]
reason = "read data is held from the acknowledge until the next read, and the register unit takes it only after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_unit.kernel_write", "u_register_unit.kernel_address", "u_register_unit.kernel_write_data"]
reason = "the access words are held from before the request rises until the acknowledge has fallen, and the kernel unit uses them only after the synchronised request"

# Coverage
[[coverage.exclude]]
module = "dgr_load_control"
text = ["default: begin"]
reason = "the state register holds one of its three codes from reset on, so the fourth code never occurs"

# Kernel writes against a cached phase pair
# Each of the four shadow words, and both words of a pair of one phase, is written with the block idle,
# among running passes, among passes held by the result port and at the pair's fetch. Every request
# taken after reg_ack must compute with the new word. Writes one address bit beside the pair must
# leave its results unchanged. A write to a cached word, a read and a write to another word, each raised
# across the fetch of a request on the idle block, may delay its result by one cycle at most.
[[extra_bench]]
top = "dgr_kernel_write_tb"
files = ["model/dgr_model_pkg.sv", "tests/dgr_kernel_write_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# Kernel request withdrawal
# The ports cannot show the withdrawal, so only the register unit's kernel_withdrawal assertion catches its loss.
[[fault]]
patch = "tests/faults/kernel_withdrawal.patch"
fails = "bench:run/test=resets"

# Refresh of a cached shadow word after a kernel write
# Only a request on the cached pair after the write's reg_ack shows the lost refresh, and only the kernel
# write bench sends one. Extra benches run in coverage and mutants alone, which stop with an error, not a
# failed item, when a run fails, so the fault is judged by the message of a coverage run on the copy.
[[fault]]
patch = "tests/faults/kernel_refresh_lost.patch"
command = "signoff run signoff/dgr.toml --only coverage -j 2 --out build/faults/kernel_refresh_lost"
says = "of dgr_kernel_write_tb does not pass"

# Fetch held by the refresh after a kernel write
# Only the kernel write bench raises a write to a cached word in the cycle of a fetch and times the
# request behind it, so this fault too is judged by the message of a coverage run on the copy.
[[fault]]
patch = "tests/faults/kernel_fetch_held_by_refresh.patch"
command = "signoff run signoff/dgr.toml --only coverage -j 2 --out build/faults/kernel_fetch_held_by_refresh"
says = "of dgr_kernel_write_tb does not pass"
