# Global routing and repair on the global routes, at either level

set reports $build/reports
file mkdir $reports

read_db $build/cts.odb
source flow/stages/open_modes.tcl
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GRT_LAYER_ADJUSTMENT

global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scene_slack $reports/global_route_slack_before_repair.txt

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Steps of the level that need the global routes and come before hold
# repair, where its script defines them
if {[info procs level_route_steps] ne ""} {
    level_route_steps
}
repair_timing -hold -hold_margin $HOLD_MARGIN
global_connect
detailed_placement
check_placement -verbose

# Overflow
# The router passes gcell edges over the derated capacity when the tracks
# beneath are free, and it keeps the congestion markers of earlier routes.
# The markers are cleared before the last route, so any that it leaves
# are overflow, and more than GRT_MARKER_LIMIT of them stop the stage.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set overflow_report [open $reports/global_route_overflow.txt w]
puts $overflow_report "gcell edges over capacity $overflow"
close $overflow_report
if {$overflow > $GRT_MARKER_LIMIT} {
    error "global route: $overflow gcell edges over capacity, see $reports/global_route_congestion_repair.rpt"
}
source flow/shard/check_supplies.tcl

# Timing on the global routes
estimate_parasitics -global_routing
report_scene_slack $reports/global_route_slack.txt
set all_scenes [lmap scene [sta::scenes] {$scene name}]
report_checks -path_delay max -scenes $all_scenes -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -scenes $all_scenes -group_path_count 10 -digits 1 > $reports/global_route_hold.txt
report_check_types -scenes $all_scenes -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_limits.txt
report_clock_skew -digits 1 > $reports/global_route_skew.txt
report_clock_skew -hold -digits 1 >> $reports/global_route_skew.txt
report_design_area > $reports/global_route_area.txt

write_guides $build/global_route.guide
write_db $build/global_route.odb
write_def $build/global_route.def
