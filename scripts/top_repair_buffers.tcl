# Repair buffers of the top by the nets and ends that they serve

source flow/settings/top.tcl
source flow/top/open.tcl
read_db $::env(REPAIR_TABLE_DB)

set block [ord::get_db_block]
source scripts/top_instance_class.tcl

# Buffers, inverters and delay cells pass a signal on unchanged
proc is_repeater {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Unit of an instance, from the RTL path that synthesis kept
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+[0-9]*)} $name -> unit]} {
        return $unit
    }
    return "-"
}

# Source of the net behind the repeaters: {port NAME}, {shard PIN},
# {register UNIT} or {logic UNIT}
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {open -}
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list shard [[$driver getMTerm] getName]]
        }
        if {![is_repeater $inst]} {
            set kind [expr {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] ? "register" : "logic"}]
            return [list $kind [unit_of [$inst getName]]]
        }
        set net [input_net $inst]
    }
    return {open -}
}

# Ends behind the net, through repeaters only: {kind name} with kind
# shard, port, register, scan, latch or logic. The search stops at 200.
proc net_ends {net} {
    set ends {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [llength $ends] < 200} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$load getMaster] getName]
            if {[[$load getMaster] isBlock]} {
                lappend ends [list shard $pin]
            } elseif {[string match scan_lockup_* [$load getName]]} {
                lappend ends [list scan $pin]
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
                lappend ends [list [expr {$pin in {SI SE} ? "scan" : "register"}] [unit_of [$load getName]]]
            } elseif {[string match ICG* $master]} {
                lappend ends [list register [unit_of [$load getName]]]
            } elseif {[is_repeater $load]} {
                lappend pending [output_net $load]
            } else {
                lappend ends [list logic [unit_of [$load getName]]]
            }
        }
    }
    return $ends
}

# Class of a repair buffer, first match in this order
proc buffer_class {source ends} {
    lassign $source source_kind source_name
    set shard_pins [lmap end $ends { expr {[lindex $end 0] eq "shard" ? [lindex $end 1] : [continue]} }]
    set ports [lmap end $ends { expr {[lindex $end 0] eq "port" ? [lindex $end 1] : [continue]} }]
    set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    if {[lsearch -regexp $shard_pins {^req_(data|valid)}] >= 0} {
        return "request bus to the shards"
    }
    if {"res_credit" in $shard_pins} {
        return "credit return to the shards"
    }
    if {$source_kind eq "shard" && [regexp {^(res_|req_credit|cfg_ready)} $source_name]} {
        return "shard result pins into the top"
    }
    if {$source_kind eq "port" && $source_name eq "scan_en"} {
        return "scan enable tree"
    }
    if {"scan" in $kinds || [lsearch -glob $shard_pins scan_in*] >= 0 || [lsearch -glob $ports scan_out*] >= 0
            || ($source_kind eq "shard" && [string match scan_out* $source_name])
            || ($source_kind eq "port" && [string match scan_in* $source_name])} {
        return "scan chains"
    }
    if {[lsearch -regexp $shard_pins {^(ring_|xring_|xcore_|rst_n|test_mode)}] >= 0
            || ($source_kind in {port shard} && [regexp {^(ring_|rst_n|test_mode)} $source_name])} {
        return "ring, resets and test"
    }
    if {$source_kind eq "port" || [llength $ports]} {
        return "top ports"
    }
    if {"logic" in $kinds} {
        return "top logic, into gates"
    }
    return "top logic, into registers only"
}

set order {
    "request bus to the shards" "credit return to the shards" "shard result pins into the top"
    "scan enable tree" "scan chains" "ring, resets and test" "top ports"
    "top logic, into gates" "top logic, into registers only"
}
set count [dict create]
set steps [dict create]
set units [dict create]
foreach class $order {
    dict set count $class 0
    dict set steps $class {}
    dict set units $class {}
}
set details ""
if {[info exists ::env(REPAIR_TABLE_DETAILS)]} {
    set details [open $::env(REPAIR_TABLE_DETAILS) w]
}
set total 0
foreach inst [$block getInsts] {
    if {[instance_class $inst] ne "repair buffer"} continue
    incr total
    set source [net_source [input_net $inst]]
    set ends [net_ends [output_net $inst]]
    set class [buffer_class $source $ends]
    dict incr count $class
    regexp {^([a-z_]+?)[0-9]+$} [$inst getName] -> step
    dict set steps $class $step [expr {[dict exists [dict get $steps $class] $step] ? [dict get $steps $class $step] + 1 : 1}]
    set unit [expr {[lindex $source 0] in {register logic} ? [lindex $source 1] : [lindex $source 0]}]
    dict set units $class $unit [expr {[dict exists [dict get $units $class] $unit] ? [dict get $units $class $unit] + 1 : 1}]
    if {$details ne ""} {
        puts $details "[$inst getName] [[$inst getMaster] getName] {$class} {$source} [llength $ends] {[lrange [lsort -unique $ends] 0 3]}"
    }
}
if {$details ne ""} {
    close $details
}

# Table
# Each class gives the repair steps that made its buffers (by the name
# prefix) and the units at the source of the net, largest first.
proc ranked {counts} {
    set pairs {}
    dict for {name value} $counts {
        lappend pairs [list $name $value]
    }
    join [lmap pair [lrange [lsort -integer -decreasing -index 1 $pairs] 0 5] { join $pair " " }] ", "
}

set report [open $::env(REPAIR_TABLE_OUT) w]
puts $report [format "%-32s %6s  %s" class cells "by step; by source"]
foreach class $order {
    puts $report [format "%-32s %6d  %s; %s" $class [dict get $count $class] \
        [ranked [dict get $steps $class]] [ranked [dict get $units $class]]]
}
puts $report [format "%-32s %6d" total $total]
close $report
puts "repair buffers: $total classified, written to $::env(REPAIR_TABLE_OUT)"
