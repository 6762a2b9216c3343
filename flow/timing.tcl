# Timing steps behind the clock trees

# Keep repair off the nets into the node banks' address pins, and off those between the pins and their selects
# The find loop has no room for hold buffers between the address select and the banks, so hold repair pads the register inputs ahead of the select instead.
proc protect_node_addresses {} {
  set count 0
  set inner 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "*u_node_bank*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match "addr_in*" [[$iterm getMTerm] getName]]} {
        set net [$iterm getNet]
        $net setDoNotTouch 1
        incr count
        # Keep the nets between the pin and its select too, through the inverters and buffers that stand there
        set driver [$net getFirstOutput]
        while {$driver ne "NULL"} {
          set cell [$driver getInst]
          set inputs {}
          foreach pin [$cell getITerms] {
            if {[$pin isInputSignal]} {
              lappend inputs $pin
            }
          }
          if {[[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL" || [llength $inputs] != 1} {
            break
          }
          set net [[lindex $inputs 0] getNet]
          if {$net eq "NULL"} {
            break
          }
          $net setDoNotTouch 1
          incr inner
          set driver [$net getFirstOutput]
        }
      }
    }
  }
  puts "timing: $count address nets of the node banks and $inner nets between them and their selects are kept out of repair"
}

# Keep the port nets and the reset bypass out of repair
# Each data port meets only its own buffer, and repair would otherwise rebuffer a reset port's net or remap the
# bypass cell of a reset synchronizer, which leaves the port feeding logic directly.
proc protect_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr count
    }
  }
  set bypasses 0
  foreach inst [$block getInsts] {
    if {[string match "*reset_sync.u_bypass" [$inst getName]]} {
      $inst setDoNotTouch 1
      incr bypasses
    }
  }
  puts "timing: $count port nets and $bypasses reset bypass cells are kept out of repair"
}

# Report setup and hold at each corner
proc report_corners {stage} {
  set report_dir $::env(REPORT_DIR)
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $total $hold]
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout} > $report_dir/${stage}_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
      > $report_dir/${stage}_hold_$corner.txt
  }
  report_clock_skew > $report_dir/${stage}_skew.txt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/${stage}_limits.txt
  report_design_area > $report_dir/${stage}_area.txt
}

# Count the standard cells
proc count_cells {stage} {
  set cells 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
      incr physical
    } else {
      incr cells
    }
  }
  puts "$stage: $cells cells, $physical taps and fillers"
}

# Stop on unconstrained timing endpoints, passing over idle inputs
# Once its delay counts from a reference pin, an input port that drives nothing is listed as an unconstrained endpoint, so such ports are named and left out.
proc check_tree_endpoints {} {
  set idle {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      lappend idle [$bterm getName]
    }
  }
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set faults {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Warning:*" $name] && $name ni $idle} {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "unconstrained timing endpoints"
  }
  puts "check: every endpoint is constrained; [llength $idle] input ports drive nothing"
}

# Count the hold buffers, and those whose buffer tree ends only at scan inputs
proc count_hold_buffers {stage} {
  set total 0
  set scan_only 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
      continue
    }
    incr total
    set nets [list [[$inst findITerm Y] getNet]]
    set pins {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[llength [$net getBTerms]]} {
        lappend pins port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set reader [$iterm getInst]
        if {[regexp {^hold\d+$} [$reader getName]]} {
          lappend nets [[$reader findITerm Y] getNet]
        } else {
          lappend pins [[$iterm getMTerm] getName]
        }
      }
    }
    if {[llength $pins] && [lsort -unique $pins] eq "SI"} {
      incr scan_only
    }
  }
  puts "timing: $stage $total hold buffers, $scan_only of them feed only scan inputs"
}
