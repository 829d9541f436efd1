# Dunegrass-DGR slice: sign-off configuration
include = "signoff/dgr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dgr.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/dgr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgr_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
