# Kit-update ECO settings, read after the level's own

# Inputs written by make eco: the scaled router RC, the scaled extraction
# rules and the banned cells
set ECO_KIT_DIR $::env(ECO_KIT_DIR)
set ECO_ROUTER_RC $ECO_KIT_DIR/setRC.tcl
set ECO_RCX_RULES $ECO_KIT_DIR/rcx_patterns.rules
set ECO_BANNED_CELLS $ECO_KIT_DIR/banned_cells.tcl

# Repair targets on the extracted layout (ps)
# The frozen shard signs off at +68.6 ps of setup at SS and the top at
# +48.9 ps, so setup repair only acts where the new wires took more than
# that. Hold is repaired at the ends that miss the margin and nowhere
# else. The shard keeps 8 ps, because flat timing reads hold inside a
# shard 4 to 6 ps worse than the shard alone. The top keeps its own
# margin for the extracted layout.
set ECO_SETUP_MARGIN 10
dict set ECO_HOLD_MARGIN syn_shard 8
dict set ECO_HOLD_MARGIN syn_admit 2
