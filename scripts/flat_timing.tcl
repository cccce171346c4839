# Flat timing of a top and its hardened blocks, one corner and mode a session

source flow/settings/shard.tcl

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc_file $::env(FLAT_SDC)
set netlists $::env(FLAT_NETLISTS)
set block_module [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set top_spef $::env(FLAT_TOP_SPEF)
set block_spefs $::env(FLAT_BLOCK_SPEF)
set out $::env(FLAT_OUT)
file mkdir $out

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "flat_timing: FAIL $text"
}

# Inputs
set role ""
dict for {name tag} $CORNER_TAGS {
    if {$tag eq $corner} {
        set role $name
    }
}
if {$role eq ""} {
    fault "corner $corner is none of [dict values $CORNER_TAGS]"
}
foreach file [concat $netlists [list $sdc_file]] {
    if {![file readable $file]} {
        fault "missing input $file"
    }
}
if {[llength $faults]} {
    puts "flat_timing: [llength $faults] faults, stopped before timing"
    exit 1
}

if {$top_spef eq ""} {
    fault "no SPEF named for $top"
} elseif {![file readable $top_spef]} {
    fault "missing SPEF $top_spef for $top"
}

# Block parasitics, by instance
set spef_of [dict create]
foreach entry $block_spefs {
    if {![regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        fault "FLAT_BLOCK_SPEF entry $entry is not INSTANCE=FILE"
        continue
    }
    if {[dict exists $spef_of $instance]} {
        fault "two SPEF files named for $instance"
    }
    dict set spef_of $instance $file
    if {![file readable $file]} {
        fault "missing SPEF $file for $instance"
    }
}

# Libraries
read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef_file
}
source scripts/read_timing_libraries.tcl
read_timing_libraries [dict get $CORNER_LIBS $role] $out/liberty

# Netlists
# The hierarchy is kept, so that each block instance is a module whose
# parasitics can be read with -path.
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier $top
set block [ord::get_db_block]

# Every instance of the block module needs its SPEF. The linker gives every
# copy after the first a module of its own, named after the instance.
set block_instances {}
if {$block_module ne ""} {
    foreach instance [$block getModInsts] {
        set name [$instance getHierarchicalName]
        if {[[$instance getMaster] getName] in [list $block_module ${block_module}_$name]} {
            lappend block_instances $name
        }
    }
    if {![llength $block_instances]} {
        fault "$top holds no instance of $block_module"
    }
}
foreach instance $block_instances {
    if {![dict exists $spef_of $instance]} {
        fault "no SPEF named for $instance"
    }
}
dict for {instance file} $spef_of {
    if {$instance ni $block_instances} {
        fault "SPEF named for $instance, which is no instance of $block_module"
        dict unset spef_of $instance
    }
}

# Parasitics
# A SPEF that declares another divider than '/' is refused, because the
# instance paths here are written with '/'.
proc read_parasitics {file args} {
    set stream [open $file]
    set header [read $stream 4096]
    close $stream
    if {![regexp -line {^\*DIVIDER\s+/\s*$} $header]} {
        fault "$file does not declare '/' as its divider"
        return
    }
    read_spef {*}$args $file
}

if {$top_spef ne "" && [file readable $top_spef]} {
    read_parasitics $top_spef
}
dict for {instance file} $spef_of {
    if {[file readable $file]} {
        read_parasitics $file -path $instance
    }
}

# Port budgets of a top
# Sign-off times the top with its blocks as Liberty cells, so the mean
# clock arrival that its port budgets count from covers the top's own
# registers. Linked flat, the blocks' registers would count as well. The
# shards' registers are clocked earlier than the top's, because each pin
# gets the clock ahead of the shard's own tree, which moved the budgets by
# several ps and failed hold from verdict_ready in run flat-r5. The SDC's
# at_mean_arrival is therefore read as top_mean_arrival, which gives the
# top register nearest the mean of the top's registers, as sign-off's
# does at this corner.
proc top_mean_arrival {clock} {
    global block_instances top
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $block_instances} continue
        set cell [get_cells -of_objects $pin]
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {[regexp [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}] $text -> early late]} {
            lappend arrivals [list [expr {($early + $late) / 2}] $name $pin]
        }
    }
    if {![llength $arrivals]} {
        fault "no register of $top outside its blocks is clocked by $clock"
        return [list -clock $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    set ranked [lmap item $arrivals {list [expr {abs([lindex $item 0] - $mean)}] {*}[lrange $item 1 2]}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
    puts [format "flat_timing: %s arrives at %.1f on average over %d registers of %s, %s %.1f from it" \
        $clock $mean [llength $arrivals] $top $name $offset]
    return [list -clock $clock -reference_pin $pin]
}

# Constraints
# Port delays come from the SDC itself, against the mean clock arrival at
# the registers, which needs the parasitics read first and the tree marked
# as built. Sign-off adds no port delays of its own. The SDCs set their
# loads before they ask for an arrival, so one read of the parasitics
# serves. A load set after that would not be seen until they are read
# again.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation
set ::clock_tree_built 1
set sdc_read $sdc_file
if {[llength $block_instances]} {
    set stream [open $sdc_file]
    set text [read $stream]
    close $stream
    if {![regsub -all {\mat_mean_arrival\M} $text top_mean_arrival text]} {
        fault "$sdc_file asks for no mean clock arrival"
    }
    set sdc_read $out/constraints.sdc
    set stream [open $sdc_read w]
    puts -nonewline $stream $text
    close $stream
}
read_sdc $sdc_read
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/effective.sdc

set references {}
set stream [open $out/effective.sdc]
foreach line [split [read $stream] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $stream

# Insertion of the unit
# The mean arrival at SS over every rising-edge register of each clock,
# the blocks' and the top's together, midway between early and late. The
# top's tree and the blocks' each give part of it, so only the flat run
# sees the whole.
proc mean_arrivals {clock} {
    global block_instances
    set sums [dict create top {0 0} blocks {0 0}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}] $text -> early late]} {
            fault "no rising $clock arrival at [get_full_name $pin]"
            continue
        }
        set part [expr {[lindex [split [get_full_name $pin] /] 0] in $block_instances ? "blocks" : "top"}]
        lassign [dict get $sums $part] total count
        dict set sums $part [list [expr {$total + ($early + $late) / 2}] [expr {$count + 1}]]
    }
    return $sums
}

set insertion_lines {}
if {$mode eq "func"} {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set sums [mean_arrivals $clock]
        lassign [dict get $sums top] top_total top_count
        lassign [dict get $sums blocks] block_total block_count
        set count [expr {$top_count + $block_count}]
        if {!$count} {
            lappend insertion_lines "$clock clocks no register"
            continue
        }
        set mean [expr {($top_total + $block_total) / $count}]
        set parts [lmap {name total number} [list top $top_total $top_count blocks $block_total $block_count] {
            expr {$number ? [format "%s %.1f ps over %d" $name [expr {$total / $number}] $number] : "$name none"}
        }]
        lappend insertion_lines [format "%s %.1f ps over %d registers (%s)" $clock $mean $count [join $parts ", "]]
        if {[info exists ::env(FLAT_INSERTION_LIMIT)] && $role eq "slow"} {
            foreach {limited limit} [split $::env(FLAT_INSERTION_LIMIT) " ="] {
                if {$limited eq $clock && $mean > $limit} {
                    fault [format "mean %s arrival %.1f ps, above %s ps" $clock $mean $limit]
                }
            }
        }
    }
    set stream [open $out/insertion.txt w]
    puts $stream [join $insertion_lines \n]
    close $stream
}

# Slack
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# Paths across the boundary
# Into a block is through its input pins, out of it through its outputs.
# Without blocks the boundary is the top's own ports.
if {[llength $block_instances]} {
    set inward {}
    set outward {}
    foreach instance $block_instances {
        set cell [get_cells $instance]
        lappend inward {*}[get_pins -of_objects $cell -filter "direction == input"]
        lappend outward {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    set crossings [dict create in [list -through $inward] out [list -through $outward]]
} else {
    set crossings [dict create in [list -from [all_inputs]] out [list -to [all_outputs]]]
}

set crossing_slack [dict create]
dict for {direction through} $crossings {
    report_checks {*}$through -path_delay max -group_path_count 3 -digits 1 > $out/crossing_${direction}_setup.rpt
    report_checks {*}$through -path_delay min -group_path_count 3 -digits 1 > $out/crossing_${direction}_hold.rpt
    foreach side {max min} {
        set paths [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            dict set crossing_slack $direction $side [get_property [lindex $paths 0] slack]
        } else {
            fault "no $side path crosses the boundary $direction"
            dict set crossing_slack $direction $side ""
        }
    }
}

# A net counts when its driver has a load
proc loaded {name} {
    set name [string map {\\ {}} $name]
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
        return -1
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        return 0
    }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# Parasitic annotation
# Drivers that feed nothing have no parasitics and are only counted.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set lines [split [read $stream] \n]
close $stream
set found [dict create]
set named [dict create unannotated 0 partial 0]
set kind ""
set unannotated {}
set partial {}
set dangling 0
foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set kind unannotated
        dict set found $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set kind partial
        dict set found $kind $count
    } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
        dict incr named $kind
        switch [loaded $pin] {
            0 {incr dangling}
            1 {lappend $kind $pin}
            default {
                fault "annotation report names $pin, which is in no net"
            }
        }
    } elseif {[string trim $line] ne ""} {
        fault "unread line in $out/annotation.rpt: $line"
    }
}
if {[dict size $found] != 2} {
    fault "cannot read the counts in $out/annotation.rpt"
}
dict for {kind count} $found {
    if {[dict get $named $kind] != $count} {
        fault "$out/annotation.rpt counts $count $kind drivers and names [dict get $named $kind]"
    }
}
if {[llength $unannotated]} {
    fault "[llength $unannotated] loaded nets have no parasitics, first [join [lrange $unannotated 0 4] {, }]"
}
if {[llength $partial]} {
    fault "[llength $partial] nets have parasitics in part, first [join [lrange $partial 0 4] {, }]"
}

# Unconstrained endpoints
# An input port that drives nothing is listed too, and is only counted.
check_setup -unconstrained_endpoints -verbose > $out/check_setup.rpt
set stream [open $out/check_setup.rpt]
set lines [split [read $stream] \n]
close $stream
set unconstrained {}
set open_inputs 0
set listed 0
foreach line $lines {
    if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> verb count]} {
        set listed $count
    } elseif {$listed && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
        set port [get_ports -quiet [string map {\\ {}} $pin]]
        if {[llength $port] && [get_property $port direction] eq "input" && [loaded $pin] == 0} {
            incr open_inputs
        } else {
            lappend unconstrained $pin
        }
    } elseif {[string trim $line] ne ""} {
        fault "unread line in $out/check_setup.rpt: $line"
    }
}
if {$listed != [llength $unconstrained] + $open_inputs} {
    fault "check_setup counts $listed unconstrained endpoints and lists [expr {[llength $unconstrained] + $open_inputs}]"
}
if {[llength $unconstrained]} {
    fault "[llength $unconstrained] unconstrained endpoints, first [join [lrange $unconstrained 0 4] {, }]"
}

# Verdict
proc ps {value} {
    if {$value eq ""} {
        return none
    }
    format %.1f $value
}
if {$setup_wns < 0} {
    fault "setup slack [ps $setup_wns] ps, total [ps $setup_tns] ps"
}
if {$hold_wns < 0} {
    fault "hold slack [ps $hold_wns] ps, total [ps $hold_tns] ps"
}

set line [format "%-9s %-5s %-2s  setup %8s tns %10s  hold %7s tns %9s  in %8s %7s  out %8s %7s  unannotated %d partial %d  unconstrained %d  %s" \
    $top $mode $corner [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] \
    [ps [dict get $crossing_slack in max]] [ps [dict get $crossing_slack in min]] \
    [ps [dict get $crossing_slack out max]] [ps [dict get $crossing_slack out min]] \
    [llength $unannotated] [llength $partial] [llength $unconstrained] \
    [expr {[llength $faults] ? "FAIL" : "pass"}]]
set stream [open $out/summary.txt w]
puts $stream $line
close $stream

set stream [open $out/notes.txt w]
puts $stream "drivers without loads, not annotated: $dangling"
puts $stream "input ports without loads, unconstrained: $open_inputs"
dict for {clock pins} $references {
    puts $stream "port delays of $clock count from [join [dict keys $pins] {, }]"
}
foreach text $faults {
    puts $stream "FAIL $text"
}
close $stream

puts "flat_timing: $line"
if {[llength $faults]} {
    puts "flat_timing: [llength $faults] faults"
    exit 1
}
