# Trees of the scan enable and the core reset

# Find the net behind a port's input buffer
proc buffered_port_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  error "tree: $port has no input buffer"
}

# Hang groups of pins on new buffers, one for each bin of the given size in um
# Each buffer stands at the centre of its pins and takes its input from the net that the pins leave. Its net takes
# another name than the buffer, since a netlist may not give a cell and a wire one name.
proc buffer_bins {net pins master bin_x bin_y prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "tree: no cell $master"
  }
  set bins [dict create]
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    dict lappend bins "[expr {int($x / $bin_x)}],[expr {int($y / $bin_y)}]" [list $iterm $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $bins {
    set buffer [odb::dbInst_create $block $cell "${prefix}_$index"]
    set out [odb::dbNet_create $block "${prefix}_net_$index"]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $out
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    $buffer setLocation [expr {round($sum_x / $count * $scale)}] [expr {round($sum_y / $count * $scale)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $out
    set input [$buffer findITerm A]
    $input connect $net
    lappend inputs $input
    incr index
  }
  return $inputs
}

# Take out the buffers and inverters that synthesis or a repair hung on a net, and give their loads back to it
# Loads that they gave the inverse go on a new net behind one inverter, whose name is returned with the count.
proc strip_repair_tree {net inverter_master label} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set loads {}
  set inverse_loads {}
  set repeaters {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {[BI][UN][FV]*} $master]} {
        lappend repeaters $inst
        set flip [string match INV* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$parity ^ $flip}]]
          }
        }
      } elseif {$parity} {
        lappend inverse_loads $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      set inner [$iterm getNet]
      if {[$iterm isOutputSignal] && $inner ne "NULL"} {
        $iterm disconnect
        foreach load [$inner getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $inner
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  set inverse "NULL"
  if {[llength $inverse_loads]} {
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] ${label}_inverse]
    set inverse [odb::dbNet_create $block ${label}_inverse_net]
    set driver [lindex [$net getITerms] 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set origin [[$driver getInst] getLocation]
    $inverter setLocation {*}$origin
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverse
    foreach iterm $inverse_loads {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $inverse
    }
  }
  return [list [llength $repeaters] $inverse]
}

# Hang a net's loads on leaf buffers by bin, and the leaf buffers on upper buffers
proc bin_tree {net label leaf_master leaf_bin upper_master upper_bin} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set leaves [buffer_bins $net $loads $leaf_master {*}$leaf_bin ${label}_leaf]
  set uppers [buffer_bins $net $leaves $upper_master {*}$upper_bin ${label}_upper]
  return [list [llength $loads] [llength $leaves] [llength $uppers]]
}

# Find the net that an instance drives
proc driven_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "tree: no instance $inst_name"
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  error "tree: $inst_name drives nothing"
}

# Build a two-level tree on a net in place of its buffers
# Repair alone strings the 20,000 loads of these nets on chains of small buffers with two loads each, so the tree is built by place first.
proc build_tree {net label inverter_master leaf_master leaf_bin upper_master upper_bin} {
  lassign [strip_repair_tree $net $inverter_master $label] removed inverse
  lassign [bin_tree $net $label $leaf_master $leaf_bin $upper_master $upper_bin] loads leaves uppers
  puts "scan: $label reaches $loads pins through $leaves leaf and $uppers upper buffers, in place of $removed buffers"
  if {$inverse ne "NULL"} {
    lassign [bin_tree $inverse ${label}_inverse $leaf_master $leaf_bin $upper_master $upper_bin] loads leaves uppers
    puts "scan: the inverse of $label reaches $loads pins through $leaves leaf and $uppers upper buffers"
  }
}
