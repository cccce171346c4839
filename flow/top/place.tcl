# Top global placement

source flow/settings/top.tcl
source flow/top/open.tcl
set build $::env(TOP_BUILD)

read_db $build/pdn.odb
read_sdc constraints/syn_admit.func.sdc
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -signal -layers $SIGNAL_WIRE_LAYERS

# Router settings of the level, where its tool needs any
if {[info exists ::env(ROUTER_SETUP)]} {
    source $::env(ROUTER_SETUP)
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The timing-driven passes weight nets but keep the netlist, so the cell
# area stays what the outline was sized for. Repair follows the stitch.
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
    -keep_resize_below_overflow $KEEP_RESIZE_BELOW_OVERFLOW

write_db $build/global_place.odb
write_def $build/global_place.def
