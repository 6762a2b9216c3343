# Halley-DEC decoder limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed cells; the placed count is measured by the project
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Readout link from the adjacent discriminator
[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Correction link to the frame tracker one block away
[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAM power for the IR analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 6.0

# Workload throughput and latency
[[goal]]
figure = "bench_round_update_cycles"
max = 483

[[goal]]
figure = "bench_window_cycles"
max = 660

[[goal]]
figure = "bench_ancilla_latency_cycles"
max = 9

# A window that ends at the step limit or a list limit has not finished; the workload run prints FIGURE window_overruns
[[goal]]
figure = "bench_window_overruns"
max = 0

# Outline fixed at RTL freeze: a 3:2 die at 56% starting utilization of the frozen netlist (20,151 um2 of cells after the scan swap and SRAMs) is about 237.7 x 158.5 um
[[goal]]
figure = "die_area_um2"
max = 37700
