# Checks a placed shard DEF against the floorplan and scan targets

source flow/settings/shard.tcl
read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef_file
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Prints one result: a summary, then the first ten problems if any
proc verdict {item ok summary {problems {}}} {
    global failures
    set text "check_floorplan: [expr {$ok ? "pass" : "FAIL"}] $item: $summary"
    if {[llength $problems]} {
        append text "; " [join [lrange $problems 0 9] ", "]
    }
    puts $text
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Instances by kind
set macros {}
set taps {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] eq $TAP_CELL_NAME} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# Utilization
# The outline is sized for the routed shard, which adds the tree, hold
# cells and repair, so the placed shard must lie below the target by no
# more than that growth.
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {$utilization <= $CORE_UTILIZATION && $utilization >= $CORE_UTILIZATION - 5.0}] \
    [format "%.2f%% of a %s x %s um core, target %s%% once routed" $utilization [um [$core dx]] [um [$core dy]] $CORE_UTILIZATION]

# Pins
# Every pin lies on the south edge, on M3 or M5. Request pins sit west of
# clk, result pins east of it, and clk within 1 um of the middle.
set off_edge {}
set position {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] != [$die yMin] || $layer ni $IO_PLACER_V} {
                lappend off_edge "[$bterm getName] ($layer [um [$box xMin]] [um [$box yMin]])"
            }
            dict set position [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
verdict pin_edge [expr {[llength $off_edge] == 0}] "[dict size $position] pins, [llength $off_edge] off the south edge or on other layers" $off_edge
set clock_x [expr {[dict exists $position clk] ? [dict get $position clk] : -1}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
verdict pin_clock [expr {$clock_x >= 0 && abs($clock_x - $middle) <= $dbu}] \
    "clk at [um $clock_x] um, die middle at [um $middle] um"
set misplaced {}
dict for {name x} $position {
    if {[string match req_* $name] && $x >= $clock_x} {
        lappend misplaced $name
    }
    if {[string match res_* $name] && $x <= $clock_x} {
        lappend misplaced $name
    }
}
verdict pin_order [expr {[llength $misplaced] == 0}] "[llength $misplaced] request or result pins on the wrong side of clk" $misplaced

# Macros
set allowed {R0 MY MX R180}
set problems {}
set grid_step [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni $allowed} {
        lappend problems "[$inst getName] is $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid_step || $y % $grid_step} {
        lappend problems "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
if {$grid eq "NULL"} {
    lappend problems "no M4 tracks"
} else {
    set track_offset [lindex [$grid getGridY] 0]
    set track_pitch [expr {[lindex [$grid getGridY] 1] - $track_offset}]
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_offset) % $track_pitch} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
                break
            }
        }
    }
}
verdict macros_legal [expr {[llength $macros] == 6 && [llength $problems] == 0}] "[llength $macros] SRAMs" $problems

# Cluster arrangement
# Four ways against the west wall around a channel, pins facing it, read
# ports meeting at the middle. Two tenant SRAMs against the east wall,
# pins facing west.
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
}
proc read_port_y {inst} {
    set low 1e12
    set high -1e12
    foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set low [expr {min($low, [$pin yMin])}]
        set high [expr {max($high, [$pin yMax])}]
    }
    return [expr {($low + $high) / 2}]
}
set ways {}
set tenants {}
foreach inst $macros {
    if {[regexp {u_way\d} [$inst getName]]} {
        lappend ways $inst
    } elseif {[regexp {u_tenant\d} [$inst getName]]} {
        lappend tenants $inst
    }
}
set arrangement {}
if {[llength $ways] == 4} {
    set west [tcl::mathfunc::min {*}[lmap inst $ways {[$inst getBBox] xMin}]]
    set cluster_low [tcl::mathfunc::min {*}[lmap inst $ways {[$inst getBBox] yMin}]]
    set cluster_high [tcl::mathfunc::max {*}[lmap inst $ways {[$inst getBBox] yMax}]]
    set cluster_middle [expr {($cluster_low + $cluster_high) / 2}]
    if {$west != [$core xMin]} {
        lappend arrangement "the ways stand [um [expr {$west - [$core xMin]}]] um off the west wall"
    }
    foreach inst $ways {
        set box [$inst getBBox]
        set column [expr {[$box xMin] == $west ? "left" : "right"}]
        set facing [expr {$column eq "left" ? "east" : "west"}]
        if {[pin_side $inst] ne $facing} {
            lappend arrangement "[$inst getName] has its pins to the [pin_side $inst]"
        }
        if {abs([read_port_y $inst] - $cluster_middle) > [$box dy] / 2} {
            lappend arrangement "[$inst getName] has its read port away from the middle"
        }
    }
} else {
    lappend arrangement "[llength $ways] table SRAMs"
}
if {[llength $tenants] == 2} {
    set tenant_low [tcl::mathfunc::min {*}[lmap inst $tenants {[$inst getBBox] yMin}]]
    set tenant_high [tcl::mathfunc::max {*}[lmap inst $tenants {[$inst getBBox] yMax}]]
    foreach inst $tenants {
        set box [$inst getBBox]
        if {[$box xMax] != [$core xMax]} {
            lappend arrangement "[$inst getName] stands off the east wall"
        }
        if {[pin_side $inst] ne "west"} {
            lappend arrangement "[$inst getName] has its pins to the east"
        }
        if {abs([read_port_y $inst] - ($tenant_low + $tenant_high) / 2) > [$box dy] / 2} {
            lappend arrangement "[$inst getName] has its read port away from the middle"
        }
    }
} else {
    lappend arrangement "[llength $tenants] tenant SRAMs"
}
verdict macro_arrangement [expr {[llength $arrangement] == 0}] "ways on the west wall, tenants on the east wall" $arrangement

# Keep-outs
set halo [expr {round($MACRO_HALO * $dbu)}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] - $halo && [$keep yMin] <= [$box yMin] - $halo &&
            [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend intruders "[$inst getName] has no keep-out"
    }
    foreach cell [concat $cells $taps] {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
            [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
            lappend intruders "[$cell getName] by [$inst getName]"
        }
    }
}
verdict keep_outs [expr {[llength $intruders] == 0}] "[um $halo] um around each SRAM" $intruders

# Taps
# Every cell needs a tap in its own row within reach; a tap spans both
# wells of the row.
set tap_rows [dict create]
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend tap_rows $y [expr {$x + [[$tap getMaster] getWidth] / 2}]
}
dict for {y xs} $tap_rows {
    dict set tap_rows $y [lsort -integer $xs]
}
set reach [expr {$MAX_TAP_REACH * $dbu}]
set far {}
foreach cell $cells {
    lassign [$cell getLocation] x y
    set center [expr {$x + [[$cell getMaster] getWidth] / 2}]
    set nearest 1e12
    if {[dict exists $tap_rows $y]} {
        set xs [dict get $tap_rows $y]
        set at [lsearch -sorted -integer -bisect $xs $center]
        foreach index [list $at [expr {$at + 1}]] {
            if {$index >= 0 && $index < [llength $xs]} {
                set nearest [expr {min($nearest, abs([lindex $xs $index] - $center))}]
            }
        }
    }
    if {$nearest > $reach} {
        lappend far [$cell getName]
    }
}
verdict taps [expr {[llength $taps] > 0 && [llength $far] == 0}] \
    "[llength $taps] taps, [llength $far] of [llength $cells] cells beyond $MAX_TAP_REACH um" $far

# Scan chains
# Each chain runs from scan_in[k] through SI and QN of scan flops, and D
# and Q of lockup latches, to scan_out[k]; together they hold every scan
# flop once, in lengths that differ by one at most.
set scan_flops {}
foreach cell $cells {
    if {[[$cell getMaster] findMTerm SI] ne "NULL"} {
        dict set scan_flops $cell 0
    }
}
# Loads of a net, and the nets behind the buffers and inverters that
# repair put on it
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}
proc buffered_loads {net} {
    set loads {}
    foreach each [buffered_nets $net] {
        foreach iterm [$each getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}
set lengths {}
set chain_problems {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend chain_problems "chain $chain has no ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set latches 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops] && $latches <= $length + 1} {
        set next ""
        foreach load [buffered_loads $net] {
            if {[[$load getMTerm] getName] eq "SI" && [dict exists $scan_flops [$load getInst]]} {
                set next [$load getInst]
                break
            }
        }
        if {$next eq ""} {
            set latch ""
            foreach load [buffered_loads $net] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
                    set latch $inst
                    break
                }
            }
            if {$latch eq ""} break
            incr latches
            set net [[$latch findITerm Q] getNet]
            continue
        }
        if {[dict get $scan_flops $next]} {
            lappend chain_problems "[$next getName] is on two chains"
            break
        }
        dict set scan_flops $next 1
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_problems "[$next getName] drives nothing"
        }
    }
    if {$net eq "NULL" || [$scan_out getNet] eq "NULL" || [$scan_out getNet] ni [buffered_nets $net]} {
        lappend chain_problems "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    lappend lengths $length
}
set missing 0
dict for {flop on_chain} $scan_flops {
    if {!$on_chain} {
        incr missing
    }
}
if {$missing} {
    lappend chain_problems "$missing scan flops on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_problems "lengths $lengths are not balanced"
}
# Port behind a net, through buffers
proc root_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}
set enable_nets [dict create]
foreach flop [dict keys $scan_flops] {
    dict set enable_nets [[$flop findITerm SE] getNet] 1
}
foreach net [dict keys $enable_nets] {
    if {[root_port $net] ne "scan_en"} {
        lappend chain_problems "SE pins on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not fed by scan_en"
    }
}
verdict scan_chains [expr {[llength $lengths] == $SCAN_CHAINS && [llength $chain_problems] == 0}] \
    "lengths $lengths" $chain_problems

# Routing layers
# Pins and supply wires stay within M1 to M6, and the M6 straps are the
# shard's supply pins.
set allowed_layers {M1 M2 M3 M4 M5 M6}
set stray {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed_layers} {
                lappend stray "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            dict set supply_layers $layer 1
            if {$layer ni $allowed_layers} {
                lappend stray "[$net getName] wire on $layer"
            }
        }
    }
}
foreach layer {M1 M2 M5 M6} {
    if {![dict exists $supply_layers $layer]} {
        lappend stray "no supply wires on $layer"
    }
}
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set on_m6 0
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    set on_m6 1
                }
            }
        }
    }
    if {!$on_m6} {
        lappend stray "$supply has no pin on M6"
    }
}
verdict routing_layers [expr {[llength $stray] == 0}] "supply wires on [lsort [dict keys $supply_layers]]" $stray

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
