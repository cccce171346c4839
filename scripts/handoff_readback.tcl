# Worst slack of one level, mode and corner from a hand-off set's own files

source scripts/handoff_open.tcl

set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set result $::env(HANDOFF_RESULT)
if {![file readable $sdc]} {
    stop "missing input $sdc"
}

# Checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_sdc $sdc

# Nets with loads and no parasitics
report_parasitic_annotation > $work/annotation.rpt
set stream [open $work/annotation.rpt]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "cannot read the counts in $work/annotation.rpt"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -digits 3 > $work/setup.rpt
report_checks -path_delay min -digits 3 > $work/hold.rpt

set line [format "%s %s %s setup %.3f hold %.3f unannotated %d partial %d" \
    $top $mode $corner $setup $hold $unannotated $partial]
set stream [open $result w]
puts $stream $line
close $stream
puts "handoff: $line"
