# Halley-DEC constraints for the layout flow

source constraints/func.sdc

# Test pins
# scan_en and test_mode are left free here, so that the shift paths and the reset bypass are timed and repaired at the functional clocks. The mode files hold them by case analysis.
# Their delays count from the clock edge at the port rather than from the trees' mean arrival, because the crossing bound into clk_cfg ignores clock latency but not the latency of a reference pin.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -max 500 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -min 500 [get_ports {scan_en test_mode}]
