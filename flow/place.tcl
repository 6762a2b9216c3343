# Detailed placement and repair of halley_dec

source flow/read_design.tcl
source flow/checks.tcl
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer every port
buffer_ports
protect_ports

# Build the trees of the scan enable and the core reset by place
source flow/trees.tcl
build_tree [buffered_port_net scan_en] scan_enable $tree_inverter_cell $tree_leaf_cell $tree_leaf_bin $tree_upper_cell $tree_upper_bin
build_tree [driven_net u_core_reset_sync.u_bypass] core_reset $tree_inverter_cell $tree_leaf_cell $tree_leaf_bin $tree_upper_cell $tree_upper_bin

# Repair slew, capacitance and fan-out
repair_design

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(REPORT_DIR)/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORT_DIR)/place_hold.txt
report_tns > $::env(REPORT_DIR)/place_summary.txt
report_worst_slack -max >> $::env(REPORT_DIR)/place_summary.txt
report_worst_slack -min >> $::env(REPORT_DIR)/place_summary.txt
report_design_area >> $::env(REPORT_DIR)/place_summary.txt
set wns [sta::worst_slack -max]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "timing: the placement target of $wns_target ps is [expr {$wns >= $wns_target ? {met} : {missed}}]"

# Check the placed design
check_macros
check_supplies
check_endpoints

# Save the placement and its netlist
write_def $::env(STAGE_OUTPUT)
write_verilog -remove_cells $tap_cell [file rootname $::env(STAGE_OUTPUT)].v
