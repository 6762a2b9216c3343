# Floorplan stage settings

# Outline
# The die is 3:2 and its height a whole number of 2.16 um steps, the least common multiple of the row height and the M4 pitch, so the width lands on the site grid too.
set core_utilization 0.56
set die_aspect 1.5
set core_margin 2.16
set die_step 2.16
set site asap7sc7p5t
# Hold the outline of the frozen RTL
# The 3:2 die nearest 56% utilization of the frozen netlist (11,038.2 um2 of cells after the scan swap and 9,113.2 um2 of SRAMs) is 73 steps tall, so later netlists keep this floorplan.
set core_size {232.2 153.36}

# Scan swap
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set async_inputs {rst_core_n rst_cfg_n}

# Macros
# Positions are shares of the core width, and gaps, halos and keep-outs are in um.
set posterior_columns {0.0 0.26}
set history_center 0.5
set node_left 0.66
set node_gap 21.6
set weight_left 0.84
set macro_halo 2.16
set pin_keepout 4.32
set history_mouth 8.64
set history_channel 25.92

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 4.32
# Pins stand four tracks apart, and the register port keeps 21.6 um clear of the first node bank, since its wires
# to the engine otherwise crowd the strip above that bank.
set pin_pitch_tracks 4
set pin_node_keepout 21.6

# Power grid
# Each strap is width, spacing, pitch and offset in um. The vias from M6 to M7 and from M8 to M9 take wider cut pitches, since the default pitch breaks the kit's via spacing there.
# The M9 pitch is half the 50 um bump pitch, so that every bump pad of either rail stands over a strap of its own rail.
set rail_width 0.018
set strap_m5 {0.12 0.072 2.16 1.08}
set strap_m6 {0.288 0.096 4.32 1.08}
set strap_m7 {0.544 0.128 10.8 2.16}
# M8 pairs repeat every 10 um, a fifth of the bump pitch, and straddle the die's centre line, so that a pair runs under
# every bump row and each pad's feed points reach an M8 strap of their own rail. At 21.6 um the top row of VDD pads had
# no M8 strap under it, and the denser M8 also carries more current sideways to the west banks, which no VDD pad covers.
set strap_m8 {1.6 1.0 10.0 5.38}
set strap_m9 {1.6 1.0 25.0 4.32}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
