# Shard kit-update ECO

source flow/settings/shard.tcl
set corners {slow fast}
source flow/shard/open_corners.tcl
source flow/shard/report_slack.tcl
set level syn_shard
set start $::env(ECO_START)
set build $::env(ECO_OUT)
source flow/stages/kit_eco.tcl
