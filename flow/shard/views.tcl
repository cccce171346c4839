# Shard abstract and timing view at the corner named in VIEW_CORNER

source flow/settings/shard.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/shard/open_corners.tcl
set build $::env(SHARD_BUILD)
set views $build/views
file mkdir $views

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $views/syn_shard.views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set tag [dict get $CORNER_TAGS $corner]
write_timing_model -library_name syn_shard_$tag -cell_name syn_shard $views/syn_shard_$tag.lib

# The abstract is the same at every corner and is written once. The top
# crosses the shard on M7 only, so every layer that the shard uses is
# blocked over its whole outline.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/syn_shard.lef
}
