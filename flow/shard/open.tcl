# Views read by every shard stage

read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef_file
}
foreach lib_file [concat $LIB_FILES $ADDITIONAL_LIBS] {
    read_liberty $lib_file
}
