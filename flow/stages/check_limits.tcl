# Slew and capacitance limits of a finished layout, at either level
#
# A routed layout is finished only with no pin over the libraries' or the
# constraints' slew and capacitance limits on its extracted parasitics, in
# any scene. The last layout stage of each level sources this file after
# extraction and calls check_limits, which stops the stage on a miss.

# Pins over either limit, over all scenes
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc check_limits {stage report} {
    set count [limit_violations]
    if {$count > 0} {
        error "$stage: $count pins over the slew or capacitance limit on the extracted layout, see $report"
    }
    puts "$stage: no pin over the slew or capacitance limit on the extracted layout"
}
