# Top kit-update ECO on the shard's ECO views

source flow/settings/top.tcl
set corners {slow fast}
source flow/top/open_corners.tcl
source flow/shard/report_slack.tcl
source flow/top/clock_balance.tcl
set level syn_admit
set start $::env(ECO_START)
set build $::env(ECO_OUT)

# The shards' clock pins in shift mode are levelled again when the
# shard's new views move them apart
proc eco_level_clocks {} {
    if {[shift_pins_apart]} {
        tune_shift_pins ""
    }
}
source flow/stages/kit_eco.tcl
report_shift_pins $reports/final_shift_pins.txt
