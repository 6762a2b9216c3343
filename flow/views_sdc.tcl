# Constraints of one mode as the timer reads them

source flow/read_corner.tcl

# Write the mode's constraints
# The written file names every reference pin and delay, so it reads no other file. The timing models take a copy
# without set_driving_cell, because a driver on the clock port would be counted into every arc of the model.
write_sdc $::env(STAGE_OUTPUT)
set source [open $::env(STAGE_OUTPUT)]
set model [open [file rootname $::env(STAGE_OUTPUT)]_model.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $model $line
}
close $source
close $model
puts "views: [file tail $::env(STAGE_OUTPUT)] written, $dropped driving cells left out of its model copy"
