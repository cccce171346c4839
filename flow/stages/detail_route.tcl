# Detailed routing, fill, and timing on extracted parasitics, at either level

set reports $build/reports
file mkdir $reports

file delete -force $reports/route_drc.rpt $reports/route_drc_first.rpt

read_db $build/global_route.odb
read_guides $build/global_route.guide
source flow/stages/open_modes.tcl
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

# Checks, database and extracted timing
source flow/stages/routed_finish.tcl
