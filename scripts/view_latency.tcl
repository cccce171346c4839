# Clock latency of a block's timing view
# The view gives the earliest and latest insertion at the clock pin as
# tables over the pin's slew, and the top's tree takes their middle.
proc view_latency {file clock slew} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "$file has no pin $clock"
    }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set latency {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $pin_text -> template values]} {
            error "$file has no $type table on $clock"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \x7b[^\x7d]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "$file has no template $template"
        }
        set index [split $index ,]
        set values [split $values ,]
        set x [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
        for {set at 1} {$at < [llength $index] - 1 && $x > [lindex $index $at]} {incr at} {}
        set x0 [lindex $index $at-1]
        set x1 [lindex $index $at]
        set y0 [lindex $values $at-1]
        set y1 [lindex $values $at]
        lappend latency [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
    return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}
