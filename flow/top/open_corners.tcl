# Views and timing scenes of the top stages that time several corners

read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS [list $::env(TOP_SHARD_LEF)]] {
    read_lef $lef_file
}

# The shard's view of each corner is written beside the slow one
set shard_libs [dict create]
foreach {corner tag} $CORNER_TAGS {
    set shard_lib [string map [list _SS.lib _$tag.lib] $::env(TOP_SHARD_LIB)]
    if {![file exists $shard_lib]} {
        error "no $corner view of the shard: $shard_lib"
    }
    dict set shard_libs $corner $shard_lib
}
foreach corner $corners {
    dict lappend CORNER_LIBS $corner [dict get $shard_libs $corner]
}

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
