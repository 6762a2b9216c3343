# Leakage recovery settings

# Flavours
# Each cell is tried at the flavours above its own, highest Vt first. The suffixes are the kit's, RVT, LVT and SLVT.
set vt_flavours {R L SL}

# Margins
# Recovery keeps the margins of the clock-tree stage's repair, cts_setup_margin at SS and hold_margin at FF, both in ps.
# An endpoint that repair left under the hold margin may not lose any of what it has.
set hold_tolerance 0.05
