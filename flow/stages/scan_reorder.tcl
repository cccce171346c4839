# Scan chains in clock-tree order, at either level, once the tree is built

# After placement the chains snake through the rows, so that neighbours on
# a chain often hang on different leaf buffers. In shift mode every such
# hop then sees the skew between two leaves with derates on both, and hold
# repair put a delay cell in front of most scan inputs. Between its fixed
# ends (ports, shard pins and lockup latches, and the first and last flop
# of each run on one clock) every run is put in the order of the leaf
# buffers, nearest leaf first, so that most hops share a leaf.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The chain element behind a net: the scan flop or lockup latch whose scan
# input the net reaches through buffers, or the port or block pin where
# the chain leaves
proc chain_load {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list element $inst]
            } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                lappend found [list element $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list port $iterm]
            } elseif {[is_buffer $inst]} {
                set out [output_iterm $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan reorder: [llength $found] chain loads behind net [$net getName]"
    }
    return [lindex $found 0]
}

proc element_output {inst} {
    if {[is_scan_flop $inst]} {
        return [[$inst findITerm QN] getNet]
    }
    return [[$inst findITerm Q] getNet]
}

proc scan_input {inst} {
    if {[is_scan_flop $inst]} {
        return [$inst findITerm SI]
    }
    return [$inst findITerm D]
}

# Buffers left driving nothing are taken out, back towards the chain
proc remove_dead_buffers {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![is_buffer $driver]} return
        set input [$driver findITerm A]
        set upstream [$input getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest first, from a starting point
proc nearest_order {items point} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            set gap [distance [lindex $item 1] $point]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order [lindex $item 0]
        set point [lindex $item 1]
        set items [lreplace $items $best $best]
    }
    return $order
}

proc leaf_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

# Late clock arrival at a leaf net's first register, in the first scene
proc leaf_latency {net} {
    global leaf_latencies
    if {![dict exists $leaf_latencies $net]} {
        set latency ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            with_output_to_variable text [list report_arrival -scene [[lindex [sta::scenes] 0] name] -digits 3 $pin]
            regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> latency
            break
        }
        if {$latency eq ""} {
            error "scan reorder: no clock arrival on leaf net [$net getName]"
        }
        dict set leaf_latencies $net $latency
    }
    return [dict get $leaf_latencies $net]
}
set leaf_latencies [dict create]

# Order of the leaf groups in a run: nearest first, or latest clock first
# (SCAN_LEAF_ORDER latency), so that a hop between two leaves launches no
# earlier than it captures and needs no hold cell in shift mode.
set leaf_order [expr {[info exists SCAN_LEAF_ORDER] ? $SCAN_LEAF_ORDER : "nearest"}]
if {$leaf_order eq "latency"} {
    estimate_parasitics -placement
}

# Functional clock port at the root of a leaf net, through the tree's
# buffers, clock gates and the clock muxes
proc clock_root {net} {
    global clock_roots
    if {[dict exists $clock_roots $net]} {
        return [dict get $clock_roots $net]
    }
    set pending [list $net]
    set seen {}
    set found {}
    for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
        set next {}
        foreach candidate $pending {
            if {$candidate eq "NULL" || [dict exists $seen $candidate]} continue
            dict set seen $candidate 1
            foreach bterm [$candidate getBTerms] {
                if {[$bterm getName] in {clk ring_clk}} {
                    dict set found [$bterm getName] 1
                }
            }
            foreach iterm [$candidate getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set clock_pin [$driver findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    lappend next [$clock_pin getNet]
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set pending $next
    }
    if {[dict size $found] != 1} {
        error "scan reorder: no single clock port behind net [$net getName]"
    }
    set root [lindex [dict keys $found] 0]
    dict set clock_roots $net $root
    return $root
}
set clock_roots [dict create]

# One run: its interior put in leaf order between its two ends
proc reorder_run {run} {
    if {[llength $run] < 4} {
        return $run
    }
    set first [lindex $run 0]
    set last [lindex $run end]
    set groups [dict create]
    foreach inst [lrange $run 1 end-1] {
        dict lappend groups [leaf_net $inst] $inst
    }
    set centres {}
    dict for {net members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [location $inst] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [llength $members]
        lappend centres [list $net [list [expr {$x / $count}] [expr {$y / $count}]]]
    }
    set point [location $first]
    set order [list $first]
    set leaves [nearest_order $centres $point]
    if {$::leaf_order eq "latency"} {
        set leaves [lmap item [lsort -real -decreasing -index 1 [lmap net $leaves {list $net [leaf_latency $net]}]] {lindex $item 0}]
    }
    foreach net $leaves {
        set members [lmap inst [dict get $groups $net] {list $inst [location $inst]}]
        foreach inst [nearest_order $members $point] {
            lappend order $inst
            set point [location $inst]
        }
    }
    lappend order $last
    return $order
}

proc leaf_changes {elements} {
    set changes 0
    set previous ""
    foreach inst $elements {
        set net [expr {[is_scan_flop $inst] ? [leaf_net $inst] : ""}]
        if {$previous ne "" && $net ne "" && $net ne $previous} {
            incr changes
        }
        set previous $net
    }
    return $changes
}

set total_before 0
set total_after 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue

    # Chain as it stands
    set elements {}
    set end ""
    lassign [chain_load $net] kind item
    while {$kind eq "element"} {
        lappend elements $item
        lassign [chain_load [element_output $item]] kind item
    }
    set end $item

    # Runs between latches and changes of leaf clock root
    set runs {}
    set run {}
    set run_root ""
    foreach inst $elements {
        if {![is_scan_flop $inst]} {
            if {[llength $run]} {
                lappend runs $run
            }
            lappend runs [list $inst]
            set run {}
            set run_root ""
            continue
        }
        set root [clock_root [leaf_net $inst]]
        if {[llength $run] && $root ne $run_root} {
            lappend runs $run
            set run {}
        }
        lappend run $inst
        set run_root $root
    }
    if {[llength $run]} {
        lappend runs $run
    }

    set order {}
    foreach run $runs {
        lappend order {*}[reorder_run $run]
    }
    if {[llength $order] != [llength $elements]} {
        error "scan reorder: chain from [$bterm getName] lost elements"
    }

    # Rewiring, where the predecessor changed
    set previous_net [element_output [lindex $order 0]]
    foreach inst [lrange $order 1 end] {
        set input [scan_input $inst]
        set old [$input getNet]
        if {$old ne $previous_net} {
            $input disconnect
            $input connect $previous_net
            remove_dead_buffers $old
        }
        set previous_net [element_output $inst]
    }

    set before [leaf_changes $elements]
    set after [leaf_changes $order]
    incr total_before $before
    incr total_after $after
    puts [format "scan reorder: chain from %s, %d elements, leaf changes %d before, %d after" \
        [$bterm getName] [llength $order] $before $after]
}
puts "scan reorder: leaf changes $total_before before, $total_after after"
