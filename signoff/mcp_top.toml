include = ["signoff/mcp_top.limits.toml", "signoff/workload-$workload.toml"]
name = "mcp_top-$workload"
design = "design.json"
patience = 3

[vars]
workload = "func"

[files]
synth = "build/synth/mcp_top.synth.v"
def = "build/final/mcp_top.final.def"
gds = "build/final/mcp_top.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mcp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcp_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mcp_top.capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
