# Node-bank address paths

set corner $::env(CHECK_CORNER)
set_thread_count $::env(THREADS)

proc say {message} {
  puts "node-address: $message"
}

proc fail {message} {
  say "FAIL: $message"
  exit 1
}

# Read the views of one corner
if {![file exists $::env(STAGE_INPUT)]} {
  fail "no database at $::env(STAGE_INPUT)"
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
say "reading $::env(STAGE_INPUT) at the $corner corner"
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Find the address pins of both node banks
set address_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "*u_node_bank*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match "addr_in*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend address_pins $iterm
    }
  }
}
if {[llength $address_pins] != 16} {
  fail "found [llength $address_pins] connected address pins on the node banks, expected 16"
}

# Tell the cells that have one signal input, such as buffers, inverters and delay cells
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK CLKN}} {
      return 1
    }
  }
  return 0
}

proc is_hold_cell {inst} {
  expr {[string match "hold*" [$inst getName]] || [string match "HB*" [[$inst getMaster] getName]]}
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# Walk back from each pin to the address select
# The select is the first cell with more than one signal input, so whatever stands between it and the pin has one input. A hold cell there is a fault.
set faults 0
set selects {}
set between 0
foreach iterm $address_pins {
  set inst [driver_of $iterm]
  while {$inst ne "NULL" && ![is_register $inst] && [llength [signal_inputs $inst]] == 1} {
    incr between
    if {[is_hold_cell $inst]} {
      say "FAIL: [$inst getName] ([[$inst getMaster] getName]) is a hold cell between the address select and [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr faults
    }
    set inst [driver_of [lindex [signal_inputs $inst] 0]]
  }
  if {$inst eq "NULL" || [is_register $inst]} {
    fail "no address select drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set selects [$inst getName] [[$inst getMaster] getName]
}
say "[dict size $selects] select cells drive the 16 address pins, with $between single-input cells between them and the pins"

# Count the hold cells ahead of the select
# These sit in the find loop's logic between the launching registers and the select, and their delay counts against the loop's setup slack below.
set cone {}
set pending {}
foreach name [dict keys $selects] {
  lappend pending {*}[signal_inputs [$block findInst $name]]
}
while {[llength $pending] > 0} {
  set inst [driver_of [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$inst eq "NULL" || [dict exists $cone [$inst getName]] || [is_register $inst]} {
    continue
  }
  dict set cone [$inst getName] [[$inst getMaster] getName]
  lappend pending {*}[signal_inputs $inst]
}
set ahead {}
dict for {name master} $cone {
  if {[is_hold_cell [$block findInst $name]]} {
    lappend ahead "$name ($master)"
  }
}
say "figure: [dict size $cone] cells ahead of the select, of which [llength $ahead] hold cells[expr {[llength $ahead] ? ": [join $ahead {, }]" : ""}]"

# Time the pins at this corner
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  say "parasitics from $::env(CHECK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  say "parasitics estimated from the placement"
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst 1e9
set worst_pin ""
foreach iterm $address_pins {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    fail "the timer does not know [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set slack [get_property $pin slack_$check]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $kind path reaches [get_full_name $pin]"
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
say [format "figure: %s %s slack at the node-bank address pins %.1f ps (%s)" $corner $kind $worst $worst_pin]
if {$worst < 0} {
  say "FAIL: $kind slack below zero on a node-bank address pin"
  incr faults
}

if {$faults} {
  fail "$faults faults on the node-bank address paths at the $corner corner"
}
say "PASS: no hold cell between the address select and the pins, and $kind met at the $corner corner"
