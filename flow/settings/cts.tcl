# Clock tree stage settings

# Clock wires
# Clock nets are estimated on M5, where the trees run, in place of the platform's blend of about 51 ohm/um.
set clock_wire_layer M5

# Trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30

# Repair
# Hold is padded to a margin at both corners, because extracted wires and the typical-only SRAM views leave the estimate short.
set cts_setup_margin 0
set hold_margin 15

# Hold padding
# The kit's delay cells give a small buffer's delay several times over for about twice its area, so fewer cells pad
# the same hold. The list of cells kept out bars them with the other small sizes; only hold repair takes them.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
