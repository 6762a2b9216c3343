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

# Ports that the specification gives no budget
# The tester moves scan_in half a period after the edge and samples scan_out half a period before the next one.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [50, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0, 50]
load_ff = 4.0

# The resets enter reset synchronizers and are bounded by a maximum delay.
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]

# Shift mode times every port from the tester as scan_in and scan_out, with the loads of the functional mode.
[[timing.port]]
name = "corr_*"
modes = ["shift"]
input_pct = [50, 50]
output_pct = [0, 50]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [50, 50]
output_pct = [0, 50]
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains are stitched by location after global placement"

# Power
[power]
workload = "test=workload"
