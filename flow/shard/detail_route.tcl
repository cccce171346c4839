# Shard detailed routing

source flow/settings/shard.tcl
set corners {slow fast}
source flow/shard/open_corners.tcl
source flow/shard/report_slack.tcl
source flow/stages/check_limits.tcl
set build $::env(SHARD_BUILD)
source flow/stages/detail_route.tcl

# No pin over a slew or capacitance limit on the extracted layout
check_limits "detail route" $reports/final_limits.txt
