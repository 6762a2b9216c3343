# Synthesis of halley_dec

set_thread_count $::env(THREADS)

# Read the slow corner
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Restrict the cells
# Scan flops come only from the scan swap after the floorplan, so every flop maps to a DFFHQN cell, which has an SDFH twin.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Keep registers by name
# The equivalence check and the sign-off's RTL check pair registers by name, so none is joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module for a profile
# Logic is still optimized across the borders, and each cell is then given to the module that it came from.
if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE) ne ""} {
  set_keep_hierarchy -all -across
}

# Read the design
set parameters {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build the netlist
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Write results
report_results
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
