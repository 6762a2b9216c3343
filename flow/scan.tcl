# Scan swap and stitching

# Map each register to its clock
proc register_domains {} {
  set domains {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -clock $name -cells -edge_triggered] {
      dict set domains [get_full_name $cell] $name
    }
  }
  return $domains
}

# Give an instance's name as the timer spells it
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Tell buffers and inverters, whose only signal pins are A and Y
proc is_repeater {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  expr {[lsort $pins] eq {A Y}}
}

# Find the cell or port that drives a net, through buffers and inverters
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [net_source [$input getNet]]
        }
      }
    }
    return [list inst $inst]
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return {}
}

# List the pins and ports that a net reaches, through buffers and inverters
proc net_readers {net} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend readers {*}[net_readers [$output getNet]]
        }
      }
    } else {
      lappend readers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend readers $bterm
    }
  }
  return $readers
}

# List the synchronizer stages that stay out of the chains
# A stage starts at a foreign register or an asynchronous input. Every stage but the last feeds only the next one, and stays a plain flop so that it feeds nothing else.
proc synchronizer_stages {domains async_inputs} {
  set block [ord::get_db_block]
  set stages {}
  dict for {name clock} $domains {
    set inst [$block findInst $name]
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    lassign [net_source [$data getNet]] kind source
    if {$kind eq "port"} {
      set foreign [expr {$source in $async_inputs}]
    } elseif {$kind eq "inst"} {
      set source_name [plain_name $source]
      set foreign [expr {[dict exists $domains $source_name] && [dict get $domains $source_name] ne $clock}]
    } else {
      set foreign 0
    }
    if {!$foreign} {
      continue
    }
    set stage $inst
    while {1} {
      set output [$stage findITerm QN]
      set readers [net_readers [$output getNet]]
      if {[llength $readers] != 1 || [[lindex $readers 0] getTypeName] ne "dbITerm"} {
        break
      }
      set reader [lindex $readers 0]
      set next [$reader getInst]
      if {[[$reader getMTerm] getName] ne "D" || ![dict exists $domains [plain_name $next]]} {
        break
      }
      lappend stages [plain_name $stage]
      set stage $next
    }
  }
  return [lsort -unique $stages]
}

# Give the scan twin of a flop, or nothing
proc scan_twin {master_name twins} {
  foreach {plain scan} $twins {
    if {[string match "${plain}_*" $master_name]} {
      return [string replace $master_name 0 [expr {[string length $plain] - 1}] $scan]
    }
  }
  return ""
}

# Swap plain flops for scan flops with the enable on scan_en
# Each scan input takes its own flop's output until the chains are stitched after global placement, so that no check pin is left without a timed path.
proc swap_scan_flops {twins keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName] $twins]
    set name [$inst getName]
    if {$twin eq "" || [plain_name $inst] in $keep} {
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr count
  }
  return $count
}

# Order a strip of flops up its west half and down its east half
# Both ends of the chain then lie at the south edge, where the scan ports are.
proc strip_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  concat $up $down
}

# Give a pin a net, making one if it has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops of each clock into chains by location
proc stitch_scan_chains {chains domain_chains buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set domains [register_domains]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name $inst]
    if {![dict exists $domains $name]} {
      error "scan flop $name has no clock"
    }
    lassign [$inst getLocation] x y
    dict lappend flops [dict get $domains $name] [list $inst $x $y]
  }

  # Share the chains among the clocks
  set first 0
  set lengths {}
  dict for {clock count} $domain_chains {
    if {![dict exists $flops $clock]} {
      error "no scan flop on $clock"
    }
    set indexes {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      lappend indexes [list $chain [lindex [$bterm getFirstPinLocation] 1]]
    }
    set indexes [lsort -integer -index 1 $indexes]
    incr first $count

    # Cut the clock's flops into strips of equal count from west to east
    set members [lsort -real -index 1 [dict get $flops $clock]]
    set total [llength $members]
    for {set strip 0} {$strip < $count} {incr strip} {
      set start [expr {$strip * $total / $count}]
      set end [expr {($strip + 1) * $total / $count - 1}]
      set chain [lindex $indexes $strip 0]
      set order [strip_order [lrange $members $start $end]]

      # Link scan_in, the flops and scan_out
      set port [$block findBTerm "scan_in\[$chain\]"]
      set previous [$port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
      }
      foreach entry $order {
        set inst [lindex $entry 0]
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
      }
      set port [$block findBTerm "scan_out\[$chain\]"]
      set output [$port getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          $iterm disconnect
          if {![string match "TIE*" [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] was driven by [$tie getName]"
          }
          odb::dbInst_destroy $tie
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      lassign [[lindex $order end 0] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "scan: chain $chain holds [llength $order] flops on $clock"
      lappend lengths [llength $order]
    }
  }
  return $lengths
}

# Follow a chain's input port through its buffers to the net that reaches the first scan input
proc chain_head_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_repeater [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "$port_name reaches no scan input"
}

# Follow a chain's output port back through the buffers that serve it alone, to the input pin where the chain ends
# The walk stops at a net with other readers, since repair may have fed the output buffer from an inverter of the logic, and moving that inverter's input would change the function.
proc chain_tail_pin {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set tail ""
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match "SDFH*" [[$inst getMaster] getName]] && $tail ne ""} {
      return $tail
    }
    if {![is_repeater $inst]} {
      break
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers > 1 || [llength [$net getBTerms]]} {
      return $tail
    }
  }
  error "$port_name is not driven by a scan flop through buffers"
}

# Remove the buffers left driving nothing, and their nets, except on the nets kept
proc remove_idle_repeaters {nets keep} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $keep || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers || $driver eq "" || ![is_repeater $driver]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Stitch the scan flops of each clock again in the order of their clock leaves
# Run after the clock trees and before hold repair. Flops that share a leaf net follow each other, so that most links see almost no skew and need no hold buffer. Each clock's leaves are cut into strips of equal flop count from west to east, and each strip runs up its west half and down its east half, so that both ends of every chain stay at the south edge.
proc restitch_scan_chains {domain_chains} {
  set block [ord::get_db_block]
  set domains [register_domains]

  # Group the scan flops by clock and leaf
  set by_leaf {}
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name $inst]
    if {![dict exists $domains $name]} {
      error "scan flop $name has no clock"
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "scan flop $name has no clock net"
    }
    lassign [$inst getLocation] x y
    dict lappend by_leaf [list [dict get $domains $name] [$leaf getName]] [list $inst $x $y]
  }
  set leaves {}
  dict for {key members} $by_leaf {
    dict lappend leaves [lindex $key 0] [lindex $key 1] $members
  }

  # Find the ends of every chain before the links are cut
  set chain_count 0
  dict for {clock count} $domain_chains {
    incr chain_count $count
  }
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set heads $chain [chain_head_net "scan_in\[$chain\]"]
    dict set tails $chain [chain_tail_pin "scan_out\[$chain\]"]
  }

  # Cut every scan link and drop the buffers that served only links
  set cut {}
  dict for {clock groups} $leaves {
    foreach {leaf members} $groups {
      foreach entry $members {
        set input [[lindex $entry 0] findITerm SI]
        set net [$input getNet]
        if {$net ne "NULL"} {
          $input disconnect
          lappend cut $net
        }
      }
    }
  }
  dict for {chain tail} $tails {
    lappend cut [$tail getNet]
    $tail disconnect
  }
  puts "scan: [remove_idle_repeaters [lsort -unique $cut] [dict values $heads]] buffers on the old links removed"

  # Share the chains among the clocks
  set first 0
  set lengths {}
  dict for {clock count} $domain_chains {
    if {![dict exists $leaves $clock]} {
      error "no scan flop on $clock"
    }
    set indexes {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      lappend indexes [list $chain [lindex [$bterm getFirstPinLocation] 1]]
    }
    set indexes [lsort -integer -index 1 $indexes]
    incr first $count

    # Order the leaves from west to east by their mean position, each leaf's flops from west to east
    set groups {}
    set total 0
    foreach {leaf members} [dict get $leaves $clock] {
      set sum_x 0.0
      foreach entry $members {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
      }
      lappend groups [list $leaf [expr {$sum_x / [llength $members]}] [lsort -real -index 1 $members]]
      incr total [llength $members]
    }
    set groups [lsort -real -index 1 $groups]

    # Cut the leaves into strips of equal flop count, splitting the leaf at each cut
    set strips {}
    set strip {}
    set filled 0
    set strip_index 0
    set size [expr {$total / $count + ($strip_index < $total % $count)}]
    foreach group $groups {
      lassign $group leaf - members
      while {[llength $members]} {
        set take [expr {min([llength $members], $size - $filled)}]
        lappend strip [list $leaf [lrange $members 0 [expr {$take - 1}]]]
        set members [lrange $members $take end]
        incr filled $take
        if {$filled == $size} {
          lappend strips $strip
          set strip {}
          set filled 0
          incr strip_index
          set size [expr {$total / $count + ($strip_index < $total % $count)}]
        }
      }
    }

    # Run each strip's leaves up its west half and down its east half
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $indexes $index 0]
      set parts {}
      foreach part [lindex $strips $index] {
        lassign $part leaf members
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
          set sum_x [expr {$sum_x + [lindex $entry 1]}]
          set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        lappend parts [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      }
      if {[llength $parts] == 1} {
        set members [lindex $parts 0 0]
        set half [expr {[llength $members] / 2}]
        set parts [list [list [lrange $members 0 [expr {$half - 1}]] 0 0] [list [lrange $members $half end] 1 0]]
      }
      set order {}
      set half [expr {[llength $parts] / 2}]
      set by_x [lsort -real -index 1 $parts]
      foreach part [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]] {
        lappend order {*}[lsort -real -index 2 [lindex $part 0]]
      }
      foreach part [lsort -real -decreasing -index 2 [lrange $by_x $half end]] {
        lappend order {*}[lsort -real -decreasing -index 2 [lindex $part 0]]
      }

      # Link the chain's input, its flops and its output buffer
      set previous [dict get $heads $chain]
      foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
      }
      set tail [dict get $tails $chain]
      $tail connect $previous
      lassign [[lindex $order end 0] getLocation] x y
      [$tail getInst] setLocation $x $y
      [$tail getInst] setPlacementStatus PLACED
      puts "scan: chain $chain holds [llength $order] flops on $clock over [llength [lindex $strips $index]] clock leaves"
      lappend lengths [llength $order]
    }
  }
  return $lengths
}
