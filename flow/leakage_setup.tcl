# Leakage recovery, setup at SS

source flow/read_corner.tcl
source flow/vt_swap.tcl
set floor $recovery_setup_margin
set start [sta::worst_slack -max]
set start_limits [report_swap_state closed]
if {$start < $floor} {
  error [format "the closed layout misses setup at SS by %.1f ps" [expr {$floor - $start}]]
}

# List the cells that may change flavour
# Cells that drive a clock net stay as they are, so the trees keep their delays and skew.
set twins [find_twins $vt_flavours]
set clocked [clock_cells]
set candidates {}
set tree 0
set highest 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master] || [llength [get_lib_cells -quiet $master]] == 0} {
    continue
  }
  if {[dict exists $clocked [$inst getName]]} {
    incr tree
    continue
  }
  if {[llength [dict get $twins $master]] == 0} {
    incr highest
    continue
  }
  lappend candidates [list $inst [cell_slack $inst max]]
}
puts "vt: [llength $candidates] candidate cells, $highest already at the highest Vt, $tree clock-tree cells kept"

# Swap cells one at a time, the most slack first
# A swap stands only while setup at SS keeps the margin, and each refused one notes the endpoint that stopped it.
set swaps {}
set refused [dict create]
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set inst [lindex $candidate 0]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach twin [dict get $twins $master] {
    replace_cell $name $twin
    if {[sta::worst_slack -max] >= $floor} {
      lappend swaps [list $name $master $twin]
      break
    }
    dict lappend refused [worst_endpoint max] $name
    replace_cell $name $master
  }
}
puts "vt: [llength $swaps] cells swapped, [llength [concat {*}[dict values $refused]]] refusals at [dict size $refused] endpoints"

# Undo swaps that broke a slew, capacitance or fanout limit
# A weaker flavour drives the same load more slowly, so a net that met its limits may no longer.
set limits [report_swap_state "after setup"]
while {$limits > $start_limits} {
  set swapped [dict create]
  foreach swap $swaps {
    dict set swapped [lindex $swap 0] $swap
  }
  set drivers [limit_drivers $swapped]
  if {[llength $drivers] == 0} {
    error "$limits limit violations against $start_limits in the closed layout, and none on a swapped cell"
  }
  foreach name $drivers {
    lassign [dict get $swapped $name] name master twin
    replace_cell $name $master
    dict unset swapped $name
  }
  set swaps [dict values $swapped]
  puts "vt: [llength $drivers] swaps undone for the limits"
  set limits [report_swap_state limits]
}

# Write the swaps and what stopped the others
write_swaps $::env(STAGE_OUTPUT) $swaps
set stops {}
dict for {endpoint names} $refused {
  lappend stops [list [llength $names] $endpoint [join [lrange $names 0 2] " "]]
}
set handle [open $::env(REPORT_DIR)/leakage_refused.txt w]
puts $handle "# refused swaps, endpoint of the worst path after the trial, some of the cells"
foreach stop [lsort -integer -decreasing -index 0 $stops] {
  puts $handle [join $stop \t]
}
close $handle
