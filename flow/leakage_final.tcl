# Leakage recovery, the recovered layout at SS

source flow/read_corner.tcl
source flow/vt_swap.tcl
set start_hold [sta::worst_slack -min]
report_swap_state closed

# Count the endpoints near the setup margin
proc near_margin {} {
  global cts_setup_margin
  set paths [find_timing_paths -path_delay max -slack_max [expr {$cts_setup_margin + 5}] -group_path_count 100000 -endpoint_path_count 1]
  return [llength $paths]
}
set closed_near [near_margin]

# Apply the swaps that both corners allow
set swaps [read_swaps $::env(SWAP_LIST)]
apply_swaps $swaps

# Stop on a setup or hold miss at SS
# Undoing a swap for hold at FF speeds its cell up, so setup can only gain, but it is read again here.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $cts_setup_margin} {
  error [format "the recovered layout misses setup at SS: WNS %.1f ps" $setup]
}
if {$hold < min($hold_margin, $start_hold) - $hold_tolerance} {
  error [format "the recovered layout loses hold at SS: WNS %.1f ps against %.1f ps closed" $hold $start_hold]
}
report_swap_state recovered
puts "vt: setup endpoints within 5 ps of the margin at SS: $closed_near closed, [near_margin] recovered"

# Report the paths that stop further swaps
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/leakage_setup_slow.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end > $report_dir/leakage_endpoints_slow.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/leakage_limits_slow.txt

# Save the recovered layout and netlist
# No cell moves and no wire changes, so the closed layout's parasitics still hold.
set final_root [file rootname $::env(STAGE_OUTPUT)]
write_def $::env(STAGE_OUTPUT)
write_verilog -remove_cells [concat $tap_cell $filler_cells] $final_root.v
