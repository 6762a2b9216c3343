# Halley-DEC sign-off configuration
include = "signoff/halley_dec.limits.toml"
design = "design.json"

[files]
synth = "build/halley_dec/1_synth.v"
def = "build/halley_dec/6_final.def"
gds = "build/halley_dec/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models with a plain write, in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched by location after global placement"

# Power
[power]
workload = "test=workload"
