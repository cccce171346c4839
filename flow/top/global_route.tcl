# Top global routing

source flow/settings/top.tcl
set corners {slow fast}
source flow/top/open_corners.tcl
source flow/shard/report_slack.tcl
set build $::env(TOP_BUILD)

# Shift-mode skew at the shards' clock pins, tuned on the global routes
source flow/top/clock_balance.tcl
proc level_route_steps {} {
    tune_shift_pins -global_routing
}

# Hold on the global routes, only where it misses
set HOLD_MARGIN $GRT_HOLD_MARGIN
source flow/stages/global_route.tcl
