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
# south half for the lower one. The ring_clk flops of a strip all go to
# the half that holds most of them, which then gives up its highest or
# lowest clk flops to the other half. Inside a segment the ring-domain
# flops come first, and each domain snakes up and down columns of about
# 10 um.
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
    set core [lsearch -all -inline -index 1 $by_y clk]
    set ring [lsearch -all -inline -index 1 $by_y ring_clk]
    if {[llength $core] + [llength $ring] != [llength $by_y]} {
        error "scan stitch: strip $column holds flops of a clock other than clk and ring_clk"
    }
    set ring_north [llength [lsearch -all -index 1 [lrange $by_y 0 $half-1] ring_clk]]
    if {2 * $ring_north > [llength $ring]} {
        set core_north [expr {$half - [llength $ring]}]
        set north [concat $ring [lrange $core 0 $core_north-1]]
        set south [lrange $core $core_north end]
    } else {
        set north [lrange $core 0 $half-1]
        set south [concat [lrange $core $half end] $ring]
    }
    if {[llength $north] != $half || [llength $south] != [llength $by_y] - $half} {
        error "scan stitch: the [llength $ring] ring_clk flops of strip $column do not fit into one half"
    }
    foreach chain [list $column [expr {$column + $SHARD_COLUMNS}]] group [list $north $south] {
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
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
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

# Lockup latch where a chain passes from one clock tree to the other
# In shift mode scan_clk reaches the two trees at different insertion
# delays. The latch takes the launching clock net and is open while that
# clock is low, so the next flop sees the bit half a scan_clk period after
# it was launched. It adds no shift cycle.
proc lockup_latch {data_net clock_net location orient name} {
    global SCAN_LOCKUP_LATCH
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $SCAN_LOCKUP_LATCH]
    if {$master eq "NULL"} {
        error "scan stitch: no cell $SCAN_LOCKUP_LATCH"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "scan stitch: an instance $name exists already"
    }
    if {$clock_net eq "NULL"} {
        error "scan stitch: no clock net for $name"
    }
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $net
    $latch setOrient $orient
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return $net
}

# Lockup latch behind a flop of the top, next to it
proc latch_after {inst name} {
    return [lockup_latch [output_net $inst] [[$inst findITerm CLK] getNet] \
        [$inst getLocation] [$inst getOrient] $name]
}

# Stitch
# The RTL joins scan_in[k] straight to the shard's first chain. The
# segment is put between them, and buffers left on the old wire go. SDFH
# has QN only, so the segment inverts at every flop.
foreach flop $flops {
    dict set domain_of [lindex $flop 0] [lindex $flop 1]
}
set latch_count 0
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
    set previous_inst ""
    set latches 0
    foreach inst $order {
        set scan_pin [$inst findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        if {$previous_inst ne "" && [dict get $domain_of $previous_inst] ne [dict get $domain_of $inst]} {
            set previous [latch_after $previous_inst "scan_lockup_${chain}_$latches"]
            puts [format "scan stitch: chain %d, lockup latch from %s %s to %s %s" $chain \
                [dict get $domain_of $previous_inst] [$previous_inst getName] [dict get $domain_of $inst] [$inst getName]]
            incr latches
        }
        $scan_pin connect $previous
        set previous [output_net $inst]
        set previous_inst $inst
    }

    # Junction with the shard's first chain
    set shard_domain [lindex $SHARD_SCAN_ENDS 0 0]
    if {[dict get $domain_of $previous_inst] ne $shard_domain} {
        set previous [latch_after $previous_inst "scan_lockup_${chain}_$latches"]
        puts [format "scan stitch: chain %d, lockup latch from %s %s to %s u_shard%d/scan_in\[0\]" $chain \
            [dict get $domain_of $previous_inst] [$previous_inst getName] $shard_domain $chain]
        incr latches
    }
    $shard_in connect $previous

    # Junctions between the shard's own chains
    # The latch sits at the top, on the shard's clock pin of the launching
    # chain, so it is clocked earlier than that chain by the shard's
    # insertion delay. It closes before the launch and opens well after it.
    for {set inner 1} {$inner < [llength $SHARD_SCAN_ENDS]} {incr inner} {
        set launch_domain [lindex $SHARD_SCAN_ENDS $inner-1 1]
        set capture_domain [lindex $SHARD_SCAN_ENDS $inner 0]
        if {$launch_domain eq $capture_domain} continue
        set next_in [$shard findITerm "scan_in\[$inner\]"]
        set clock_pin [$shard findITerm $launch_domain]
        if {$next_in eq "NULL" || $clock_pin eq "NULL" || [$next_in getNet] eq "NULL"} {
            error "scan stitch: u_shard$chain has no joined scan_in\[$inner\] or no pin $launch_domain"
        }
        set net [$next_in getNet]
        $next_in disconnect
        lassign [$next_in getAvgXY] found x y
        if {!$found} {
            error "scan stitch: no shape for u_shard$chain/scan_in\[$inner\]"
        }
        $next_in connect [lockup_latch $net [$clock_pin getNet] [list $x $y] R0 "scan_lockup_${chain}_$latches"]
        puts [format "scan stitch: chain %d, lockup latch from %s u_shard%d/scan_out\[%d\] to %s" $chain \
            $launch_domain $chain [expr {$inner - 1}] $capture_domain]
        incr latches
    }
    incr latch_count $latches

    puts [format "scan stitch: chain %d, %d flops, lockup latches %d, %s to %s, then u_shard%d, %d buffers removed" $chain \
        [llength $order] $latches [[lindex $order 0] getName] [[lindex $order end] getName] $chain [llength [lindex $path 1]]]
}
puts "scan stitch: $latch_count lockup latches"

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
