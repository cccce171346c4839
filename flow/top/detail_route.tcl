# Top detailed routing

source flow/settings/top.tcl
set corners {slow fast}
source flow/top/open_corners.tcl
source flow/shard/report_slack.tcl
set build $::env(TOP_BUILD)
source flow/stages/detail_route.tcl

# Shift-mode skew at the shards' clock pins, extracted
source flow/top/clock_balance.tcl
report_shift_pins $reports/final_shift_pins.txt
