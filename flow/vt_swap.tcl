# Vt swap steps

# Find each master's twins of higher Vt
# A twin must have the same outline, pins, pin shapes and metal obstructions, so that a swap needs no new placement
# or routing, and a Liberty cell at the loaded corner. Only the implant layers that mark the flavour may differ.
proc outline_of {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] [lsort $obstructions]]
}

proc find_twins {flavours} {
  set db [ord::get_db]
  set twins [dict create]
  set matched 0
  set differing {}
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> stem flavour] || [lsearch -exact $flavours $flavour] < 0} {
        continue
      }
      set higher {}
      foreach other [lrange $flavours 0 [expr {[lsearch -exact $flavours $flavour] - 1}]] {
        set twin [$db findMaster $stem$other]
        if {$twin eq "NULL" || [llength [get_lib_cells -quiet $stem$other]] == 0} {
          continue
        }
        if {[outline_of $twin] ne [outline_of $master]} {
          lappend differing "$name $stem$other"
          continue
        }
        lappend higher $stem$other
        incr matched
      }
      dict set twins $name $higher
    }
  }
  puts "vt: $matched master pairs have the same outline, pins and obstructions, [llength $differing] differ"
  foreach pair [lrange $differing 0 9] {
    puts "vt: pins differ, never swapped: $pair"
  }
  return $twins
}

# Find the cells that drive a clock net
proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

# Worst setup or hold slack through a cell's outputs
proc cell_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Name the endpoint of the worst path over every path group
proc worst_endpoint {kind} {
  set worst ""
  set least 1e30
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
    if {[get_property $path slack] < $least} {
      set least [get_property $path slack]
      set worst [get_full_name [get_property $path endpoint]]
    }
  }
  return $worst
}

# Read and write a swap list: instance, old master, new master
proc read_swaps {path} {
  set swaps {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend swaps [split $line \t]
    }
  }
  close $handle
  return $swaps
}

proc write_swaps {path swaps} {
  set handle [open $path w]
  puts $handle "# instance\tclosed master\trecovered master"
  foreach swap $swaps {
    puts $handle [join $swap \t]
  }
  close $handle
}

proc apply_swaps {swaps} {
  set block [ord::get_db_block]
  foreach swap $swaps {
    lassign $swap name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "the swap list does not match the layout at $name"
    }
    replace_cell $name $new
  }
  puts "vt: [llength $swaps] swaps applied"
}

# Count the cells, the limit violations and the worst slacks
proc report_swap_state {stage} {
  set counts [dict create]
  set timed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $timed $name]} {
      dict set timed $name [expr {![[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet $name]] > 0}]
    }
    if {[dict get $timed $name] && [regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "vt: %s setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations, cells by flavour %s" $stage \
    [sta::worst_slack -max] [sta::worst_slack -min] $limits $counts]
  return $limits
}

# Find the swapped cells that drive a net over its slew, capacitance or fanout limit
proc limit_drivers {swapped} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        if {[dict exists $swapped $cell]} {
          dict set drivers $cell 1
        }
      }
    }
  }
  return [dict keys $drivers]
}
