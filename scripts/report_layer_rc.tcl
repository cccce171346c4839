# Layer RC as the router reads it from each of two RC scripts

source flow/settings/shard.tcl
read_lef $TECH_LEF

foreach {script report} [list $::env(LAYER_RC_OLD) $::env(LAYER_RC_OLD_REPORT) $::env(LAYER_RC_NEW) $::env(LAYER_RC_NEW_REPORT)] {
    source $script
    report_layer_rc > $report
}
