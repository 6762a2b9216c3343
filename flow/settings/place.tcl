# Placement stage settings

# Layers
# Signals and clocks stay at or below M7, and M8 and M9 carry only the grid.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Global placement
set place_density 0.68

# Scan stitching
# The clk_cfg chains take the last indexes, as the constraints expect.
set scan_chains 16
set scan_cfg_chains 1
set scan_buffer BUFx2_ASAP7_75t_R

# Trees of the scan enable and the core reset
# Leaf bins of 8 x 8 um hold about 40 of the 20,000 loads of either net at the revised engine's density, and
# upper bins of 48 x 48 um about 30 leaf buffers.
set tree_inverter_cell INVx8_ASAP7_75t_R
set tree_leaf_cell BUFx4_ASAP7_75t_R
set tree_leaf_bin {8 8}
set tree_upper_cell BUFx12f_ASAP7_75t_R
set tree_upper_bin {48 48}

# Repair
# The target is the placement budget in ps, reported by the stage.
set setup_margin 0
set wns_target -50
