# Stage checks

# Stop on unconstrained timing endpoints
proc check_endpoints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  if {[string trim $report] ne ""} {
    puts $report
    error "unconstrained timing endpoints"
  }
  puts "check: every endpoint is constrained"
}

# Stop on a macro that is unplaced, turned, off its tracks, outside the core or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set pitch [[$tech findLayer M4] getPitch]
  set grid [$tech getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$y0 % $pitch != 0 || $x0 % $grid != 0} {
      lappend faults "$name is off the M4 tracks or the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "illegal macro placement"
  }
  puts "check: [expr {[llength $boxes] / 5}] macros are fixed, upright, on track and apart"
}

# Stop on a supply pin that is not on its net
# Cells that are placed but not yet legal touch no rail, so the grid alone is checked until detailed placement.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] supply pins are not on their nets"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "check: every supply pin is on its net and the grid is whole"
}
