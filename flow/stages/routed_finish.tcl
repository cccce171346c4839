# Checks, database and extracted timing of a routed layout, at either level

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
