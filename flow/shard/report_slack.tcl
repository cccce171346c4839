# Worst and total slack of each scene in ps, written to a file

proc report_scene_slack {file_name} {
    set report [open $file_name w]
    foreach scene [sta::scenes] {
        puts $report [format "%-12s setup wns %7.1f tns %9.1f   hold wns %7.1f tns %9.1f" [$scene name] \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    close $report
}
