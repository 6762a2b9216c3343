# Global placement and scan stitching of halley_dec

source flow/read_design.tcl
source flow/checks.tcl
source flow/scan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
set core_chains [expr {$scan_chains - $scan_cfg_chains}]
set lengths [stitch_scan_chains $scan_chains [list clk_core $core_chains clk_cfg $scan_cfg_chains] $scan_buffer]
global_connect
puts "scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Check the placed design
check_macros
check_supplies 0
check_endpoints

# Save the placement
write_def $::env(STAGE_OUTPUT)
