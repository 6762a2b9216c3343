# Halley-DEC sign-off configuration
include = ["signoff/halley_dec.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# Time-outs at twice the default, as in the recovered configuration: the single-threaded constraint audit of the
# closed layout took 48 minutes in release 1.0, and had not finished when the default's 60 minutes ran out in the
# first release run of release 1.1, with the other checks running beside it.
patience = 6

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
reason = "scan flops are swapped after the floorplan, and the chains are stitched by location after global placement and again in clock-leaf order after the clock trees"

# Runs beside the design file's twelve, which count for coverage and mutants
[[extra_bench]]
top = "halley_dec_tb"
files = ["tb/halley_dec_tb.sv"]
plusargs = ["+test=engine_rerooting", "+test=engine_step_count", "+test=engine_carry", "+test=engine_member_grandparent",
            "+test=engine_dense", "+test=engine_dense_resets", "+test=lanes_resync", "+test=monitor_saturation",
            "+test=stop_sweep"]

# Power
[power]
workload = "test=workload"

# Bump-site feed points, written by flow/power_sources.py (make power-sources)
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/halley_dec/power_sources.toml"

# Inputs read in part by design
# Each ancilla's syndrome LLR fills the low byte of its 16-bit slot, and only its sign is read as the hard
# syndrome bit (Specification, "Readout and rounds"): the low seven bits of each of the four slots are not read.
[[allow]]
what = "unread_input"
names = ["ro_data[0]", "ro_data[1]", "ro_data[2]", "ro_data[3]", "ro_data[4]", "ro_data[5]", "ro_data[6]",
         "ro_data[16]", "ro_data[17]", "ro_data[18]", "ro_data[19]", "ro_data[20]", "ro_data[21]", "ro_data[22]",
         "ro_data[32]", "ro_data[33]", "ro_data[34]", "ro_data[35]", "ro_data[36]", "ro_data[37]", "ro_data[38]",
         "ro_data[48]", "ro_data[49]", "ro_data[50]", "ro_data[51]", "ro_data[52]", "ro_data[53]", "ro_data[54]"]
reason = "only the sign of each ancilla's syndrome LLR is read; its low seven bits are unused by design"

# Outputs that are zero by design
# The correction link's beats use bits 0 to 80 alone, and the bits above them are zero in every beat (Halley-DEC
# interface, "Correction link"). Release 1.1 ties them to zero in place of the registers that held zero.
[[allow]]
what = "constant_output"
names = ["corr_data[81]", "corr_data[82]", "corr_data[83]", "corr_data[84]", "corr_data[85]", "corr_data[86]",
         "corr_data[87]", "corr_data[88]", "corr_data[89]", "corr_data[90]", "corr_data[91]", "corr_data[92]",
         "corr_data[93]", "corr_data[94]", "corr_data[95]", "corr_data[96]", "corr_data[97]", "corr_data[98]",
         "corr_data[99]", "corr_data[100]", "corr_data[101]", "corr_data[102]", "corr_data[103]", "corr_data[104]",
         "corr_data[105]", "corr_data[106]", "corr_data[107]", "corr_data[108]", "corr_data[109]", "corr_data[110]",
         "corr_data[111]", "corr_data[112]", "corr_data[113]", "corr_data[114]", "corr_data[115]", "corr_data[116]",
         "corr_data[117]", "corr_data[118]", "corr_data[119]", "corr_data[120]", "corr_data[121]", "corr_data[122]",
         "corr_data[123]", "corr_data[124]", "corr_data[125]", "corr_data[126]", "corr_data[127]"]
reason = "bits 81 to 127 of the correction link are zero in every beat by the interface; the registers that held them at zero were taken out"

# Crossings
# The register port's handshake crosses by two-stage synchronizers in each direction; its address, write
# data and read data are held stable while the handshake crosses and are taken on the synchronized edge.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.port_reset", "u_config_port.request", "u_config_registers.done", "u_config_registers.port_reset_seen"]
reason = "four-phase register-port handshake and the port-reset notice, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.stages"]
modes = ["func"]
reason = "register-port reset, asserted and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func"]
reason = "core reset, asserted and released through its three-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_port.request_write_data", "u_config_port.request_write", "u_config_port.request_address"]
to = ["u_config_registers.access_write_data", "u_config_registers.access_write", "u_config_registers.access_address"]
reason = "request fields held by the port from cfg_req until the acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.read_data"]
to = ["u_config_port.cfg_rdata"]
reason = "read data held from the access until the next request, taken on the synchronized done"
