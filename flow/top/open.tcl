# Views read by every top stage

read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS [list $::env(TOP_SHARD_LEF)]] {
    read_lef $lef_file
}
foreach lib_file $LIB_FILES {
    read_liberty $lib_file
}

# Without its view the partition is a box with pins and no arcs
if {$::env(TOP_SHARD_LIB) ne "none"} {
    read_liberty $::env(TOP_SHARD_LIB)
}
set_dont_use $DONT_USE_CELLS
