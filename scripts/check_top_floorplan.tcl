# Checks a placed top DEF against the floorplan and scan targets

source flow/settings/top.tcl
read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS [list $::env(TOP_SHARD_LEF)]] {
    read_lef $lef_file
}
read_def $::env(CHECK_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {item ok detail} {
    global failures
    if {$ok} {
        puts "check_top_floorplan: pass $item: $detail"
    } else {
        puts "check_top_floorplan: FAIL $item: $detail"
        incr failures
    }
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Shards
set shards {}
for {set index 0} {$index < $SHARD_COUNT} {incr index} {
    set inst [$block findInst u_shard$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $SHARD_MODULE} {
        verdict shards 0 "no $SHARD_MODULE instance u_shard$index"
        continue
    }
    lappend shards $inst
}
if {[llength $shards] != $SHARD_COUNT} {
    puts "check_top_floorplan: $failures failures"
    exit 1
}

# Rows and orientations
# The north row holds u_shard0 to u_shard3 upright, west to east, and the
# south row u_shard4 to u_shard7 mirrored in y.
set north [lrange $shards 0 [expr {$SHARD_COLUMNS - 1}]]
set south [lrange $shards $SHARD_COLUMNS end]
set wrong {}
foreach row [list $north $south] orient {R0 MX} {
    set y [[[lindex $row 0] getBBox] yMin]
    set previous ""
    foreach inst $row {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            lappend wrong "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {[$box yMin] != $y} {
            lappend wrong "[$inst getName] is out of its row"
        }
        if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
            lappend wrong "[$inst getName] is not east of [$previous getName]"
        }
        set previous $inst
    }
}
set north_box [[lindex $north 0] getBBox]
set south_box [[lindex $south 0] getBBox]
if {[$north_box yMin] <= [$south_box yMax]} {
    lappend wrong "the north row is not above the south row"
}
for {set column 0} {$column < $SHARD_COLUMNS} {incr column} {
    if {[[[lindex $north $column] getBBox] xMin] != [[[lindex $south $column] getBBox] xMin]} {
        lappend wrong "u_shard$column and u_shard[expr {$column + $SHARD_COLUMNS}] do not face each other"
    }
}
verdict orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "north row R0, south row MX, in order"}]

# Channels between neighbours in a row
set widest 0
foreach row [list $north $south] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set widest [expr {max($widest, [[$right getBBox] xMin] - [[$left getBBox] xMax])}]
    }
}
verdict channels [expr {$widest <= $MAX_SHARD_CHANNEL * $dbu}] \
    "widest [um $widest] um, at most $MAX_SHARD_CHANNEL um"

# Spine
# Its height must carry the horizontal nets of the busiest cut on the
# usable tracks, and may exceed that by a tenth.
set spine [expr {[$north_box yMin] - [$south_box yMax]}]
set needed [expr {$SPINE_NETS / $SPINE_TRACKS_PER_UM}]
set spine_um [expr {$spine / double($dbu)}]
verdict spine [expr {$spine_um >= $needed && $spine_um <= 1.1 * $needed}] \
    [format "%.3f um for %d nets at %.1f tracks per um, which need %.2f um" $spine_um $SPINE_NETS $SPINE_TRACKS_PER_UM $needed]

# Pins
# Requests on the west edge and verdicts on the east edge, both within
# the spine's height, and all other pins on the south edge. The clocks
# lie within 2 um of the middle of the south edge.
set spine_y0 [$south_box yMax]
set spine_y1 [$north_box yMin]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    incr pin_count
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match req_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $y >= $spine_y0 && $y <= $spine_y1}]
    } elseif {[string match verdict_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $y >= $spine_y0 && $y <= $spine_y1}]
    } elseif {$name in {clk ring_clk scan_clk}} {
        set ok [expr {[$box yMin] == [$die yMin] && abs($x - $centre) <= 2 * $dbu}]
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$ok} {
        lappend misplaced "$name at ([um $x], [um $y])"
    }
}
verdict pins [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$pin_count pins on their edges"}]

# M7 reservation
# Whole-height stripes of obstruction on M7 hold a third of its tracks,
# in one width at one pitch, and no supply wire or via on M7 lies in them.
set m7 [$tech findLayer M7]
set track_grid [$block findTrackGrid $m7]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set stripes [lsort -integer -index 0 $stripes]
set faults {}
set reserved 0
set widths {}
set pitches {}
set previous ""
foreach stripe $stripes {
    lassign $stripe x0 x1 y0 y1
    if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
        lappend faults "stripe at [um $x0] um does not span the die"
    }
    set first [expr {int(ceil(($x0 - $track_origin) / double($track_step)))}]
    set last [expr {int(floor(($x1 - $track_origin) / double($track_step)))}]
    incr reserved [expr {$last - $first + 1}]
    dict set widths [expr {$x1 - $x0}] 1
    if {$previous ne ""} {
        dict set pitches [expr {$x0 - $previous}] 1
    }
    set previous $x0
}
if {[dict size $widths] > 1 || [dict size $pitches] > 1} {
    lappend faults "stripes are not regular: widths [dict keys $widths], pitches [dict keys $pitches]"
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layers [list [$via getTopLayer] [$via getBottomLayer]]
            } else {
                set layers [list [$wire getTechLayer]]
            }
            if {$m7 ni $layers} continue
            foreach stripe $stripes {
                lassign $stripe x0 x1
                if {[$wire xMax] > $x0 && [$wire xMin] < $x1} {
                    lappend faults "[$net getName] on M7 at [um [$wire xMin]] um lies in a stripe"
                    break
                }
            }
        }
    }
}
set share [expr {100.0 * $reserved * $track_step / double([$die dx])}]
verdict m7_reservation [expr {![llength $faults] && abs($share - 100 * $M7_RESERVED_SHARE) <= 1.0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : [format "%d stripes, %.1f%% of the M7 tracks" [llength $stripes] $share]}]

# Routing layers
# Signals stay on M7 and below, and only VDD and VSS use M8 and M9.
set top_level [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
                lappend above "net [$net getName] on [[$wire getTechLayer] getName]"
            }
        }
    }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend above "$master/[$mterm getName] on [$layer getName]"
                }
            }
        }
    }
}
verdict routing_layers [expr {![llength $above]}] \
    [expr {[llength $above] ? [join [lrange $above 0 4] "; "] : "no signal pin above $MAX_ROUTING_LAYER, M8 and M9 carry supply only"}]

# Scan chains
# Chain k runs from scan_in[k] through the top's segment into
# u_shardk/scan_in[0], through the shard's four chains, and leaves on
# scan_out[k]. Every scan flop of the top is on exactly one segment, the
# reset synchronizers on none, and the segments are balanced.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The scan pins that a net reaches through buffers and inverters, which
# repair may have put on the chain: the next flop, or "shard" for the
# shard's first chain, and how many such pins there are
proc chain_loads {net shard} {
    set pending [list $net]
    set found ""
    set hits 0
    for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
        set next {}
        foreach current $pending {
            foreach load [loads_of $current] {
                set inst [$load getInst]
                set pin [[$load getMTerm] getName]
                if {$inst eq $shard && $pin eq "scan_in\[0\]"} {
                    set found shard
                    incr hits
                } elseif {$pin eq "SI"} {
                    set found $inst
                    incr hits
                } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend next [output_net_of $inst]
                }
            }
        }
        set pending $next
    }
    return [list $found $hits]
}

# Whether a net reaches an instance pin or a port through buffers and
# inverters
proc reaches {net target} {
    lassign $target inst pin
    set pending [list $net]
    for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
        set next {}
        foreach current $pending {
            if {$current eq "NULL"} continue
            if {$inst eq "port"} {
                foreach bterm [$current getBTerms] {
                    if {[$bterm getName] eq $pin} {
                        return 1
                    }
                }
            }
            foreach load [loads_of $current] {
                if {[$load getInst] eq $inst && [[$load getMTerm] getName] eq $pin} {
                    return 1
                }
                if {[regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
                    lappend next [output_net_of [$load getInst]]
                }
            }
        }
        set pending $next
    }
    return 0
}

set on_chain {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set shard [$block findInst u_shard$chain]
    if {$scan_in eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set reached 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        lassign [chain_loads $net $shard] next hits
        if {$hits > 1} {
            lappend chain_faults "chain $chain branches after [$net getName]"
            break
        }
        if {$next eq "shard"} {
            set reached 1
            break
        }
        if {$next eq ""} break
        if {[dict exists $on_chain $next]} {
            lappend chain_faults "[$next getName] is on two chains"
            break
        }
        dict set on_chain $next $chain
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
        lappend chain_faults "scan_in\[$chain\] does not reach u_shard$chain/scan_in\[0\] (after $length flops)"
    }

    # Inside the shard the RTL joins its four chains and ends on scan_out[k]
    for {set inner 0} {$inner < 3} {incr inner} {
        set out_net [[$shard findITerm "scan_out\[$inner\]"] getNet]
        set in_pin "scan_in\[[expr {$inner + 1}]\]"
        if {![reaches $out_net [list $shard $in_pin]]} {
            lappend chain_faults "u_shard$chain chains $inner and [expr {$inner + 1}] are not joined"
        }
    }
    set last_net [[$shard findITerm "scan_out\[3\]"] getNet]
    if {![reaches $last_net [list port "scan_out\[$chain\]"]]} {
        lappend chain_faults "u_shard$chain/scan_out\[3\] does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
set missing 0
set synchronizers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $on_chain $inst]} {
        incr missing
    }
    foreach pattern $SCAN_EXCLUDED_MASTERS {
        if {[string match $pattern $master]} {
            incr synchronizers
            if {[[$inst findITerm QN] getNet] ne "NULL"} {
                foreach load [loads_of [[$inst findITerm QN] getNet]] {
                    if {[[$load getMTerm] getName] eq "SI"} {
                        lappend chain_faults "[$inst getName] feeds a chain"
                    }
                }
            }
        }
    }
}
if {$missing} {
    lappend chain_faults "$missing scan flops on no chain"
}
if {[llength $lengths] == $SCAN_CHAINS} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > max(1, $longest / 100)} {
        lappend chain_faults "segments of $shortest to $longest flops"
    }
}
verdict scan [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "$SCAN_CHAINS segments of $lengths flops, $synchronizers synchronizer flops off the chains"}]

puts "check_top_floorplan: $failures failures"
if {$failures} {
    exit 1
}
