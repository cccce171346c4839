# Case of the finished-layout limit check (flow/stages/check_limits.tcl)
#
# Reads the routed shard on its extracted parasitics with a slew limit of
# CASE_MAX_SLEW ps set in both modes, which the clock and data nets of any
# layout pass, and calls the check that ends the shard's last layout
# stage. The check must stop this session; make checks that it did, and
# for the reason that it gives.

source flow/settings/shard.tcl
set corners {slow fast}
source flow/shard/open_corners.tcl
source flow/stages/check_limits.tcl
set build $::env(SHARD_BUILD)

read_db $build/final.odb
source flow/stages/open_modes.tcl
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build/final.spef
}
foreach mode {func shift} {
    set_mode $mode
    set_max_transition $::env(CASE_MAX_SLEW) [current_design]
}
check_limits "limits case" "the case's session"
