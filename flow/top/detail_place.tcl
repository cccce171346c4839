# Top detailed placement and placed timing

source flow/settings/top.tcl
source flow/top/open.tcl
set build $::env(TOP_BUILD)

read_db $build/scan_stitch.odb
read_sdc constraints/syn_admit.func.sdc
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -signal -layers $SIGNAL_WIRE_LAYERS

# Router settings of the level, where its tool needs any
if {[info exists ::env(ROUTER_SETUP)]} {
    source $::env(ROUTER_SETUP)
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Slew, load and fan-out repair, after the stitch has added the chain wires
# The scan enable is held at 0 by case analysis, which keeps it out of
# repair. It is freed for this one call so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair
# The spine and the chains carry wires of several hundred um that only
# buffering and sizing make fast enough, so the placed netlist is repaired
# before it is timed.
repair_timing -setup -setup_margin 0
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Placed timing at SS, ideal clocks
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_wns -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_worst_slack -min -digits 1 >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area > $reports/place_area.txt

# Worst paths with their depth and the units at both ends
set summary [open $reports/place_paths.txt w]
puts $summary "slack_ps depth startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack] {
    set depth 0
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [$pin is_driver]} {
            incr depth
        }
    }
    puts $summary [format "%.1f %d %s %s" [expr {[$path_end slack] * 1e12}] [expr {$depth - 1}] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $summary
set worst_ps [expr {[[lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack] * 1e12}]
puts [format "detail place: worst setup slack %.1f ps, target %d ps" $worst_ps $SETUP_TARGET_PS]

# Unconstrained endpoints stop the flow
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    error "detail place: check_setup is not clean"
}

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
