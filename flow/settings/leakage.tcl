# Leakage recovery settings

# Flavours
# Each cell is tried at the flavours above its own, highest Vt first. The suffixes are the kit's, RVT, LVT and SLVT.
set vt_flavours {R L SL}

# Margins
# Recovery keeps 10 ps of setup at SS and the clock-tree stage's hold_margin at FF, both in ps. With no setup margin
# the revised engine's recovered layout read -0.35 ps at sign-off on the path into head_weight, whose estimate here
# was 0 ps. An endpoint that repair left under the hold margin may not lose any of what it has.
set recovery_setup_margin 10
set hold_tolerance 0.05
