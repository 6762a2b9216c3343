# Read the routed layout at one corner

source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/leakage.tcl
set_thread_count $::env(THREADS)

# Read the views of every flavour
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(ECO_CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}

# Read the layout and its wires
read_def $::env(STAGE_INPUT)
set clock_tree_built 1
read_sdc $::env(CORNER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
}
