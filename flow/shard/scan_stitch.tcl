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
# The flops are split by x into equal strips, one chain each, west to
# east. Inside a strip the ring-domain flops come first, so each chain
# crosses domains at most once. Each group snakes up and down an even
# number of columns, so the chain ends low, near scan_out.
set by_x [lsort -integer -index 2 $flops]
set chains {}
set column_target [expr {10.0 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set first [expr {$chain * $flop_count / $SCAN_CHAINS}]
    set last [expr {($chain + 1) * $flop_count / $SCAN_CHAINS - 1}]
    set strip [lrange $by_x $first $last]
    set x_min [lindex $strip 0 2]
    set width [expr {max(1, [lindex $strip end 2] - $x_min)}]
    set columns [expr {2 * max(1, int(round($width / $column_target / 2.0)))}]
    set order {}
    foreach domain {ring_clk clk} {
        set keyed {}
        foreach flop $strip {
            lassign $flop inst flop_domain x y
            if {$flop_domain ne $domain} continue
            set column [expr {min($columns - 1, int(($x - $x_min) * $columns / $width))}]
            set rank [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $rank [$inst getName] $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
            lappend order [lindex $item 3]
        }
    }
    if {[llength $order] != [llength $strip]} {
        error "scan stitch: chain $chain holds flops of a clock other than clk and ring_clk"
    }

    # Last flop
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
        set inst [lindex $order $tail]
        if {![captures_foreign $inst [dict get $domain_of $inst]]} break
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

# Stitch
# SDFH has QN only, so each chain inverts at every flop. The RTL ties
# scan_out low: its tie cells are removed and the port joins the last QN.
set chain 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$scan_in getNet]
    foreach inst $order {
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        $scan_pin connect $previous
        set previous [output_net $inst]
    }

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
    puts [format "scan stitch: chain %d, %d flops, %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [$last getName]]
    incr chain
}

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
