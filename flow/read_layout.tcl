# Read the kit at both corners and a placed stage

source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set_thread_count $::env(THREADS)

# Read the views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the slow and the fast corner
# The SRAMs have a typical view only, so the same file serves both corners.
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}

# Read the last stage
read_def $::env(STAGE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints and wire values
# A stage behind the clock trees sets clock_tree_built first, so the port budgets count from the trees' mean arrival.
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Connect the supplies of every cell, new ones too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
