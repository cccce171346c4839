# Scan chains: four chains stitched by location after global placement

source flow/settings/shard.tcl
source flow/shard/open.tcl
set build $::env(SHARD_BUILD)

read_db $build/global_place.odb
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]

# Clock domain of a register: the port behind its clock pin, through
# clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Scan flops by master, with their domain and place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan stitch: no clock port behind [$inst getName]"
    }
    dict set domain_of $inst $domain
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $x $y]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops"

# Flops that capture from another domain
# A chain must not end on the first stage of a synchronizer, because its
# output would then reach scan_out as well as the second stage. Every flop
# whose D cone holds a register of another domain counts as such a stage.
proc captures_foreign {inst domain} {
    global domain_of
    set pending [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $domain_of $driver]} {
                    if {[dict get $domain_of $driver] ne $domain} {
                        return 1
                    }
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
    return 0
}

# Order
# The clk flops are split by x into strips, one chain each, west to east,
# and every ring_clk flop goes to the end of the last chain. The top joins
# the four chains in series, so its chain then changes clock tree once in
# the shard. Each group snakes up and down an even number of columns, so
# it ends low, near scan_out. The ring_clk group snakes from east to west,
# which starts it near the end of the last strip and ends it near scan_out.
set column_target [expr {10.0 * [$block getDbUnitsPerMicron]}]
proc snake {group {direction east}} {
    global column_target
    if {![llength $group]} {
        return {}
    }
    set xs [lmap flop $group {lindex $flop 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set columns [expr {2 * max(1, int(round($width / $column_target / 2.0)))}]
    set keyed {}
    foreach flop $group {
        lassign $flop inst domain x y
        set column [expr {min($columns - 1, int(($x - $x_min) * $columns / $width))}]
        if {$direction eq "west"} {
            set column [expr {$columns - 1 - $column}]
        }
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank [$inst getName] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
}

set core_flops [lsort -integer -index 2 [lsearch -all -inline -index 1 $flops clk]]
set ring_flops [lsearch -all -inline -index 1 $flops ring_clk]
if {[llength $core_flops] + [llength $ring_flops] != $flop_count} {
    error "scan stitch: scan flops on a clock other than clk and ring_clk"
}
set last_length [expr {$flop_count - ($SCAN_CHAINS - 1) * $flop_count / $SCAN_CHAINS}]
if {[llength $ring_flops] > $last_length} {
    error "scan stitch: [llength $ring_flops] ring_clk flops do not fit into a chain of $last_length"
}

set chains {}
set first 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set length [expr {($chain + 1) * $flop_count / $SCAN_CHAINS - $chain * $flop_count / $SCAN_CHAINS}]
    if {$chain == $SCAN_CHAINS - 1} {
        set order [concat [snake [lrange $core_flops $first end]] [snake $ring_flops west]]
    } else {
        set order [snake [lrange $core_flops $first [expr {$first + $length - 1}]]]
    }
    incr first $length

    # Last flop
    # Searched among the flops of the chain's last clock only, so the
    # search adds no change of tree.
    set tail_domain [dict get $domain_of [lindex $order end]]
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
        set inst [lindex $order $tail]
        if {[dict get $domain_of $inst] ne $tail_domain} {
            set tail -1
            break
        }
        if {![captures_foreign $inst $tail_domain]} break
    }
    if {$tail < 0} {
        error "scan stitch: chain $chain has no $tail_domain flop that can end it"
    }
    if {$tail != [llength $order] - 1} {
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    }
    lappend chains $order
}

# Net on a flop's QN, made if the flop drives nothing yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Lockup latch behind the last flop of one clock tree
# In shift mode scan_clk reaches the next flop through the other tree, at
# another insertion delay. The latch takes the launching flop's clock net
# and is open while that clock is low, so the next flop sees the bit half
# a scan_clk period after it was launched. It adds no shift cycle.
proc lockup_latch {launch name} {
    global SCAN_LOCKUP_LATCH
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $SCAN_LOCKUP_LATCH]
    if {$master eq "NULL"} {
        error "scan stitch: no cell $SCAN_LOCKUP_LATCH"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "scan stitch: an instance $name exists already"
    }
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect [output_net $launch]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $net
    $latch setOrient [$launch getOrient]
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    return $net
}

# Stitch
# SDFH has QN only, so each chain inverts at every flop. The RTL ties
# scan_out low: its tie cells are removed and the port joins the last QN.
set chain 0
set latch_count 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$scan_in getNet]
    set previous_inst ""
    set changes 0
    foreach inst $order {
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        if {$previous_inst ne "" && [dict get $domain_of $previous_inst] ne [dict get $domain_of $inst]} {
            set previous [lockup_latch $previous_inst "scan_lockup_${chain}_$changes"]
            puts [format "scan stitch: chain %d, lockup latch from %s %s to %s %s" $chain \
                [dict get $domain_of $previous_inst] [$previous_inst getName] [dict get $domain_of $inst] [$inst getName]]
            incr changes
        }
        $scan_pin connect $previous
        set previous [output_net $inst]
        set previous_inst $inst
    }
    incr latch_count $changes

    set tied [$scan_out getNet]
    $scan_out disconnect
    set loads 0
    foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    $scan_out connect $previous

    set last [lindex $order end]
    puts [format "scan stitch: chain %d, %d flops, lockup latches %d, %s to %s" $chain [llength $order] \
        $changes [[lindex $order 0] getName] [$last getName]]
    incr chain
}
puts "scan stitch: $latch_count lockup latches"

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
