# Detailed routing, fill, and timing on extracted parasitics, at either level

set reports $build/reports
file mkdir $reports

file delete -force $reports/route_drc.rpt $reports/route_drc_first.rpt

read_db $build/global_route.odb
read_guides $build/global_route.guide
set_dont_use $DONT_USE_CELLS
set ::clock_tree_built 1
foreach mode {func shift} {
    define_mode_scenes $mode
    read_sdc -mode $mode [dict get $MODE_SDC $mode]
}
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_ROUTING_LAYERS

# Fill
# Decap and filler cells go in before detailed routing, so that the router
# sees the decaps' M1 and keeps its wires clear of it.
filler_placement $FILL_CELLS
global_connect

detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# Instances named in the router's report
proc marked_instances {file_name} {
    set names {}
    if {![file exists $file_name]} {
        return $names
    }
    set drc_file [open $file_name]
    foreach line [split [read $drc_file] \n] {
        foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
            set name [string map {\\ {}} $name]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    close $drc_file
    return $names
}

# Markers at cell edges
# An M2 wire that ends at a cell edge can break the end-of-line keep-out
# of an M2 pin in the abutting cell, and the router then leaves the same
# marker in every start. Each cell named in a marker gets a site of room
# on both sides, and the nets around it are routed again.
set marked [marked_instances $reports/route_drc.rpt]
if {[llength $marked]} {
    puts "detail route: markers left at [join $marked {, }], cells moved and routed again"
    file rename -force $reports/route_drc.rpt $reports/route_drc_first.rpt
    global_route -start_incremental
    remove_fillers
    set_placement_padding -instances [get_cells $marked] -left 1 -right 1
    detailed_placement
    filler_placement $FILL_CELLS
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
}

# Antennas
# ASAP7 states no antenna rules, so this only confirms that none apply.
set antenna_count [check_antennas -report_file $reports/route_antenna.txt]

check_placement -verbose
source flow/shard/check_supplies.tcl

# Router markers left in the last report
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set drc_file [open $reports/route_drc.rpt]
    foreach line [split [read $drc_file] \n] {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $drc_file
}
set summary [open $reports/route_summary.txt w]
puts $summary "router markers $markers"
puts $summary "antenna violations $antenna_count"
close $summary

# The database is written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $FILL_CELLS $build/final.v

# Extracted timing
# ASAP7 has one set of extraction rules. The SPEF is read for each scene
# on its own, because one read for all left the fast corner's hold a few
# ps off.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $build/final.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build/final.spef
}

report_scene_slack $reports/final_slack.txt
set all_scenes [lmap scene [sta::scenes] {$scene name}]
report_checks -path_delay max -scenes $all_scenes -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes $all_scenes -group_path_count 10 -digits 1 > $reports/final_hold.txt
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count 3 -digits 1 > $reports/final_setup_$name.txt
    report_checks -path_delay min -scenes $name -group_path_count 3 -digits 1 > $reports/final_hold_$name.txt
}
report_check_types -scenes $all_scenes -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/final_skew.txt
file delete -force $reports/final_latency.txt
foreach corner $corners {
    report_clock_latency -scenes func_$corner -digits 1 >> $reports/final_latency.txt
}
report_design_area > $reports/final_area.txt
