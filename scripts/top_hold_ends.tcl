# Hold cells of the top by the ends of the paths that they delay

source flow/settings/top.tcl
source flow/top/open.tcl
read_db $::env(HOLD_ENDS_DB)

set block [ord::get_db_block]

proc is_buffer {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [regexp {^(BUF|HB|INV)} [$master getName]]}
}

proc is_sequential {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Start of the path: the port, shard pin or cell output behind the buffers
proc path_start {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return "open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "open"
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
            return "shard [[$driver getMTerm] getName]"
        }
        if {![is_buffer $source]} {
            return [expr {[is_sequential $source] ? "register" : "logic"}]
        }
        set inst $source
    }
}

# Ends of the path: registers, latches, shard pins and ports, through
# buffers and up to a few gates of logic
proc path_ends {inst} {
    set ends {}
    set pending [list [list [output_net $inst] 0]]
    set seen {}
    while {[llength $pending] && [llength $seen] < 400} {
        lassign [lindex $pending 0] net gates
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
            if {[[$load getMaster] isBlock]} {
                lappend ends [list shard $pin]
            } elseif {[string match scan_lockup_* [$load getName]]} {
                lappend ends [list scan $pin]
            } elseif {[is_sequential $load]} {
                lappend ends [list [expr {$pin eq "SI" ? "scan" : "register"}] $pin]
            } elseif {[is_buffer $load]} {
                lappend pending [list [output_net $load] $gates]
            } elseif {$gates < 3} {
                lappend pending [list [output_net $load] [expr {$gates + 1}]]
            }
        }
    }
    return $ends
}

# Class of one end, given the start
proc end_class {start kind pin} {
    switch $kind {
        shard {
            switch -glob -- $pin {
                scan_in* { return "shard scan_in" }
                ring_* - xring_* { return "shard ring" }
                res_credit* { return "shard credit" }
                req_* { return "shard request" }
                default { return "shard other pins" }
            }
        }
        scan {
            return [expr {[string match "port scan_in*" $start] ? "scan input" : "scan hop between top flops"}]
        }
        register {
            if {[string match "port *" $start]} {
                return "input port, hold budget 0"
            }
            if {[string match "shard *" $start]} {
                return "shard output into the top"
            }
            return "top register to top register"
        }
        port {
            return [expr {[string match scan_out* $pin] ? "scan output" : "output port, hold budget 0"}]
        }
    }
    return "no end found"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![is_buffer $inst]} continue
    incr total
    set start [path_start $inst]
    set classes {}
    foreach item [path_ends $inst] {
        lassign $item kind pin
        set class [end_class $start $kind $pin]
        if {$class ni $classes} {
            lappend classes $class
        }
    }
    if {![llength $classes]} {
        set classes [list "no end found"]
    }
    dict incr counts [expr {[llength $classes] == 1 ? [lindex $classes 0] : "several classes"}]
}

set report [open $::env(HOLD_ENDS_OUT) w]
puts $report [format "%-32s %6s" class cells]
foreach class [lsort [dict keys $counts]] {
    puts $report [format "%-32s %6d" $class [dict get $counts $class]]
}
puts $report [format "%-32s %6d" total $total]
close $report
puts "hold ends: $total hold cells, written to $::env(HOLD_ENDS_OUT)"
