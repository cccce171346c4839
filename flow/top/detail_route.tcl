# Top detailed routing

source flow/settings/top.tcl
set corners {slow fast}
source flow/top/open_corners.tcl
source flow/shard/report_slack.tcl
set build $::env(TOP_BUILD)
source flow/stages/detail_route.tcl
