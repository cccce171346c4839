# Kit-update ECO settings, read after the level's own

# Inputs written by make eco: the scaled router RC, the scaled extraction
# rules and the banned cells
set ECO_KIT_DIR $::env(ECO_KIT_DIR)
set ECO_ROUTER_RC $ECO_KIT_DIR/setRC.tcl
set ECO_RCX_RULES $ECO_KIT_DIR/rcx_patterns.rules
set ECO_BANNED_CELLS $ECO_KIT_DIR/banned_cells.tcl

# Repair targets on the extracted layout (ps)
# The frozen layouts kept their setup margin for this update, so the ECO
# wins back what the new capacitance takes: every end below the frozen
# layout's worst setup slack, read in the same session with the rules it
# was closed with, is repaired up to it. The new RC took the shard from
# 60.1 to 51.1 ps and the top from 40.1 to 24.7 ps there. Hold is
# repaired at the ends that miss the margin and nowhere else. The shard
# keeps 8 ps, because flat timing reads hold inside a shard 4 to 6 ps
# worse than the shard alone. The top keeps its own margin for the
# extracted layout.
dict set ECO_HOLD_MARGIN syn_shard 8
dict set ECO_HOLD_MARGIN syn_admit 2
