# Picture of a placed DEF, for openroad in offscreen mode

source flow/settings/shard.tcl
read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef_file
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef_file $::env(PICTURE_LEFS) {
        read_lef $lef_file
    }
}
read_def $::env(PICTURE_DEF)
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
