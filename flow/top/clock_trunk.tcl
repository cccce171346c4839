# Clock trunks of the top, from the pins to the shards' clock pins and to
# the roots of the top's own trees

proc um_of {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_centre {box} {
    list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    box_centre [$bterm getBBox]
}

proc iterm_centre {inst_name pin} {
    box_centre [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getBBox]
}

proc output_net {inst} {
    [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y] getNet
}

# The centre of the spine: halfway between the rows of shards, and on the
# middle of the clock pins
proc spine_centre {} {
    global CLOCK_PORTS
    set block [ord::get_db_block]
    set south_top {}
    set north_bottom {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            lappend south_top [$box yMax]
        } else {
            lappend north_bottom [$box yMin]
        }
    }
    set y [um_of [expr {([tcl::mathfunc::max {*}$south_top] + [tcl::mathfunc::min {*}$north_bottom]) / 2}]]
    set xs [lmap port $CLOCK_PORTS {lindex [port_centre $port] 0}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y
}

# The mux that a shard clock pin hangs on, before any tree
proc clock_mux {shard_pin} {
    set net [[[[ord::get_db_block] findInst u_shard0] findITerm $shard_pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock trunk: nothing drives u_shard0/$shard_pin"
}

# Buffer at the pin and repeaters up the middle channel, ending at the
# mux inputs in the spine
proc build_port_trunk {port mux_y} {
    global CLOCK_PIN_BUFFER CLOCK_TRUNK_BUFFER CLOCK_TRUNK_SPACING
    set block [ord::get_db_block]
    lassign [port_centre $port] x y
    set net [[$block findBTerm $port] getNet]
    set cell [insert_buffer -net [$net getName] -buffer_cell $CLOCK_PIN_BUFFER -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port]
    set trunk_nets [list [output_net $cell]]
    set stages [expr {int(ceil(($mux_y - $y) / $CLOCK_TRUNK_SPACING))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set at [expr {$y + ($mux_y - $y) * $stage / $stages}]
        set cell [insert_buffer -net [[lindex $trunk_nets end] getName] -buffer_cell $CLOCK_TRUNK_BUFFER \
            -location [list $x $at] -buffer_name clkbuf_${port}_trunk_$stage -net_name clknet_${port}_trunk_$stage]
        lappend trunk_nets [output_net $cell]
    }
    return $trunk_nets
}

# Tree from the mux to one clock pin of every shard. Shards n and n + 4
# face each other across the spine, so each tap sits on the centre line
# between their pins. A driver halfway to the outer tap serves the two
# taps of each half, the outer one first in CLOCK_TAP_BUFFERS. At the
# centre, it was a stage that covered no distance, and the shard pins came
# 10 ps later (runs top-t10 and top-t11).
proc build_shard_tree {clock shard_pin centre_x centre_y} {
    global CLOCK_SIDE_BUFFER CLOCK_TAP_BUFFERS
    set block [ord::get_db_block]
    set by_x [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set x [format %.3f [lindex [iterm_centre [$inst getName] $shard_pin] 0]]
        dict lappend by_x $x [$inst getName]/$shard_pin
    }
    set sides [dict create west {} east {}]
    foreach x [lsort -real [dict keys $by_x]] {
        dict lappend sides [expr {$x < $centre_x ? "west" : "east"}] $x
    }
    set side_pins {}
    dict for {side xs} $sides {
        set xs [lsort -real -decreasing -command [list apart_from $centre_x] $xs]
        set tap_pins {}
        foreach x $xs cell $CLOCK_TAP_BUFFERS {
            set tap [insert_buffer -load_pins [get_pins [dict get $by_x $x]] -buffer_cell $cell \
                -location [list $x $centre_y] -buffer_name clkbuf_${clock}_tap -net_name clknet_${clock}_tap]
            lappend tap_pins [get_full_name $tap]/A
        }
        set outer_x [lindex $xs 0]
        set driver [insert_buffer -load_pins [get_pins $tap_pins] -buffer_cell $CLOCK_SIDE_BUFFER \
            -location [list [expr {($centre_x + $outer_x) / 2.0}] $centre_y] -buffer_name clkbuf_${clock}_$side -net_name clknet_${clock}_$side]
        lappend side_pins [get_full_name $driver]/A
    }
    return $side_pins
}

proc apart_from {centre a b} {
    expr {abs($a - $centre) < abs($b - $centre) ? -1 : abs($a - $centre) > abs($b - $centre)}
}

# Root of the top's own registers: every other load of the mux
proc build_top_root {clock mux centre_x centre_y} {
    global CLOCK_TOP_ROOT_BUFFER
    set net [[$mux findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp "^clkbuf_${clock}_(west|east)" [$inst getName]]} continue
        lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    }
    set root [insert_buffer -load_pins [get_pins $loads] -buffer_cell $CLOCK_TOP_ROOT_BUFFER \
        -location [list $centre_x $centre_y] -buffer_name clkbuf_${clock}_top -net_name clknet_${clock}_top]
    output_net $root
}

# Clock gates next to their registers
# Each gate stands at the middle of its registers, so that the gated
# branch is short and the branch above it is shared with the others.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set gated_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        lappend gated_nets [$net getName]
        if {![llength $xs]} continue
        set x [um_of [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
        set y [um_of [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    }
    return $gated_nets
}

# Nets of the trunks, from the clock ports to the taps
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^((clk|ring_clk|scan_clk)_port|clknet_(clk|ring_clk|scan_clk)_(trunk|west|east|tap))} [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

proc build_clock_trunks {} {
    global CLOCK_TRUNK_NDR CLOCK_TRUNK_LAYERS CLOCK_ROOT_BUFFER
    lassign [spine_centre] centre_x centre_y

    # Muxes at the centre, in the fastest threshold of their cell
    set core_mux [clock_mux clk]
    set ring_mux [clock_mux ring_clk]
    foreach mux [list $core_mux $ring_mux] offset {-1 1} {
        set master [[$mux getMaster] getName]
        replace_cell [get_cells [$mux getName]] [regsub {_[A-Z]+$} $master _L]
        place_inst -name [$mux getName] -location [list [expr {$centre_x + $offset}] $centre_y] -status PLACED
    }

    foreach port {clk ring_clk scan_clk} {
        build_port_trunk $port $centre_y
    }

    set top_nets {}
    foreach clock {clk ring_clk} mux [list $core_mux $ring_mux] {
        build_shard_tree $clock $clock $centre_x $centre_y
        lappend top_nets [[build_top_root $clock $mux $centre_x $centre_y] getName]
    }

    # Each mux drives one buffer, which drives the rest. Loaded with the
    # drivers of both halves and the top's root, the mux gave them a slow
    # edge, and the clk tree came out of extraction about 15 ps later
    # against the ring_clk tree than its estimates had it.
    foreach clock {clk ring_clk} mux [list $core_mux $ring_mux] {
        insert_buffer -net [[[$mux findITerm Y] getNet] getName] -buffer_cell $CLOCK_ROOT_BUFFER \
            -location [list $centre_x $centre_y] -buffer_name clkbuf_${clock}_root -net_name clknet_${clock}_root
    }

    set nets [concat [trunk_nets] [list [[$core_mux findITerm Y] getNet] [[$ring_mux findITerm Y] getNet]]]
    # Double width and spacing on the trunk's own layers. The router keeps
    # the rule only in part, and wrote about 1,600 of the 1,900 um at the
    # default width as taper near pins (runs top-t5 to top-t8).
    set layers [string map {- :} $CLOCK_TRUNK_LAYERS]
    create_ndr -name $CLOCK_TRUNK_NDR -width [list $layers *2] -spacing [list $layers *2]
    foreach net $nets {
        assign_ndr -ndr $CLOCK_TRUNK_NDR -net [$net getName]
    }
    if {[info procs route_clock_trunk] ne ""} {
        route_clock_trunk [lmap net $nets {$net getName}]
    }
    return $top_nets
}
