# Shard detailed placement and placed timing

source flow/settings/shard.tcl
source flow/shard/open.tcl
set build $::env(SHARD_BUILD)

read_db $build/scan_stitch.odb
set_dont_use $DONT_USE_CELLS
read_sdc constraints/syn_shard.func.sdc
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Slew, load and fan-out repair, after the stitch has added the chain wires
# The scan enable is held at 0 by case analysis, which keeps it out of
# repair. It is freed for this one call so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair, with ideal clocks
repair_timing -setup
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
source flow/shard/check_supplies.tcl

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

# Worst paths, with their logic depth and unit
# Read from the full report: each cell of the data path has one line for
# its output pin, and the launching clock pin, the launching register and
# the endpoint have one each.
proc unit_of {pin_name} {
    set inst [lindex [split $pin_name /] 0]
    return [expr {[string first . $inst] > 0 ? [lindex [split $inst .] 0] : "syn_shard"}]
}
with_output_to_variable path_text { report_checks -path_delay max -group_path_count 30 -digits 1 }
set rows {}
foreach line [split $path_text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set cells -1
        set in_data 0
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    } elseif {[regexp {clock network delay} $line]} {
        incr in_data
    } elseif {[regexp {data arrival time} $line]} {
        set in_data 0
    } elseif {$in_data == 1 && [regexp {\s[\^v]\s+\S+\s+\(\S+\)$} $line]} {
        incr cells
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
        lappend rows [list $slack [expr {max(0, $cells - 2)}] $start $end [unit_of $start] [unit_of $end]]
    }
}
set summary [open $reports/place_paths.txt w]
puts $summary "slack_ps cells startpoint endpoint start_unit end_unit"
foreach row [lsort -real -index 0 $rows] {
    puts $summary [join $row " "]
}
close $summary

# Static drop estimate
# Each SRAM is charged the 4 mW that sign-off assumes, and the supply is fed
# at the M6 straps, which are the shard's pins. Cells are powered at SS, so
# the figure is an estimate against the 1% budget, not the sign-off value.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $PDN_MACRO_POWER_W
    }
}
set drop_report [open $reports/place_ir.txt w]
foreach {supply volts} [list VDD $PDN_SUPPLY_V VSS 0.0] {
    set_pdnsim_net_voltage -net $supply -voltage $volts
    with_output_to_variable drop_text { analyze_power_grid -net $supply -source_type STRAPS }
    puts $drop_report $drop_text
}
close $drop_report

# Unconstrained endpoints stop the flow
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    error "detail place: check_setup is not clean"
}

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
