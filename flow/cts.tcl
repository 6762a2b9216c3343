# Clock trees and timing repair of halley_dec

source flow/read_layout.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/scan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time the placement at both corners
estimate_parasitics -placement
report_corners place

# Take the SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocks them far ahead of the registers and costs hold buffers at every SRAM input. Each SRAM goes back onto the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# List the registers that share each SRAM's clock net
set registers {}
foreach root [lsort -unique [dict values $sram_clocks]] {
  foreach iterm [[$block findNet $root] getITerms] {
    set inst [$iterm getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
      continue
    }
    dict lappend registers $root [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}

# Build the trees of clk_core and clk_cfg
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $::env(REPORT_DIR)/cts_trees.txt

# Give each SRAM a clock buffer beside its pin, fed where the nearest register's leaf buffer is fed
# The SRAM clock pin loads 25 fF, as much as fifty register clock pins, so it takes the strongest tree buffer. With the leaf's own size (BUFx8) the SRAM pins arrived 12 to 32 ps after the registers at SS.
set sram_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set sram_buffers 0
dict for {name root} $sram_clocks {
  set sram [$block findInst $name]
  set iterm [$sram findITerm clk]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach entry [dict get $registers $root] {
    lassign $entry register clock_pin
    lassign [[$block findInst $register] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  lassign $best register clock_pin
  set leaf [[[$block findInst $register] findITerm $clock_pin] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  incr sram_buffers
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_buffers]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  set box [$sram getBBox]
  set side [expr {[$sram getOrient] eq "MY" ? [$box xMax] + $macro_halo * $dbu : [$box xMin] - ($macro_halo + 1.0) * $dbu}]
  $buffer setLocation [expr {round($side)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "clock: %s fed from %s through %s, beside %s" $name [$feed getName] [$buffer getName] $register]
}
global_connect

# Stitch the scan chains again in the order of the clock leaves
# Chains stitched by location before the trees joined flops on different leaves, and hold repair then buffered most of their direct links.
set core_chains [expr {$scan_chains - $scan_cfg_chains}]
set lengths [restitch_scan_chains [list clk_core $core_chains clk_cfg $scan_cfg_chains]]
global_connect
puts "scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Read the constraints again with the trees built
# The port budgets then count from the mean arrival of the registers' clocks.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built

# Repair setup at the slow corner and hold at both
protect_node_addresses
protect_ports
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells

# Legalize
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_corners cts
count_cells cts
count_hold_buffers cts

# Check the design with its trees
check_macros
check_supplies
check_tree_endpoints

# Save the trees and their netlist
write_def $::env(STAGE_OUTPUT)
write_verilog -remove_cells $tap_cell [file rootname $::env(STAGE_OUTPUT)].v
