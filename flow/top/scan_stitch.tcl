# Scan chains: the top's eight segments, stitched by location after global placement

source flow/settings/top.tcl
source flow/top/open.tcl
set build $::env(TOP_BUILD)

read_db $build/global_place.odb

set block [ord::get_db_block]

# Clock domain of a register: the functional clock port behind its clock
# pin, through buffers, clock gates and the clock muxes
proc clock_domain {iterm} {
    set pending [list [$iterm getNet]]
    set seen {}
    set found {}
    for {set depth 0} {$depth < 32 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                set name [$bterm getName]
                if {$name in {clk ring_clk}} {
                    dict set found $name 1
                }
            }
            foreach candidate [$net getITerms] {
                if {![$candidate isOutputSignal]} continue
                set driver [$candidate getInst]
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
        return ""
    }
    return [lindex [dict keys $found] 0]
}

# Scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan stitch: no single clock port behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $x $y]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count scan flops"

# Segments
# The flops are split by x into one strip a shard column, in equal
# counts, and each strip by y into a north half for the upper shard and a
# south half for the lower one. Inside a segment the ring-domain flops
# come first, so the segment changes clock tree once, and each domain
# snakes up and down columns of about 10 um.
set column_target [expr {10.0 * [$block getDbUnitsPerMicron]}]
proc snake {group} {
    global column_target
    if {![llength $group]} {
        return {}
    }
    set xs [lmap flop $group {lindex $flop 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set columns [expr {max(1, int(round($width / $column_target)))}]
    set keyed {}
    foreach flop $group {
        lassign $flop inst domain x y
        set column [expr {min($columns - 1, int(($x - $x_min) * $columns / $width))}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank [$inst getName] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
}

set segments [lrepeat $SCAN_CHAINS {}]
set by_x [lsort -integer -index 2 $flops]
for {set column 0} {$column < $SHARD_COLUMNS} {incr column} {
    set first [expr {$column * $flop_count / $SHARD_COLUMNS}]
    set last [expr {($column + 1) * $flop_count / $SHARD_COLUMNS - 1}]
    set by_y [lsort -integer -decreasing -index 3 [lrange $by_x $first $last]]
    set half [expr {[llength $by_y] / 2}]
    foreach chain [list $column [expr {$column + $SHARD_COLUMNS}]] group [list [lrange $by_y 0 $half-1] [lrange $by_y $half end]] {
        set order {}
        foreach domain {ring_clk clk} {
            lappend order {*}[snake [lsearch -all -inline -index 1 $group $domain]]
        }
        lset segments $chain $order
    }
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

# Buffers and inverters that placement put between a port and a shard
# pin, walked back from the pin. Returns the port's net and the buffers on the way.
proc buffered_from {iterm bterm} {
    set net [$iterm getNet]
    set buffers {}
    while {$net ne "NULL" && $net ne [$bterm getNet]} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return {}
        }
        lappend buffers $driver
        set net ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return [list $net $buffers]
}

# Stitch
# The RTL joins scan_in[k] straight to the shard's first chain. The
# segment is put between them, and buffers left on the old wire go. SDFH
# has QN only, so the segment inverts at every flop.
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set order [lindex $segments $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set shard [$block findInst u_shard$chain]
    if {$scan_in eq "NULL" || $shard eq "NULL"} {
        error "scan stitch: no scan_in\[$chain\] or u_shard$chain"
    }
    set shard_in [$shard findITerm "scan_in\[0\]"]
    set path [buffered_from $shard_in $scan_in]
    if {![llength $path]} {
        error "scan stitch: scan_in\[$chain\] does not reach u_shard$chain/scan_in\[0\]"
    }
    if {![llength $order]} {
        error "scan stitch: segment $chain is empty"
    }
    $shard_in disconnect
    foreach buffer [lindex $path 1] {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $buffer
    }

    set previous [lindex $path 0]
    foreach inst $order {
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        $scan_pin connect $previous
        set previous [output_net $inst]
    }
    $shard_in connect $previous

    puts [format "scan stitch: chain %d, %d flops, %s to %s, then u_shard%d, %d buffers removed" $chain \
        [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] $chain [llength [lindex $path 1]]]
}

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
