# Hand-off SDC of one level, mode and corner, with the port budgets resolved

source scripts/handoff_open.tcl

set mode $::env(HANDOFF_MODE)
set sdc_in $::env(HANDOFF_SDC_IN)
set sdc_out $::env(HANDOFF_SDC_OUT)
set signoff_sdc $::env(HANDOFF_SIGNOFF_SDC)
foreach file [list $sdc_in $signoff_sdc] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}

# Reference pins of the port budgets in an SDC written by the timer, by clock
proc reference_pins {file} {
    set pins [dict create]
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> side clock pin]} {
            dict set pins $clock $pin 1
        }
    }
    close $stream
    return $pins
}

# Project constraints as sign-off reads them
# The budgets count from the register nearest the mean clock arrival,
# which needs the parasitics read and the trees marked as built.
set ::clock_tree_built 1
read_sdc $sdc_in
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $work/effective.sdc

set resolved [reference_pins $work/effective.sdc]
set recorded [reference_pins $signoff_sdc]
dict for {clock pins} $resolved {
    if {[dict size $pins] != 1} {
        stop "budgets of $clock count from [dict size $pins] pins: [join [dict keys $pins] {, }]"
    }
}
foreach clock [lsort -unique [concat [dict keys $resolved] [dict keys $recorded]]] {
    set here [expr {[dict exists $resolved $clock] ? [dict keys [dict get $resolved $clock]] : "none"}]
    set there [expr {[dict exists $recorded $clock] ? [dict keys [dict get $recorded $clock]] : "none"}]
    if {$here ne $there} {
        stop "budgets of $clock count from $here here and from $there in $signoff_sdc"
    }
}

# Hand-off text
# Each at_mean_arrival becomes the words that it returned at this corner,
# and the helper's source line is dropped. The settings that sign-off adds
# after reading the SDC close the file.
set stream [open $sdc_in]
set text [string trimright [read $stream]]
close $stream

set asked 0
set title [format "# %s constraints for hand-off, %s mode at %s (ps, fF)" $top $mode $corner]
set lines [list $title "# Written by scripts/handoff_sdc.tcl from $sdc_in" \
    "# Port budgets count from the registers that sign-off chose at this corner"]
foreach line [lrange [split $text \n] 1 end] {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head clock]} {
        if {![dict exists $resolved $clock]} {
            stop "$sdc_in asks for the mean arrival of $clock, whose budgets have no reference pin"
        }
        set pin [lindex [dict keys [dict get $resolved $clock]] 0]
        set line "$head\[list -clock $clock -reference_pin \[get_pins \{$pin\}\]\]"
        incr asked
    }
    lappend lines $line
}
lappend lines "" "# Analysis as at sign-off" "set_propagated_clock \[all_clocks\]" "set_operating_conditions -analysis_type on_chip_variation" ""
set handoff [join $lines \n]

# Nothing may be left that reads outside the set
foreach line [split $handoff \n] {
    if {[regexp {^\s*#} $line]} {
        continue
    }
    if {[regexp {(^|[;\[])\s*(source|read_sdc|include)\s|at_mean_arrival|mean_clock_arrival|clock_tree_built|::env|SIGNOFF_|/opt/} $line]} {
        stop "the hand-off SDC would still read outside the set: [string trim $line]"
    }
}
if {!$asked} {
    stop "$sdc_in asks for no mean clock arrival"
}

file mkdir [file dirname $sdc_out]
set stream [open $sdc_out w]
puts -nonewline $stream $handoff
close $stream
dict for {clock pins} $resolved {
    puts "handoff: $top $mode $corner budgets of $clock count from [dict keys $pins]"
}
puts "handoff: wrote $sdc_out"
