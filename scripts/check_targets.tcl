# Checks a final layout against the specification's targets that sign-off leaves out

foreach name {TARGET_LEVEL TARGET_LAYOUT} {
    if {![info exists ::env($name)]} {
        puts "check_targets: $name is not set"
        exit 2
    }
}
set level $::env(TARGET_LEVEL)
if {$level ni {shard top}} {
    puts "check_targets: TARGET_LEVEL must be shard or top, not $level"
    exit 2
}
source flow/settings/$level.tcl

set default_items [dict create \
    shard {utilization port_skew insertion clock_slew} \
    top {channels m7_reserved_share m7_stripes_clear port_skew insertion clock_slew}]
set items [dict get $default_items $level]
if {[info exists ::env(TARGET_ITEMS)] && $::env(TARGET_ITEMS) ne ""} {
    set items $::env(TARGET_ITEMS)
}
set timed 0
foreach item $items {
    if {$item in {port_skew insertion clock_slew}} {
        set timed 1
    }
}

set failures 0
set report_lines {}
set judged {}

# Prints one target line, and keeps it with its details for the report
proc verdict {name ok figure limit {details {}}} {
    global failures report_lines judged
    lappend judged $name
    set line "target $name: [expr {$ok ? "PASS" : "FAIL"}] $figure ($limit)"
    puts $line
    lappend report_lines $line
    foreach detail $details {
        lappend report_lines "    $detail"
    }
    if {!$ok} {
        incr failures
    }
}

proc write_report {} {
    global report_lines
    if {![info exists ::env(TARGET_REPORT)]} return
    file mkdir [file dirname $::env(TARGET_REPORT)]
    set file [open $::env(TARGET_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
}

# Every item not judged yet fails when an input can't be read
proc unreadable {what message} {
    global items judged
    foreach item $items {
        if {[lsearch -glob $judged ${item}*] >= 0} continue
        verdict $item 0 "no figure" "$what can't be read" [list [string trim $message]]
    }
    write_report
    exit 1
}

lappend report_lines "level $level, layout $::env(TARGET_LAYOUT)"

# Layout and views
set layout $::env(TARGET_LAYOUT)
if {![file readable $layout]} {
    unreadable $layout "no such file"
}
if {$timed} {
    foreach name {TARGET_SPEF TARGET_SDC} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            unreadable [expr {[info exists ::env($name)] ? $::env($name) : $name}] "missing timing input"
        }
    }
    lappend report_lines "parasitics $::env(TARGET_SPEF), constraints $::env(TARGET_SDC)"
    set corners {slow typical}
    if {[catch {source flow/$level/open_corners.tcl} message]} {
        unreadable "the views of the $level" $message
    }
} else {
    set lef_files [concat [list $TECH_LEF] $SC_LEF $ADDITIONAL_LEFS]
    if {$level eq "top"} {
        if {![info exists ::env(TOP_SHARD_LEF)]} {
            unreadable "the shard's LEF" "TOP_SHARD_LEF is not set"
        }
        lappend lef_files $::env(TOP_SHARD_LEF)
    }
    foreach lef_file $lef_files {
        if {[catch {read_lef $lef_file} message]} {
            unreadable $lef_file $message
        }
    }
}
if {[catch {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_def $layout
    }
} message]} {
    unreadable $layout $message
}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Utilization
# Cells, taps and macros count over the core. Fill and decap cells are
# left out, because they only take what the placement left free.
if {"utilization" in $items} {
    set core [$block getCoreArea]
    set counted [dict create cells 0 taps 0 macros 0 fill 0]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER" || [$master getName] in $FILL_CELLS} {
            set kind fill
        } elseif {[$master isBlock]} {
            set kind macros
        } elseif {$type eq "CORE_WELLTAP" || [string match CORE_ENDCAP* $type] || [string match ENDCAP* $type]} {
            set kind taps
        } else {
            set kind cells
        }
        dict incr counted $kind
        dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 100.0}]
    set details [list [format "core %s x %s um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]]
    foreach kind {cells taps macros fill} {
        lappend details [format "%-7s %7d instances %10.1f um2%s" $kind [dict get $counted $kind] [dict get $areas $kind] \
            [expr {$kind eq "fill" ? " (fill and decap, not counted)" : ""}]]
    }
    verdict utilization [expr {$used > 0 && $utilization <= $CORE_UTILIZATION}] [format %.2f%% $utilization] \
        "at most $CORE_UTILIZATION%" $details
}

# Channels between neighbouring shards in a row
if {"channels" in $items} {
    set shards {}
    set missing {}
    for {set index 0} {$index < $SHARD_COUNT} {incr index} {
        set inst [$block findInst u_shard$index]
        if {$inst eq "NULL"} {
            lappend missing u_shard$index
        } else {
            lappend shards $inst
        }
    }
    if {[llength $missing]} {
        verdict channels 0 "no figure" "at most $MAX_SHARD_CHANNEL um" [list "missing [join $missing {, }]"]
    } else {
        set widest 0
        set details {}
        foreach row [list [lrange $shards 0 $SHARD_COLUMNS-1] [lrange $shards $SHARD_COLUMNS end]] {
            set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
            foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
                set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
                lappend details "[$left getName] to [$right getName] [um $gap] um"
                set widest [expr {max($widest, $gap)}]
            }
        }
        verdict channels [expr {$widest <= $MAX_SHARD_CHANNEL * $dbu}] "[um $widest] um" \
            "at most $MAX_SHARD_CHANNEL um" $details
    }
}

# M7 reservation
# Stripes are M7 obstructions that span the die from south to north. The
# share counts the M7 tracks that lie in them. Where the top's own wires
# are concerned every M7 obstruction counts, whatever its height.
set m7 [$tech findLayer M7]
set m7_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend m7_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

if {"m7_reserved_share" in $items} {
    set grid [$block findTrackGrid $m7]
    set stripes {}
    foreach box $m7_obstructions {
        if {[lindex $box 1] <= [$die yMin] && [lindex $box 3] >= [$die yMax]} {
            lappend stripes $box
        }
    }
    if {$grid eq "NULL" || ![llength [$grid getGridX]]} {
        verdict m7_reserved_share 0 "no figure" "at least a third" [list "no M7 tracks in the layout"]
    } else {
        set tracks [$grid getGridX]
        set reserved 0
        foreach x $tracks {
            foreach stripe $stripes {
                if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 2]} {
                    incr reserved
                    break
                }
            }
        }
        set total [llength $tracks]
        set share [expr {100.0 * $reserved / $total}]
        set details [list "$reserved of $total M7 tracks in [llength $stripes] full-height stripes" \
            "[expr {[llength $m7_obstructions] - [llength $stripes]}] other M7 obstructions"]
        verdict m7_reserved_share [expr {3 * $reserved >= $total}] [format %.2f%% $share] \
            [format "at least %.2f%%" [expr {100.0 * $M7_RESERVED_SHARE}]] $details
    }
}

# Wires of the top inside the stripes
# Signal wires are read from the routed nets, supply wires from the
# special nets. A via is judged by its M7 boxes alone, because its M6
# enclosure can reach past a stripe's edge from the next track.
proc in_obstruction {box} {
    lassign $box x0 y0 x1 y1
    foreach obstruction $::m7_obstructions {
        lassign $obstruction bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 1
        }
    }
    return 0
}

# The M7 boxes of a shape, from a via's own boxes moved to where it stands
proc m7_boxes {shape via} {
    if {$via eq "NULL"} {
        if {[$shape getTechLayer] ne $::m7} {
            return {}
        }
        return [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set frame [$via getBBox]
    set dx [expr {[$shape xMin] - [$frame xMin]}]
    set dy [expr {[$shape yMin] - [$frame yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
            lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
    }
    return $boxes
}

# The via of a shape, a technology via or one the block defines
proc via_of {shape block_via_method} {
    if {![$shape isVia]} {
        return "NULL"
    }
    set via [$shape getTechVia]
    return [expr {$via ne "NULL" ? $via : [$shape $block_via_method]}]
}

# Counts the M7 boxes of one shape, and names those in an obstruction
proc judge_shape {kind net shape via} {
    foreach box [m7_boxes $shape $via] {
        dict incr ::counts $kind
        if {[in_obstruction $box]} {
            dict incr ::counts ${kind}_inside
            lappend ::offenders "[$net getName] at ([um [lindex $box 0]], [um [lindex $box 1]])"
        }
    }
}

if {"m7_stripes_clear" in $items} {
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    set counts [dict create signal 0 signal_inside 0 supply 0 supply_inside 0]
    set offenders {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $walker begin $wire
            while {[$walker next $shape]} {
                judge_shape signal $net $shape [via_of $shape getVia]
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                judge_shape supply $net $box [via_of $box getBlockVia]
            }
        }
    }
    set inside [expr {[dict get $counts signal_inside] + [dict get $counts supply_inside]}]
    set details [list \
        "[dict get $counts signal_inside] of [dict get $counts signal] signal boxes on M7 lie in an obstruction" \
        "[dict get $counts supply_inside] of [dict get $counts supply] supply boxes on M7 lie in an obstruction"]
    if {[dict get $counts signal] == 0} {
        lappend details "no signal wire on M7: the layout is not routed, or routes nothing on M7"
    }
    foreach offender [lrange $offenders 0 9] {
        lappend details $offender
    }
    verdict m7_stripes_clear [expr {[llength $m7_obstructions] > 0 && $inside == 0}] "$inside boxes" "at most 0" $details
}

if {!$timed} {
    write_report
    exit [expr {$failures > 0}]
}

# Timing
# Functional mode at SS for the clock arrivals and at TT for the slews,
# with propagated clocks on the extracted parasitics. set_max_transition
# is wrapped while the SDC is read, so that a limit on the clock paths
# tighter than the specification's can replace it.
set clock_path_slew_limits {}
foreach command {::set_max_transition ::sta::set_max_transition} {
    if {[info commands $command] eq ""} continue
    rename $command ${command}_as_read
    proc $command {args} [string map [list COMMAND ${command}_as_read] {
        lappend ::clock_path_slew_limits $args
        COMMAND {*}$args
    }]
}

set ::clock_tree_built 1
if {[catch {
    define_mode_scenes func
    read_sdc -mode func $::env(TARGET_SDC)
    set_propagated_clock [all_clocks]
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(TARGET_SPEF)
    }
} message]} {
    unreadable "$::env(TARGET_SDC) or $::env(TARGET_SPEF)" $message
}

# Register clock pins, without the macros (SRAMs, and the shards at the top)
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
    }
}

proc register_clock_pins {args} {
    set pins {}
    foreach pin [all_registers {*}$args -clock_pins] {
        if {![dict exists $::macros [get_full_name [$pin instance]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Rising-edge arrival at a clock pin, midway between early and late, in ps
proc arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set pattern [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}]
    if {[regexp $pattern $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Greatest slew at a pin, rising or falling, in ps
proc worst_slew {pin scene} {
    with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
    regsub {^\S+} [string trim $text] "" values
    set worst ""
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $values] {
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Instances whose registers start or end a path at a port
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set port_instances [dict create]
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        dict set port_instances [get_full_name [$pin instance]] 1
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[$pin is_top_level_port]} continue
        dict set port_instances [get_full_name [$pin instance]] 1
    }
}

set slow func_slow
set typical func_typical
set clocks [lmap clock [all_clocks] {get_name $clock}]
set arrivals [dict create]
foreach clock $clocks {
    set pins {}
    set unread 0
    foreach pin [register_clock_pins -rise_clock $clock -edge_triggered] {
        set time [arrival $pin $clock $slow]
        if {$time eq ""} {
            incr unread
            continue
        }
        lappend pins [list [get_full_name $pin] $time [dict exists $port_instances [get_full_name [$pin instance]]]]
    }
    dict set arrivals $clock [list $pins $unread]
}

# Port registers against their clock's mean arrival
set port_skew_limit 30.0
if {"port_skew" in $items} {
    foreach clock $clocks {
        lassign [dict get $arrivals $clock] pins unread
        set at_ports {}
        foreach entry $pins {
            if {[lindex $entry 2]} {
                lappend at_ports $entry
            }
        }
        if {![llength $at_ports] || $unread} {
            verdict port_skew_$clock 0 "no figure" "at most $port_skew_limit ps" \
                [list "[llength $at_ports] port registers, $unread register clock pins without an arrival"]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins {lindex $entry 1}]] / [llength $pins]}]
        set ranked [lsort -real -decreasing -index 0 [lmap entry $at_ports {
            list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] [lindex $entry 1]
        }]]
        lassign [lindex $ranked 0] worst worst_pin worst_time
        set over 0
        foreach entry $ranked {
            if {[lindex $entry 0] > $port_skew_limit} {
                incr over
            }
        }
        set times [lmap entry $at_ports {lindex $entry 1}]
        set details [list \
            [format "%d port registers of %d registers, mean arrival %.1f ps at SS" [llength $at_ports] [llength $pins] $mean] \
            [format "port registers from %.1f to %.1f ps, %d beyond the limit" \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $over] \
            [format "worst %s at %.1f ps" $worst_pin $worst_time]]
        verdict port_skew_$clock [expr {$worst <= $port_skew_limit}] [format "%.1f ps" $worst] \
            "at most $port_skew_limit ps" $details
    }
}

source scripts/view_latency.tcl

# Insertion delay
# The mean arrival over every register of the clock at SS. For the shard it
# must agree with the view within 10%, or the top's tree is built on a
# wrong figure.
set view_tolerance 10.0

# Insertion from the clock pins
# The SDC's driving cell adds its own delay at each clock port, where the
# top's tree drives the pin in its place, and the view leaves it out. The
# shard's registers are therefore timed once more in a mode read from the
# same SDC without the driving cells, with each clock port at the slew that
# its driver gave.
set pin_arrivals [dict create]
if {"insertion" in $items && $level eq "shard"} {
    set port_slews [dict create]
    foreach clock $clocks {
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        dict set port_slews [get_full_name $source] [worst_slew $source $slow]
    }
    set ::without_drivers 1
    foreach command {::set_driving_cell ::sta::set_driving_cell} {
        if {[info commands $command] eq ""} continue
        rename $command ${command}_as_read
        proc $command {args} [string map [list COMMAND ${command}_as_read] {
            if {!$::without_drivers} {
                COMMAND {*}$args
            }
        }]
    }
    set slew_limits_as_read $clock_path_slew_limits
    if {[catch {
        define_mode_scenes pin
        read_sdc -mode pin $::env(TARGET_SDC)
        set_propagated_clock [all_clocks]
        dict for {port slew} $port_slews {
            set_input_transition $slew [get_ports $port]
        }
        foreach scene [sta::scenes] {
            if {[string match pin_* [$scene name]]} {
                read_spef -corner [$scene name] $::env(TARGET_SPEF)
            }
        }
    } message]} {
        unreadable "$::env(TARGET_SDC) without its driving cells" $message
    }
    set ::without_drivers 0
    set clock_path_slew_limits $slew_limits_as_read
    foreach clock $clocks {
        set times {}
        foreach pin [register_clock_pins -rise_clock $clock -edge_triggered] {
            set time [arrival $pin $clock pin_slow]
            if {$time ne ""} {
                lappend times $time
            }
        }
        dict set pin_arrivals $clock $times
    }
    set_mode func
}

if {"insertion" in $items} {
    foreach clock $clocks {
        lassign [dict get $arrivals $clock] pins unread
        if {![llength $pins] || $unread} {
            verdict insertion_$clock 0 "no figure" "reported" \
                [list "[llength $pins] register clock pins with an arrival, $unread without"]
            continue
        }
        set times [lmap entry $pins {lindex $entry 1}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set details [list [format "%d registers from %.1f to %.1f ps at SS" [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]]
        if {$level ne "shard"} {
            verdict insertion_$clock 1 [format "%.1f ps" $mean] "reported" $details
            continue
        }
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        set port_slew [worst_slew $source $slow]
        set from_pin [dict get $pin_arrivals $clock]
        if {[llength $from_pin] != [llength $times]} {
            verdict insertion_$clock 0 [format "%.1f ps" $mean] "view within $view_tolerance%" \
                [concat $details [list "[llength $from_pin] of [llength $times] registers timed without the driving cell"]]
            continue
        }
        set with_driver $mean
        set mean [expr {[tcl::mathop::+ {*}$from_pin] / [llength $from_pin]}]
        lappend details [format "%.1f ps from the pin, %.1f ps with the driving cell of the SDC" $mean $with_driver]
        if {[info exists ::env(TARGET_VIEW)]} {
            set no_view [catch {view_latency $::env(TARGET_VIEW) $clock $port_slew} view]
        } else {
            set no_view 1
            set view "TARGET_VIEW is not set"
        }
        if {$no_view} {
            verdict insertion_$clock 0 [format "%.1f ps" $mean] "view within $view_tolerance%" \
                [concat $details [list "no latency from the view: $view"]]
            continue
        }
        set apart [expr {100.0 * abs($mean - $view) / $view}]
        lappend details [format "view %s gives %.1f ps at a pin slew of %.1f ps, %.1f%% apart" \
            $::env(TARGET_VIEW) $view $port_slew $apart]
        verdict insertion_$clock [expr {$apart <= $view_tolerance}] [format "%.1f ps" $mean] \
            [format "view %.1f ps, within %g%%" $view $view_tolerance] $details
    }
}

# Clock slew at the register clock pins at TT
# The SDC can set a tighter limit on the clock paths, or on the whole
# design, and the tightest of them holds.
if {"clock_slew" in $items} {
    set slew_limit 60.0
    set limit_source "specification"
    set design_name [current_design]
    foreach arguments $clock_path_slew_limits {
        set flags {}
        set words {}
        foreach word $arguments {
            if {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend words $word
            }
        }
        lassign $words value objects
        if {"-data_path" in $flags && "-clock_path" ni $flags} continue
        set on_clocks 0
        foreach object $objects {
            foreach clock [all_clocks] {
                if {$object eq $clock || $object eq [get_name $clock]} {
                    set on_clocks 1
                }
            }
        }
        if {($on_clocks || $objects eq $design_name) && [string is double -strict $value] && $value < $slew_limit} {
            set slew_limit $value
            set limit_source "SDC, set_max_transition [join $flags] $value"
        }
    }
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    set unread 0
    foreach pin [register_clock_pins] {
        set slew [worst_slew $pin $typical]
        if {$slew eq ""} {
            incr unread
            continue
        }
        incr count
        if {$slew > $slew_limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set details [list "limit from the $limit_source" \
        [format "%d register clock pins at TT, %d over, worst %s" $count $over $worst_pin]]
    if {$unread} {
        lappend details "$unread register clock pins without a slew"
    }
    verdict clock_slew [expr {$count > 0 && !$unread && $worst <= $slew_limit}] [format "%.1f ps" $worst] \
        [format "at most %g ps" $slew_limit] $details
}

write_report
exit [expr {$failures > 0}]
