# Routing of halley_dec

set clock_tree_built 1
source flow/read_layout.tcl
source flow/settings/route.tcl
source flow/checks.tcl
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
protect_node_addresses
protect_ports

# Route globally
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/route_congestion.rpt

# Stop on overflow
# The report lists each gcell edge whose demand passes the capacity left after the adjustment, which is a reserve for detailed routing. An edge counts as overflow only where the demand also passes the least number of tracks that this capacity implies.
set report [open $::env(REPORT_DIR)/route_congestion.rpt]
set adjusted 0
set overflow 0
foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
  incr adjusted
  if {$usage > ceil($capacity / (1.0 - $routing_adjustment))} {
    incr overflow
  }
}
close $report
puts "route: $adjusted gcell edges over the adjusted capacity, $overflow over the real capacity"
if {$overflow > $overflow_limit} {
  error "global routing left overflow"
}

# Judge timing on the global routes and repair it
estimate_parasitics -global_routing
report_corners groute
global_route -start_incremental
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners groute_repaired
count_hold_buffers groute_repaired
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < $route_wns_floor} {
  error "setup is too far from closure to start detailed routing"
}

# Check antennas
# The kit's technology LEF states no antenna rules and it has no diode cell, so the check counts the faults and nothing can be repaired.
set antennas [check_antennas -report_file $::env(REPORT_DIR)/route_antennas.txt]
puts "antenna: $antennas nets over the antenna ratios"
if {$antennas > 0} {
  error "antenna violations that no cell of the kit can repair"
}

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set report [open $::env(REPORT_DIR)/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations router violations after detailed routing"
if {$violations > 0} {
  error "detailed routing left violations"
}

# Check the routed design
count_cells route
check_macros
check_supplies
check_tree_endpoints

# Save the routes and their netlist
write_def $::env(STAGE_OUTPUT)
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file rootname $::env(STAGE_OUTPUT)].v
