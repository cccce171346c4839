# Views and timing scenes of the stages that time several corners

read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef_file
}

# The SRAM view is the same file at every corner and is read once
foreach corner $corners {
    foreach lib_file [dict get $CORNER_LIBS $corner] {
        if {$lib_file ni $ADDITIONAL_LIBS || $corner eq [lindex $corners 0]} {
            read_liberty $lib_file
        }
    }
}

# Scenes of one mode, one for each corner, named MODE_CORNER
proc define_mode_scenes {mode} {
    global corners CORNER_LIBS
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $CORNER_LIBS $corner]
    }
}
