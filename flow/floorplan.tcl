# Floorplan of halley_dec

source flow/read_design.tcl
source flow/checks.tcl
source flow/scan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the synchronizer stages that stay plain
set domains [register_domains]
set plain_stages [synchronizer_stages $domains $async_inputs]
puts "scan: [llength $plain_stages] synchronizer stages stay out of the chains"
foreach name $plain_stages {
  puts "  $name"
}

# Measure the cells as they will be after the scan swap
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName] $scan_twins]
  if {$twin ne "" && [plain_name $inst] ni $plain_stages} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die at 3:2 nearest the planned utilization
# Each height is a whole number of die steps with a margin of one step on every side, so rows, M4 tracks and sites all stay on their grids.
set logic_area [expr {$cell_area + $sram_area}]
set best_error 1.0
for {set steps 3} {$steps <= 400} {incr steps} {
  set height [expr {$steps * $die_step - 2 * $core_margin}]
  set width [expr {$steps * $die_step * $die_aspect - 2 * $core_margin}]
  set error [expr {abs($logic_area / $width / $height - $core_utilization)}]
  if {$error < $best_error} {
    set best_error $error
    set core_width $width
    set core_height $height
  }
}
puts [format "floorplan: 3:2 die nearest %.0f%% holds a core of %.2f x %.2f um" [expr {100 * $core_utilization}] $core_width $core_height]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $sram_area $die_width $die_height $core_width $core_height [expr {100 * $logic_area / $core_width / $core_height}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Swap the flops for scan flops
puts "scan: [swap_scan_flops $scan_twins $plain_stages] flops swapped"

# Find the macros by master and name
set posterior {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq "fakeram_256x64" && [regexp {gen_lane\[(\d+)\]\.u_post_bank} $name -> lane]} {
    dict set posterior $lane $inst
  } elseif {$master eq "fakeram_256x64" && [string match "*u_weight_bank*" $name]} {
    set weights $inst
  } elseif {$master eq "fakeram7_256x256" && [string match "*u_hist_bank*" $name]} {
    set history $inst
  } elseif {$master eq "fakeram_256x128" && [string match "*u_node_bank0*" $name]} {
    set node0 $inst
  } elseif {$master eq "fakeram_256x128" && [string match "*u_node_bank1*" $name]} {
    set node1 $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
foreach needed {weights history node0 node1} {
  if {![info exists $needed]} {
    error "no macro found for $needed"
  }
}
if {[dict size $posterior] > 2 * [llength $posterior_columns]} {
  error "[dict size $posterior] posterior banks need more columns than the settings give"
}

# Place the macros in core coordinates
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc snap {value step} {
  expr {$step * round($value / $step)}
}
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Put the posterior banks flush south and north in the west half, pins east
dict for {lane inst} $posterior {
  lassign [macro_size $inst] width height
  set x [snap [expr {$core_x0 + [lindex $posterior_columns [expr {$lane / 2}]] * $core_width}] $site_width]
  set y [expr {$lane % 2 ? $core_y1 - $height : $core_y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# Put the history bank flush south in the centre, pins east
lassign [macro_size $history] width height
set x [snap [expr {$core_x0 + $history_center * $core_width - $width / 2}] $site_width]
place_macro -macro_name [$history getName] -location [list $x $core_y0] -orientation MY

# Put the node banks flush north in the east half, pins facing across the find loop
lassign [macro_size $node0] width height
set x [snap [expr {$core_x0 + $node_left * $core_width}] $site_width]
place_macro -macro_name [$node0 getName] -location [list $x [expr {$core_y1 - $height}]] -orientation MY
set x [snap [expr {$x + $width + $node_gap}] $site_width]
place_macro -macro_name [$node1 getName] -location [list $x [expr {$core_y1 - $height}]] -orientation R0

# Put the weight bank flush south in the east half, pins west
set x [snap [expr {$core_x0 + $weight_left * $core_width}] $site_width]
place_macro -macro_name [$weights getName] -location [list $x $core_y0] -orientation R0

# Keep logic off the pin side of every macro
# The pins of these SRAMs are all on one edge on M4, and the strip beside it is left for their wires. The blockage is soft, so that the row-end cells that the taps bring may stand in it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  dict set macro_boxes [$inst getName] [list $x0 $y0 $x1 $y1]
  if {[$inst getOrient] eq "MY"} {
    soft_blockage $x1 $y0 [expr {min($x1 + $pin_keepout, $core_x1)}] $y1
  } else {
    soft_blockage [expr {max($x0 - $pin_keepout, $core_x0)}] $y0 $x0 $y1
  }
}

# Block the channel mouths beside the history bank softly
# Global placement keeps logic out of the open ends of the narrow channels around the 256x256, so the wires to its pins have room there. Repair may still put buffers in.
lassign [dict get $macro_boxes [$history getName]] hx0 hy0 hx1 hy1
set mouths 0
dict for {name box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  lassign [lsort -real [list [expr {min($x1, $hx1)}] [expr {max($x0, $hx0)}]]] gx0 gx1
  lassign [lsort -real [list [expr {min($y1, $hy1)}] [expr {max($y0, $hy0)}]]] gy0 gy1
  set apart_x [expr {$x1 <= $hx0 || $x0 >= $hx1}]
  set apart_y [expr {$y1 <= $hy0 || $y0 >= $hy1}]
  set ends {}
  if {$apart_x && $apart_y && $gx1 - $gx0 <= $history_channel && $gy1 - $gy0 <= $history_channel} {
    lappend ends [list $gx0 $gy0 $gx1 $gy1]
  } elseif {$apart_x && !$apart_y && $gx1 - $gx0 <= $history_channel} {
    if {$gy0 > $core_y0} {
      lappend ends [list $gx0 $gy0 $gx1 [expr {$gy0 + $history_mouth}]]
    }
    if {$gy1 < $core_y1} {
      lappend ends [list $gx0 [expr {$gy1 - $history_mouth}] $gx1 $gy1]
    }
  } elseif {$apart_y && !$apart_x && $gy1 - $gy0 <= $history_channel} {
    if {$gx0 > $core_x0} {
      lappend ends [list $gx0 $gy0 [expr {$gx0 + $history_mouth}] $gy1]
    }
    if {$gx1 < $core_x1} {
      lappend ends [list [expr {$gx1 - $history_mouth}] $gy0 $gx1 $gy1]
    }
  }
  foreach end $ends {
    soft_blockage {*}$end
    incr mouths
  }
}
puts "floorplan: $mouths soft blockages beside the history bank"

# Find the free spans of the edges
lassign [dict get $macro_boxes [[dict get $posterior 0] getName]] - - - l0_y1
lassign [dict get $macro_boxes [[dict get $posterior 1] getName]] - l1_y0
lassign [dict get $macro_boxes [[dict get $posterior [expr {[dict size $posterior] - 1}]] getName]] - - north_x1
lassign [dict get $macro_boxes [[dict get $posterior [expr {[dict size $posterior] - 2}]] getName]] - - south_x1
lassign [dict get $macro_boxes [$node0 getName]] n0_x0
lassign [dict get $macro_boxes [$weights getName]] w_x0
set west_span [list [expr {$l0_y1 + $macro_halo}] [expr {$l1_y0 - $macro_halo}]]
set north_span [list [expr {$north_x1 + $pin_keepout}] [expr {$n0_x0 - $pin_node_keepout}]]
set south_west_span [list [expr {$south_x1 + $pin_keepout}] [expr {$hx0 - $macro_halo}]]
set south_east_span [list [expr {$hx1 + $pin_keepout}] [expr {$w_x0 - $pin_keepout}]]
set east_span [list [expr {$core_y0 + $pin_corner_keepout}] [expr {$core_y1 - $pin_corner_keepout}]]

# Group the ports by edge
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
proc span_region {edge span} {
  format "%s:%.3f-%.3f" $edge {*}$span
}

# Pin the readout link west and the corrections east
set_io_pin_constraint -pin_names [port_names {ro_*}] -region [span_region left $west_span]
set_io_pin_constraint -pin_names [port_names {corr_*}] -region [span_region right $east_span]

# Pin the register port, its clock and reset north
set_io_pin_constraint -pin_names [port_names {cfg_* clk_cfg rst_cfg_n}] -region [span_region top $north_span]

# Pin the test ports south on both sides of the history bank
set_io_pin_constraint -pin_names [port_names {scan_in* scan_en test_mode}] -region [span_region bottom $south_west_span]
set_io_pin_constraint -pin_names [port_names {scan_out*}] -region [span_region bottom $south_east_span]

# Pin the core clock and reset at the south centre
# The history bank holds the middle of the south edge, so both pins stand at the end of the span just west of it. Each is forced onto the nearest track inside the die at the layer's own width, because a pin off its track or across the die edge breaks the routing rules.
set centre_x [expr {[lindex $south_west_span 1] - 0.48}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $centre_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_vertical -location [list [expr {$centre_x - 0.96}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_keepout \
  -min_distance $pin_pitch_tracks -min_distance_in_tracks

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the grid
# M1 and M2 carry the rails, M5 to M7 the straps, and M8 and M9 a mesh whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Reach the SRAMs' M4 supply pins from the M5 straps
set sram_masters [lsort -unique [lmap inst [concat [dict values $posterior] $history $node0 $node1 $weights] {
  [$inst getMaster] getName
}]]
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $strap_m5 width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Check the floorplan
check_macros
check_supplies
check_endpoints

# Save the floorplan
write_def $::env(STAGE_OUTPUT)
