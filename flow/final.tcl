# Final timing and views of halley_dec

set clock_tree_built 1
source flow/read_layout.tcl
source flow/settings/route.tcl
source flow/checks.tcl
source flow/timing.tcl
set final_root [file rootname $::env(STAGE_OUTPUT)]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_root.spef
read_spef $final_root.spef

# Report timing at both corners
report_corners final
count_cells final
count_hold_buffers final

# Check the final design
set antennas [check_antennas -report_file $::env(REPORT_DIR)/final_antennas.txt]
puts "antenna: $antennas nets over the antenna ratios"
if {$antennas > 0} {
  error "antenna violations in the final layout"
}
check_placement -verbose
check_macros
check_supplies
check_tree_endpoints

# Save the final layout, netlist and constraints
write_def $::env(STAGE_OUTPUT)
write_verilog -remove_cells [concat $tap_cell $filler_cells] $final_root.v
write_sdc $final_root.sdc
