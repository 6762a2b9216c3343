# Leakage recovery, hold at FF

source flow/read_corner.tcl
source flow/vt_swap.tcl
set start_limits [report_swap_state closed]

# Note the endpoints that repair left under the margin
set short [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  dict set short [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts "vt: [dict size $short] endpoints under the hold margin of $hold_margin ps in the closed layout"

# Apply the swaps that setup allows
set swaps [read_swaps $::env(SWAP_LIST)]
apply_swaps $swaps
set swapped [dict create]
foreach swap $swaps {
  dict set swapped [lindex $swap 0] $swap
}

# Undo swaps until every endpoint keeps its hold slack
# A higher Vt slows the data and helps hold, but a swapped flop can need more hold time, its clock pin loads its leaf
# differently, and a swapped load with a smaller input pin speeds up its driver. So the endpoint's own cell goes back
# first, then the swapped flops on its clock leaf, then those on the launching flop's leaf, whose clock then comes
# earlier, then the swapped loads along the path.
proc hold_misses {short} {
  global hold_margin hold_tolerance
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set floor $hold_margin
    if {[dict exists $short $endpoint]} {
      set floor [dict get $short $endpoint]
    }
    if {[get_property $path slack] < $floor - $hold_tolerance} {
      lappend misses $path
    }
  }
  return $misses
}

proc pin_cells {pins} {
  set names {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      lappend names [[sta::sta_to_db_inst $cell] getName]
    }
  }
  return $names
}

proc hold_suspects {path} {
  set endpoint [get_property $path endpoint]
  set suspects [pin_cells [list $endpoint]]
  foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -quiet -of_objects $endpoint] -filter "is_clock == 1"]] {
    lappend suspects {*}[pin_cells [get_pins -quiet -of_objects $net]]
  }
  foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $path startpoint]] -filter "is_clock == 1"]] {
    lappend suspects {*}[pin_cells [get_pins -quiet -of_objects $net]]
  }
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend suspects {*}[pin_cells [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]]
    }
  }
  return $suspects
}

set undone 0
set misses [hold_misses $short]
while {[llength $misses]} {
  set suspects {}
  foreach path $misses {
    lappend suspects {*}[hold_suspects $path]
  }
  set reverted 0
  foreach name $suspects {
    if {[dict exists $swapped $name]} {
      lassign [dict get $swapped $name] name master twin
      replace_cell $name $master
      dict unset swapped $name
      puts "vt: $name back to $master for hold"
      incr reverted
      incr undone
      break
    }
  }
  if {$reverted == 0} {
    error "[llength $misses] endpoints lose hold slack at FF, such as [get_full_name [get_property [lindex $misses 0] endpoint]], and no swapped cell is left near them"
  }
  set misses [hold_misses $short]
}
puts "vt: $undone swaps undone for hold at FF"

# Undo swaps that broke a limit at FF
set limits [report_swap_state "after hold"]
while {$limits > $start_limits} {
  set drivers [limit_drivers $swapped]
  if {[llength $drivers] == 0} {
    error "$limits limit violations at FF against $start_limits in the closed layout, and none on a swapped cell"
  }
  foreach name $drivers {
    lassign [dict get $swapped $name] name master twin
    replace_cell $name $master
    dict unset swapped $name
  }
  puts "vt: [llength $drivers] swaps undone for the limits at FF"
  set limits [report_swap_state limits]
}

write_swaps $::env(STAGE_OUTPUT) [dict values $swapped]
