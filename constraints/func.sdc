# Halley-DEC functional mode

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x64/* fakeram_256x128/* fakeram7_256x256/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x64/* fakeram_256x128/* fakeram7_256x256/*}]

# Test pins
# Scan shift and the reset bypass are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {ro_ready cfg_ack cfg_rdata[*] scan_out[*]}]
set_load 10 [get_ports {corr_valid corr_data[*] corr_last}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Readout ingress on clk_core
set_input_delay {*}$core_outside -max 350 [get_ports {ro_valid ro_data[*] ro_patch[*] ro_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {ro_valid ro_data[*] ro_patch[*] ro_last}]
set_output_delay {*}$core_outside -max 350 [get_ports ro_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ro_ready]

# Corrections on clk_core
set_input_delay {*}$core_outside -max 400 [get_ports corr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports corr_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {corr_valid corr_data[*] corr_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {corr_valid corr_data[*] corr_last}]

# Register port on clk_cfg
set_input_delay {*}$cfg_outside -max 2000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports
# Chain 15 holds the clk_cfg registers and chains 0 to 14 the clk_core registers. scan_in arrives half a period after the clock edge, and scan_out must settle half a period before the next one.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 500 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 2000 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# Each reset pin is sampled on its own clock by the first stage of its reset synchronizer, for assertion and release alike, and reaches no other register while test_mode is low. The pins are driven from outside both clocks, so each gets a bound of one core period and no hold check.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Clock domain crossings
# clk_cfg and clk_core are asynchronous. Every crossing goes through a synchronizer or is held data that one qualifies, so it is bounded by one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
