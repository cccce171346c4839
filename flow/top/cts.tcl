# Top clock trees, timing repair at SS and FF, detailed placement

source flow/settings/top.tcl
set corners {slow fast}
source flow/top/open_corners.tcl
source flow/shard/report_slack.tcl
set build $::env(TOP_BUILD)

read_db $build/place.odb
set_dont_use $DONT_USE_CELLS

# Router settings of the level, where its tool needs any
if {[info exists ::env(ROUTER_SETUP)]} {
    source $::env(ROUTER_SETUP)
}

# The tree is built in functional mode alone. Shift mode joins for repair.
define_mode_scenes func
read_sdc -mode func [dict get $MODE_SDC func]
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -signal -layers $SIGNAL_WIRE_LAYERS
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_ROUTING_LAYERS

set block [ord::get_db_block]

# Trunks and the shards' trees, then the tree builder below the roots of
# the top's own registers. The gated branches are built first, so that the
# trees above them are balanced with their delay.
source flow/top/clock_trunk.tcl
set top_roots [build_clock_trunks]
set gated_nets [place_clock_gates]
detailed_placement
clock_tree_synthesis -max_skew $CTS_MAX_SKEW -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -clk_nets $gated_nets
clock_tree_synthesis -max_skew $CTS_MAX_SKEW -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -clk_nets $top_roots
source flow/stages/scan_reorder.tcl
detailed_placement

# Constraints again, now with the tree
# Port budgets count from the mean clock arrival at the registers, which
# the SDC reads once the tree is built.
set ::clock_tree_built 1
read_sdc -mode func [dict get $MODE_SDC func]
define_mode_scenes shift
read_sdc -mode shift [dict get $MODE_SDC shift]
set reports $build/reports
file mkdir $reports

# Clock arrivals that the tree leaves apart
source flow/top/clock_balance.tcl
estimate_parasitics -placement
report_shift_pins $reports/cts_shift_pins_before.txt
balance_top_registers
balance_shift_pins
balance_top_ring_registers

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
estimate_parasitics -placement

# Setup and hold repair, both modes at SS and FF
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN

# Port registers against their clock's mean, once repair has sized the
# tree's cells
estimate_parasitics -placement
balance_port_registers
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
source flow/shard/check_supplies.tcl

# Clock tree and timing after the tree
estimate_parasitics -placement
report_shift_pins $reports/cts_shift_pins.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
file delete -force $reports/cts_latency.txt
foreach corner $corners {
    report_clock_latency -scenes func_$corner -digits 1 >> $reports/cts_latency.txt
}
set all_scenes [lmap scene [sta::scenes] {$scene name}]
report_checks -path_delay max -scenes $all_scenes -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes $all_scenes -group_path_count 10 -digits 1 > $reports/cts_hold.txt
report_scene_slack $reports/cts_slack.txt
report_check_types -scenes $all_scenes -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_design_area > $reports/cts_area.txt

write_db $build/cts.odb
write_def $build/cts.def
