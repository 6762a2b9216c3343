# Read the kit and the design

source flow/settings/floorplan.tcl
source flow/settings/place.tcl
set_thread_count $::env(THREADS)

# Read the views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}

# Read the netlist or the last stage
if {[file extension $::env(STAGE_INPUT)] eq ".def"} {
  read_def $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_TOP)
}

# Keep repair to the cells that synthesis may use
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints and wire values
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Connect the supplies of every cell, new ones too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
