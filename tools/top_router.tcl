# Router settings of the top, sourced by each stage once the design is read

# The router buffers nets into and over the hardened shards against
# crosstalk, which no sign-off limit asks for (RSZ-9972). In run top-r5
# that took 7,896 buffers at global routing and 1,183 at placement, so
# these cures are turned off. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Hold repair of the ends that miss a margin, and of no others. Without
# -hold_missed_only the router also pads ends that meet the margin, which
# on the extracted top put in 10,750 cells for 26 ends that missed.
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# The trunks of the clock trees keep to the upper layers, and the wire
# estimates before routing take those layers too.
proc route_clock_trunk {nets} {
    global CLOCK_TRUNK_LAYERS
    set_net_routing -layers $CLOCK_TRUNK_LAYERS [get_nets $nets]
}
