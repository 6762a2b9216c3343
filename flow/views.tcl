# Views of the recovered layout at one corner

source flow/read_corner.tcl
set corner $::env(VIEW_CORNER)
set view_dir [file dirname $::env(STAGE_OUTPUT)]

# Head a written view with the target that writes it, in place of the writer's own stamp
proc mark_view {path opening closing} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub {^[^\n]*generated-by[^\n]*\n} $text {} text
  set handle [open $path w]
  puts -nonewline $handle "$opening Written by make views (flow/views.tcl) from the recovered layout. Do not edit.$closing\n$text"
  close $handle
}

# Extract the wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/$::env(DESIGN_TOP)_$corner.spef
read_spef $view_dir/$::env(DESIGN_TOP)_$corner.spef

# Write the timing model
# Only this corner's libraries are loaded, so the model's clock-to-output is this corner's own.
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $::env(STAGE_OUTPUT)
mark_view $::env(STAGE_OUTPUT) "/*" " */"
report_clock_latency > $view_dir/clock_latency_$corner.txt
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the abstract once
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  mark_view $::env(VIEW_LEF) "#" ""
}
