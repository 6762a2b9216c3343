# Clock skew and insertion delay

source flow/settings/cts.tcl
set corner $::env(CHECK_CORNER)
set core_ports {ro_* corr_*}
set_thread_count $::env(THREADS)

proc say {message} {
  puts "clock-tree: $message"
}

proc fail {message} {
  say "FAIL: $message"
  exit 1
}

# Tell buffers and inverters, whose only signal pins are one input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

# Give the least, the mean and the largest of a list
proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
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

# Stop where the clock port still drives its sinks
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "the database has no clk_core net"
}
set direct 0
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
    incr direct
  }
}
if {$direct > 0} {
  fail "no clock tree in the given database: the clk_core port drives $direct sinks without a buffer"
}

# Time the trees without derates, so that arrivals are the trees' own
read_sdc $::env(MODE_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Sort the clock pins of clk_core
set clock_pins {}
set sram_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
    dict set sram_pins [get_full_name $pin] $arrival
  } else {
    dict set clock_pins [get_full_name $inst] $arrival
  }
}
if {[dict size $clock_pins] == 0 || [dict size $sram_pins] == 0} {
  fail "clk_core reaches [dict size $clock_pins] registers and [dict size $sram_pins] SRAMs"
}
say "clk_core reaches [dict size $clock_pins] registers and [dict size $sram_pins] SRAM clock pins"

# Find the registers at the readout and correction ports
set inputs [get_ports -filter "direction == input" $core_ports]
set outputs [get_ports -filter "direction == output" $core_ports]
set port_registers {}
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
  set name [get_full_name $inst]
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $name [dict get $clock_pins $name]
  }
}
if {[dict size $port_registers] == 0} {
  fail "no register found at the ports $core_ports"
}

# Report the insertion delay
lassign [spread [dict values $clock_pins]] all_low all_mean all_high
lassign [spread [dict values $port_registers]] port_low port_mean port_high
lassign [spread [dict values $sram_pins]] sram_low sram_mean sram_high
say [format "figure: %s insertion delay at all %d registers %.1f ps mean, %.1f to %.1f" $corner [dict size $clock_pins] $all_mean $all_low $all_high]
say [format "figure: %s insertion delay at %d port registers %.1f ps mean, %.1f to %.1f" $corner [dict size $port_registers] $port_mean $port_low $port_high]
say [format "figure: %s insertion delay at %d SRAM clock pins %.1f ps mean, %.1f to %.1f" $corner [dict size $sram_pins] $sram_mean $sram_low $sram_high]

# Judge the port registers' spread and each SRAM pin against the registers' mean
set faults 0
set port_skew [expr {$port_high - $port_low}]
set verdict [expr {$port_skew <= $clock_max_skew ? "pass" : "FAIL"}]
say [format "%s: %s skew at the port registers %.1f ps, at most %s" $verdict $corner $port_skew $clock_max_skew]
if {$verdict ne "pass"} {
  incr faults
}
dict for {name arrival} $sram_pins {
  set offset [expr {$arrival - $all_mean}]
  set verdict [expr {abs($offset) <= $clock_max_skew ? "pass" : "FAIL"}]
  say [format "%s: %s %s arrives %+.1f ps from the registers' mean, at most %s" $verdict $corner $name $offset $clock_max_skew]
  if {$verdict ne "pass"} {
    incr faults
  }
}
if {$faults} {
  fail "$faults of [expr {[dict size $sram_pins] + 1}] clock targets missed at the $corner corner"
}
say "PASS: port registers and SRAM clock pins within $clock_max_skew ps at the $corner corner"
