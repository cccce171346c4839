# Hold cells of a routed shard by the class of the endpoints they delay

source flow/settings/shard.tcl
set layout $::env(HOLD_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $TECH_LEF
    foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
        read_lef $lef_file
    }
    read_def $layout
}
set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_hold_cell {inst} {
    return [string match HB* [master_of $inst]]
}

proc is_sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [master_of $inst]]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Endpoints behind a net, through combinational cells: {kind object pin}
# with kind port, macro or register. The cone stops at 64 endpoints.
proc endpoints {net} {
    set pending [list $net]
    set seen [dict create]
    set found {}
    while {[llength $pending] && [llength $found] < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend found [list macro $inst $pin]
            } elseif {[is_sequential $inst]} {
                lappend found [list register $inst $pin]
            } else {
                set out [output_iterm $inst]
                if {$out ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $found
}

# The driver at the head of a chain of single-input cells: {port NAME},
# {register INST} or {logic INST}
proc chain_source {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set inputs [input_iterms $inst]
        if {[llength $inputs] != 1} {
            return [list logic $inst]
        }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} {
            return [list logic $inst]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list logic $inst]
        }
        if {[is_sequential $driver]} {
            return [list register $driver]
        }
        set inst $driver
    }
    return [list logic $inst]
}

# Class of one endpoint, given the source of the chain in front of it
proc endpoint_class {endpoint source} {
    lassign $endpoint kind object pin
    lassign $source source_kind source_name
    if {$kind eq "macro"} {
        return sram
    }
    if {$kind eq "port"} {
        return port
    }
    set scan_input [expr {($pin eq "SI" && [string match SDF* [master_of $object]])
        || ($pin eq "D" && [string match scan_lockup_* [$object getName]])}]
    if {$scan_input} {
        if {$source_kind eq "port" && [string match scan_in* $source_name]} {
            return scan_port
        }
        return scan_hop
    }
    if {$source_kind eq "port"} {
        return port
    }
    return other
}

set classes {scan_hop scan_port port sram other}
set labels [dict create \
    scan_hop "scan hops, flop to flop through scan_in" \
    scan_port "scan inputs from the scan_in ports" \
    port "ports with a hold budget of 0" \
    sram "SRAM inputs" \
    other "others"]
set cells [dict create]
set pins [dict create]
set masters [dict create]
foreach class $classes {
    dict set cells $class 0
    dict set pins $class {}
    dict set masters $class {}
}
set mixed 0
set total 0
set details ""
if {[info exists ::env(HOLD_DETAILS)]} {
    set details [open $::env(HOLD_DETAILS) w]
}

# A cell whose endpoints fall in several classes counts once, in the first
# class of this order
set priority {sram scan_port port scan_hop other}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr total
    set source [chain_source $inst]
    set found [endpoints [[output_iterm $inst] getNet]]
    set kinds {}
    foreach endpoint $found {
        set class [endpoint_class $endpoint $source]
        if {$class ni $kinds} {
            lappend kinds $class
        }
        lassign $endpoint kind object pin
        set name [expr {$kind eq "port" ? $pin : "[$object getName]/$pin"}]
        dict set pins $class $name 1
    }
    if {![llength $kinds]} {
        set kinds other
    }
    if {[llength $kinds] > 1} {
        incr mixed
    }
    foreach class $priority {
        if {$class in $kinds} break
    }
    dict incr cells $class
    if {$details ne ""} {
        lassign $source source_kind source_object
        set source_name [expr {$source_kind eq "port" ? $source_object : [$source_object getName]}]
        set end_name none
        if {[llength $found]} {
            lassign [lindex $found 0] kind object pin
            set end_name [expr {$kind eq "port" ? $pin : "[$object getName]/$pin"}]
        }
        puts $details "[$inst getName] $class $source_kind $source_name [llength $found] $end_name"
    }
    dict set masters $class [master_of $inst] [expr {[dict exists [dict get $masters $class] [master_of $inst]]
        ? [dict get $masters $class [master_of $inst]] + 1 : 1}]
}

puts [format "%-42s %8s %10s  %s" "endpoint class" "cells" "endpoints" "cells by master"]
foreach class $classes {
    set by_master {}
    foreach master [lsort [dict keys [dict get $masters $class]]] {
        lappend by_master "[regsub {_ASAP7_75t_} $master _] [dict get $masters $class $master]"
    }
    puts [format "%-42s %8d %10d  %s" [dict get $labels $class] [dict get $cells $class] \
        [dict size [dict get $pins $class]] [join $by_master ", "]]
}
if {$details ne ""} {
    close $details
}
puts [format "%-42s %8d" "hold cells" $total]
puts "hold cells with endpoints of several classes: $mixed"
