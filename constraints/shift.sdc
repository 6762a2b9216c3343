# Halley-DEC scan shift mode

# Clocks
# The tester drives both clock pins at 100 MHz during shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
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
# Every scan flop shifts, every clock gate is open and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {ro_ready cfg_ack cfg_rdata[*] scan_out[*]}]
set_load 10 [get_ports {corr_valid corr_data[*] corr_last}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Tester timing
# Every input arrives from the tester half a period after the clock edge, and every output must settle half a period before the next one. Chain 15 holds the clk_cfg registers and chains 0 to 14 the clk_core registers.
set core_inputs {ro_valid ro_data[*] ro_patch[*] ro_last corr_ready rst_core_n}
set core_outputs {ro_ready corr_valid corr_data[*] corr_last}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 5000 [get_ports $core_inputs]
set_input_delay {*}$core_outside -min 5000 [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 5000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outputs]
set_input_delay {*}$cfg_outside -max 5000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rst_cfg_n scan_in[15]}]
set_input_delay {*}$cfg_outside -min 5000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rst_cfg_n scan_in[15]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]

# Clock domain crossings
# The functional crossings still reach the unscanned first stages of the synchronizers during shift. Those stages are in no chain, so the crossings keep the functional bound of one core period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
