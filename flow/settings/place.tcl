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

# Repair
# The target is the placement budget in ps, reported by the stage.
set setup_margin 0
set wns_target -50
