# Routing stage settings

# Global routing
set routing_adjustment 0.25
set overflow_limit 0

# Routing starts only from a placement within this setup slack, in ps
set route_wns_floor -30

# Detailed routing
set route_iterations 64

# Fill
# Each Vt needs fillers of its own implant, so both flavors are listed.
set filler_cells {}
foreach flavor {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}
