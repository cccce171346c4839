# Clock arrivals that the tree builder leaves apart: the two clock pins of
# each shard in shift mode, the ring head against the core, and the port
# registers

# In shift mode scan_clk reaches a shard's clk pin through the top's clk
# tree and its ring_clk pin through the ring_clk tree. The shard alone
# times both pins at once, so what the top adds is the clk pin's late
# arrival less the ring_clk pin's early one, which a ring-to-core path
# inside the shard loses from its hold slack. The procs read it in the
# shift scenes, which must be defined.

# Early and late arrival of the rising scan_clk at a pin, in ps
proc scan_clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock balance: no rising scan_clk at $pin in $scene"
    }
    return [list $early $late]
}

# Skew of one shard in one scene, for paths from ring_clk to clk (the clk
# pin's late arrival less the ring_clk pin's early one) and back
proc shard_pin_skew {shard scene} {
    lassign [scan_clock_arrival $shard/clk $scene] clk_early clk_late
    lassign [scan_clock_arrival $shard/ring_clk $scene] ring_early ring_late
    return [list [expr {$clk_late - $ring_early}] [expr {$ring_late - $clk_early}]]
}

proc report_shift_pins {file_name} {
    global SHARD_COUNT
    set report [open $file_name w]
    puts $report [format "%-9s %-12s %18s %18s" shard scene "ring to core (ps)" "core to ring (ps)"]
    for {set index 0} {$index < $SHARD_COUNT} {incr index} {
        foreach scene {shift_slow shift_fast} {
            lassign [shard_pin_skew u_shard$index $scene] inward outward
            puts $report [format "%-9s %-12s %18.1f %18.1f" u_shard$index $scene $inward $outward]
        }
    }
    close $report
}

# Tree cells in front of clock pins
# Cells go in one at a time until every gap that the measure gives (one a
# scene, in ps, positive while the pins come too early) is within the
# tolerance. A cell that leaves the largest gap larger in size is taken out
# again. The cells are dont_touch, so that repair keeps them.
proc largest_size {values} {
    tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]
}

# Wire estimates from the placement or the global routes; none where the
# extracted parasitics are read
set parasitics_from -placement
proc estimate {from} {
    if {$from ne ""} {
        estimate_parasitics $from
    }
}

proc delay_clock_pins {pins prefix measure tolerance most} {
    global SHIFT_BALANCE_CELL parasitics_from
    set gaps [{*}$measure]
    set before $gaps
    set cells 0
    while {[tcl::mathfunc::max {*}$gaps] > $tolerance && $cells < $most} {
        set name ${prefix}_$cells
        set cell [get_full_name [insert_buffer -buffer_cell $SHIFT_BALANCE_CELL \
            -load_pins [get_pins $pins] -buffer_name $name -net_name $name]]
        estimate $parasitics_from
        set next [{*}$measure]
        if {[largest_size $next] >= [largest_size $gaps]} {
            remove_buffers [get_cells $cell]
            estimate $parasitics_from
            break
        }
        set_dont_touch [get_cells $cell]
        set gaps $next
        incr cells
    }
    return [list $before $gaps $cells]
}

# Shard pins
# The ring_clk pin gets the cells until its arrival, midway between early
# and late, comes SHIFT_PIN_AIM after the clk pin's within SHIFT_PIN_SKEW
# at both corners, less what routing takes off it (SHIFT_PIN_ROUTING). Both directions between the trees then see half the spread of
# early and late arrivals. The ring_clk tree only has to meet its own
# 10 ns period in functional mode, so the delay costs nothing there.
proc shard_skews {shard offset} {
    global SHIFT_PIN_AIM
    lmap scene {shift_slow shift_fast} {
        lassign [shard_pin_skew $shard $scene] inward outward
        expr {($inward - $outward) / 2.0 + $SHIFT_PIN_AIM - $offset}
    }
}

proc balance_shift_pins {} {
    global SHARD_COUNT SHIFT_PIN_SKEW SHIFT_PIN_ROUTING SHIFT_BALANCE_MOST
    for {set index 0} {$index < $SHARD_COUNT} {incr index} {
        set shard u_shard$index
        lassign [delay_clock_pins [list $shard/ring_clk] shift_balance_$index [list shard_skews $shard $SHIFT_PIN_ROUTING] \
            $SHIFT_PIN_SKEW $SHIFT_BALANCE_MOST] before after cells
        puts [format "clock balance: %s, skew %.1f and %.1f ps before (SS, FF), %.1f and %.1f after %d cells, less routing" \
            $shard {*}$before {*}$after $cells]
    }
}

# Shard pins again, on the global routes and on the extracted layout
# Routing moved the skew by up to 18 ps from what the placement's
# estimates gave (runs top-r8 to top-r11), and the global routes still
# left it up to 14 ps off the extracted layout. Each chain takes one cell
# more, or gives up its last one, where that leaves the skew smaller in
# size. The wires come from the global routes, or with "" from the
# extracted parasitics that are read. Returns the shards whose chain
# changed.
proc tune_shift_pins {from} {
    global SHARD_COUNT SHIFT_PIN_SKEW parasitics_from
    set parasitics_from $from
    estimate $parasitics_from
    set block [ord::get_db_block]
    set changed {}
    for {set index 0} {$index < $SHARD_COUNT} {incr index} {
        set shard u_shard$index
        set skews [shard_skews $shard 0]
        set change 0
        if {[tcl::mathfunc::max {*}$skews] > $SHIFT_PIN_SKEW} {
            set change [lindex [delay_clock_pins [list $shard/ring_clk] shift_balance_${index}_tune \
                [list shard_skews $shard 0] $SHIFT_PIN_SKEW 1] 2]
        } elseif {[tcl::mathfunc::min {*}$skews] < -$SHIFT_PIN_SKEW} {
            set last [tree_driver [[[$block findInst $shard] findITerm ring_clk] getNet]]
            if {$last ne "" && [string match shift_balance_* [$last getName]]} {
                set name [$last getName]
                unset_dont_touch [get_cells $name]
                set master [[$last getMaster] getName]
                remove_buffers [get_cells $name]
                estimate $parasitics_from
                if {[largest_size [shard_skews $shard 0]] < [largest_size $skews]} {
                    set change -1
                } else {
                    set cell [get_full_name [insert_buffer -buffer_cell $master \
                        -load_pins [get_pins $shard/ring_clk] -buffer_name $name -net_name $name]]
                    set_dont_touch [get_cells $cell]
                    estimate $parasitics_from
                    lappend changed $shard
                }
            }
        }
        if {$change} {
            lappend changed $shard
        }
        puts [format "clock balance: %s, skew %.1f and %.1f ps (SS, FF), %.1f and %.1f after %+d cells" \
            $shard {*}$skews {*}[shard_skews $shard 0] $change]
    }
    return $changed
}

# Whether a shard's skew is past SHIFT_PIN_SKEW at either corner
proc shift_pins_apart {} {
    global SHARD_COUNT SHIFT_PIN_SKEW
    for {set index 0} {$index < $SHARD_COUNT} {incr index} {
        if {[largest_size [shard_skews u_shard$index 0]] > $SHIFT_PIN_SKEW} {
            return 1
        }
    }
    return 0
}

# The top's own ring_clk registers
# The ring_clk tree clocks the ring head's registers level with the
# shards' ring_clk registers, which is about 150 ps ahead of the top's
# clk registers, so in shift mode every path from the head node into the
# core domain needs that much delay in hold cells. The branches of the
# ring_clk tree that reach only the top's registers get tree cells in
# front of them until their mean arrival meets that of the top's clk
# registers at both corners.
proc is_tree_buffer {inst} {
    expr {[regexp {^(clkbuf_|shift_balance)} [$inst getName]] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}
}

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Whether no shard pin hangs below a net of the tree
proc top_branch {net} {
    global top_branches
    if {[dict exists $top_branches $net]} {
        return [dict get $top_branches $net]
    }
    set only_top 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set only_top 0
        } elseif {[is_tree_buffer $inst] && ![top_branch [[$inst findITerm Y] getNet]]} {
            set only_top 0
        }
    }
    dict set top_branches $net $only_top
    return $only_top
}

# Loads where a branch of the top's registers leaves a shared net: the
# input of a tree buffer whose branch is the top's alone, or a register's
# clock pin
proc top_branch_loads {net} {
    set points {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$inst getMaster] isBlock]} continue
        if {[is_tree_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {[top_branch $output]} {
                lappend loads $pin
            } else {
                lappend points {*}[top_branch_loads $output]
            }
        } else {
            lappend loads $pin
        }
    }
    if {[llength $loads]} {
        lappend points $loads
    }
    return $points
}

# Mean of the mid arrivals of rising scan_clk at clock pins, in ps
proc mean_scan_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        lassign [scan_clock_arrival $pin $scene] early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pins of the top's registers below a net, through the tree's
# buffers and the clock gates
proc tree_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_tree_buffer $inst]} {
            lappend pins {*}[tree_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend pins {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# Root net of a clock tree, up from a shard's clock pin
proc tree_root {pin} {
    set net [[[[ord::get_db_block] findInst u_shard0] findITerm $pin] getNet]
    while {[set driver [tree_driver $net]] ne "" && [is_tree_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Clock pins of the top's registers below some loads of the tree
proc point_sinks {loads} {
    set block [ord::get_db_block]
    set pins {}
    foreach load $loads {
        set inst [$block findInst [file dirname $load]]
        if {[is_tree_buffer $inst]} {
            lappend pins {*}[tree_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend pins $load
        }
    }
    return $pins
}

proc branch_gaps {sinks core_mean} {
    lmap scene {shift_slow shift_fast} {expr {[dict get $core_mean $scene] - [mean_scan_arrival $sinks $scene]}}
}

# Each branch is brought level on its own, so that the ring head's
# registers stay as close together as the tree left them.
proc balance_top_ring_registers {} {
    global TOP_RING_BALANCE_MOST top_branches
    set top_branches [dict create]
    set ring_root [tree_root ring_clk]
    set core_pins [tree_sinks [tree_root clk]]
    foreach scene {shift_slow shift_fast} {
        dict set core_mean $scene [mean_scan_arrival $core_pins $scene]
    }
    set index 0
    foreach loads [top_branch_loads $ring_root] {
        set sinks [point_sinks $loads]
        lassign [delay_clock_pins $loads shift_balance_ring_$index [list branch_gaps $sinks $core_mean] \
            0 $TOP_RING_BALANCE_MOST] before after cells
        puts [format "clock balance: ring_clk branch %d of %d registers, %.1f and %.1f ps ahead of the clk registers (SS, FF), %.1f and %.1f after %d cells" \
            $index [llength $sinks] {*}$before {*}$after $cells]
        incr index
    }
}

# Port registers
# The port budgets count on the registers of port paths being clocked
# within 30 ps of their clock's mean arrival. Those that the tree clocks
# more than PORT_REGISTER_SKEW early get cells in front of their clock
# pins, and a cell may take them past the mean, which one cell of the
# tree cannot do by 30 ps. Registers clocked late cannot be mended this
# way.
proc port_register_gaps {pin mean} {
    global PORT_REGISTER_SKEW
    set scene func_slow
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    set clock [lindex $mean 0]
    if {![regexp [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}] $text -> early late]} {
        error "clock balance: no rising $clock at $pin"
    }
    list [expr {max(0.0, [lindex $mean 1] - ($early + $late) / 2 - $PORT_REGISTER_SKEW)}]
}

proc balance_port_registers {} {
    global SHIFT_BALANCE_MOST
    set_mode func
    set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set at_ports [dict create]
    foreach port [all_inputs] {
        if {[get_full_name $port] in $sources} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                dict set at_ports [get_full_name [$pin instance]] 1
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                dict set at_ports [get_full_name [$pin instance]] 1
            }
        }
    }
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set times {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            with_output_to_variable text [list report_arrival -scene func_slow -digits 3 $pin]
            if {[regexp [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}] $text -> early late]} {
                set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
                lappend times [list $name [expr {($early + $late) / 2}] [dict exists $at_ports [get_full_name [$pin instance]]]]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
        set index 0
        foreach item $times {
            lassign $item pin time at_port
            if {!$at_port} continue
            lassign [delay_clock_pins [list $pin] port_balance_${clock}_$index [list port_register_gaps $pin [list $clock $mean]] \
                0 $SHIFT_BALANCE_MOST] before after cells
            if {$cells} {
                puts [format "clock balance: %s more than %d ps ahead of the mean of %s at SS, cells in front: %d" \
                    $pin $::PORT_REGISTER_SKEW $clock $cells]
            }
            incr index
        }
    }
    set_mode shift
}

# The top's clk registers against the shards' registers
# A shard's registers are clocked at its clk pin's arrival plus the
# insertion that its timing view gives at the pin's slew. The top's
# registers get tree cells at the root of their own branch until their
# mean arrival at SS meets the mean of the shards' registers, with what
# routing adds to the shards' side (CLOCK_LEVEL_ROUTING).

source scripts/view_latency.tcl

# Mean arrival of the shards' clk registers at SS, in ps
proc shard_register_mean {} {
    global SHARD_COUNT
    set sum 0.0
    for {set index 0} {$index < $SHARD_COUNT} {incr index} {
        set pin u_shard$index/clk
        with_output_to_variable text [list report_arrival -scene func_slow -digits 3 [get_pins $pin]]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock balance: no rising clk at $pin"
        }
        set slew [get_property [get_pins $pin] slew_max]
        set sum [expr {$sum + ($early + $late) / 2 + [view_latency $::env(TOP_SHARD_LIB) clk $slew]}]
    }
    expr {$sum / $SHARD_COUNT}
}

# Mean arrival of the top's clk registers at SS, in ps
proc top_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene func_slow -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$sum / $count}
}

proc level_gap {} {
    global CLOCK_LEVEL_ROUTING
    list [expr {[shard_register_mean] + $CLOCK_LEVEL_ROUTING - [top_register_mean]}]
}

proc balance_top_registers {} {
    global CLOCK_LEVEL_TOLERANCE CLOCK_LEVEL_MOST
    set_mode func
    set root [lindex [get_cells clkbuf_clk_top*] 0]
    lassign [delay_clock_pins [list [get_full_name $root]/A] clkbuf_clk_level level_gap \
        $CLOCK_LEVEL_TOLERANCE $CLOCK_LEVEL_MOST] before after cells
    puts [format "clock balance: the top's clk registers %.1f ps ahead of the shards' at SS, less routing, %.1f after %d cells" \
        {*}$before {*}$after $cells]
    set_mode shift
}
