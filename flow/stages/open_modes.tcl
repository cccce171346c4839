# Cell rules, router settings, both modes' constraints and the platform's RC,
# once a stage after the clock tree has read its database

set_dont_use $DONT_USE_CELLS

# Router settings of the level, where its tool needs any
if {[info exists ::env(ROUTER_SETUP)]} {
    source $::env(ROUTER_SETUP)
}

set ::clock_tree_built 1
foreach mode {func shift} {
    define_mode_scenes $mode
    read_sdc -mode $mode [dict get $MODE_SDC $mode]
}
source $PLATFORM_DIR/setRC.tcl
