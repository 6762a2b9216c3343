# Halley-DEC constraints for the layout flow

source constraints/func.sdc

# Test pins
# scan_en and test_mode are left free here, so that the shift paths and the reset bypass are timed and repaired at the functional clocks. The mode files hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 500 [get_ports {scan_en test_mode}]
