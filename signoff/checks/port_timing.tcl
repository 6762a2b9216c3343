# Port timing of the routed block

set corner $::env(CHECK_CORNER)
set_thread_count $::env(THREADS)

proc say {message} {
  puts "port-timing: $message"
}

proc fail {message} {
  say "FAIL: $message"
  exit 1
}

# Read the layout at one corner with the constraints of the timing models
foreach path [list $::env(STAGE_INPUT) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file exists $path]} {
    fail "no file at $path"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
say "reading $::env(STAGE_INPUT) at the $corner corner"
read_def $::env(STAGE_INPUT)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Take the uncertainty out
# A timing model carries the block's own delays, and the top adds its own uncertainty.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Take the outputs' loads off
# The models' delay tables start at the pin's own capacitance, so an output with no load outside is read at the first
# column of its table and needs no interpolation.
set_load 0 [all_outputs]

# Worst path of a kind from or to a port, over the clock groups
proc worst_path {kind direction port} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind $direction $port -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[llength [get_property $path endpoint_clock]] == 0 || [get_property $path slack] > 1e20} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Measure each port against its clock at the clock pin
# An input bounded by a maximum delay, such as a reset, has no clock check in the block and is only listed.
# An input's setup is its data delay less the capture clock's arrival and the register's setup time, and its hold the
# other way round, with the launch edge at zero and the capture edge one period later. An output's clock-to-output is its arrival, late and early, with the clock edge at zero.
set rows {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  with_output_to_variable report { report_checks -path_delay max -from $port -format end }
  if {[string match "*group path delay*" $report]} {
    lappend rows [list [get_full_name $port] bounded - 0]
    continue
  }
  foreach kind {max min} name {setup hold} {
    set path [worst_path $kind -from $port]
    if {$path eq ""} {
      continue
    }
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set required [get_property $path required]
    set clock [get_property $path endpoint_clock]
    if {$kind eq "max"} {
      set edge [get_property $clock period]
      set value [expr {$arrival - $start + $edge - $required}]
    } else {
      set value [expr {$required - ($arrival - $start)}]
    }
    lappend rows [list [get_full_name $port] $name [get_full_name $clock] $value]
  }
}
# Read the outputs without on-chip variation
# The models hold nominal delays on their clock-to-output arcs, which the top derates as it does its own cells, while
# their setup and hold constraints are already derated.
unset_timing_derate
foreach port [all_outputs] {
  foreach kind {max min} name {clock_to_output clock_to_output_early} {
    set path [worst_path $kind -to $port]
    if {$path eq ""} {
      continue
    }
    set start_clock [get_property $path startpoint_clock]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend rows [list [get_full_name $port] $name [get_full_name $start_clock] $arrival]
  }
}

set handle [open $::env(CHECK_OUTPUT) w]
puts $handle "# port\tarc\tclock\tps"
foreach row $rows {
  puts $handle [format "%s\t%s\t%s\t%.3f" {*}$row]
}
close $handle
say "$corner: [llength $rows] port arcs measured"
