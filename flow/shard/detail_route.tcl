# Shard detailed routing

source flow/settings/shard.tcl
set corners {slow fast}
source flow/shard/open_corners.tcl
source flow/shard/report_slack.tcl
set build $::env(SHARD_BUILD)
source flow/stages/detail_route.tcl
