# Shard port budgets from the routed top and shards, one mode and corner a session

source flow/settings/shard.tcl

set top $::env(FLAT_TOP)
set block_module $::env(FLAT_BLOCK)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc_file $::env(FLAT_SDC)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set block_spefs $::env(FLAT_BLOCK_SPEF)
set skew $::env(BUDGET_SKEW)
set out $::env(FLAT_OUT)
file mkdir $out

proc stop {text} {
    puts "shard_budgets: FAIL $text"
    exit 1
}

set role ""
dict for {name tag} $CORNER_TAGS {
    if {$tag eq $corner} {
        set role $name
    }
}
if {$role eq ""} {
    stop "corner $corner is none of [dict values $CORNER_TAGS]"
}
foreach file [concat $netlists [list $sdc_file $top_spef]] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}

# Libraries and netlists, with the hierarchy kept
read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef_file
}
source scripts/read_timing_libraries.tcl
read_timing_libraries [dict get $CORNER_LIBS $role] $out/liberty
foreach netlist $netlists {
    read_verilog $netlist
}
link_design -hier $top
set block [ord::get_db_block]

set shards {}
foreach instance [$block getModInsts] {
    set name [$instance getHierarchicalName]
    if {[[$instance getMaster] getName] in [list $block_module ${block_module}_$name]} {
        lappend shards $name
    }
}
set shards [lsort -dictionary $shards]

# Parasitics
read_spef $top_spef
foreach entry $block_spefs {
    if {![regexp {^([^=]+)=(.+)$} $entry -> instance file] || $instance ni $shards} {
        stop "FLAT_BLOCK_SPEF entry $entry names no instance of $block_module"
    }
    read_spef -path $instance $file
}

# Constraints
# Only paths between registers of the two levels are read here, so the
# top's port budgets may count from the clock's edge instead of its mean.
proc top_mean_arrival {clock} {
    return [list -clock $clock]
}
set stream [open $sdc_file]
set text [read $stream]
close $stream
regsub -all {\mat_mean_arrival\M} $text top_mean_arrival text
set stream [open $out/constraints.sdc w]
puts -nonewline $stream $text
close $stream
set_operating_conditions -analysis_type on_chip_variation
set ::clock_tree_built 1
read_sdc $out/constraints.sdc
set_propagated_clock [all_clocks]

set clock [expr {$mode eq "shift" ? "scan_clk" : "clk"}]

# Rising-edge clock arrival at every register clock pin, {early late} in
# ps, and their means over the registers of each shard and of the top
# Clock gates and the SRAMs are no sinks of the tree and are left out, as
# the constraints of each level leave them out of their mean.
set arrival_of [dict create]
set sums [dict create]
set pattern [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp $pattern $text -> early late]} continue
    dict set arrival_of $name [list $early $late]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set level [lindex [split $name /] 0]
    if {$level ni $shards} {
        set level top
    }
    dict lappend sums $level [expr {($early + $late) / 2.0}]
}
set mean [dict create]
dict for {level times} $sums {
    dict set mean $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach level [concat top $shards] {
    if {![dict exists $mean $level]} {
        stop "no register of $level is clocked by $clock"
    }
}

proc early {name} {
    lindex [dict get $::arrival_of $name] 0
}

proc midway {name} {
    if {![dict exists $::arrival_of $name]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}[dict get $::arrival_of $name]] / 2.0}
}

# The hold path through a pin, read from the timer's report: a dict with
# start and end (instance names), points ({pin time} from the start),
# arrival and required. Path points read through the timer's objects lost
# their pins after some hundred searches, while the report stays whole.
proc min_path {pin} {
    with_output_to_variable text [list report_checks -through $pin -path_delay min -fields {input_pins} -digits 3]
    set path [dict create start "" end "" points {} arrival "" required ""]
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            dict set path start $name
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
        } elseif {[regexp {^\s+[-0-9.]+\s+([-0-9.]+) [v^] (\S+) \(} $line -> time name]} {
            if {[dict get $path arrival] eq ""} {
                dict lappend path points [list $name $time]
            }
        } elseif {[regexp {^\s+([-0-9.]+)\s+data arrival time} $line -> time] && [dict get $path arrival] eq ""} {
            dict set path arrival $time
        } elseif {[regexp {^\s+([-0-9.]+)\s+data required time} $line -> time] && [dict get $path required] eq ""} {
            dict set path required $time
        }
    }
    return $path
}

set input_groups {req_valid req_valid req_data req_data[*] res_credit res_credit}
set output_groups {res_valid res_valid res_data res_data[*] req_credit req_credit cfg_ready cfg_ready}

set details [open $out/pins.txt w]
puts $details "# mode $mode corner $corner clock $clock, ps; top mean [format %.1f [dict get $mean top]]"
set rows {}
set figures [dict create]

# Inputs
# The earliest arrival at the first pin inside the shard, against the
# mean of the shard's registers. The worst case moves the launching
# register to the early edge of the top's window, its mean less the skew,
# which a new layout of the top may give it.
foreach shard $shards {
    set shard_mean [dict get $mean $shard]
    foreach {group pattern} $input_groups {
        set best ""
        foreach pin [get_pins $shard/$pattern] {
            set path [min_path $pin]
            set entry ""
            foreach point [dict get $path points] {
                if {[string match $shard/* [lindex $point 0]]} {
                    set entry [lindex $point 1]
                    break
                }
            }
            if {$entry eq ""} continue
            set start [dict get $path start]
            set start_mid [midway $start/CLK]
            if {$start_mid eq ""} {
                set launch_clock [lindex [lindex [dict get $path points] 0] 1]
                set worst [expr {$entry - $shard_mean}]
            } else {
                set launch_clock [early $start/CLK]
                set worst [expr {$entry - $shard_mean - ($start_mid - ([dict get $mean top] - $skew))}]
            }
            set measured [expr {$entry - $shard_mean}]
            dict lappend figures "in $group" [list $measured $worst]
            puts $details [format "%s %s %s in %.1f clock %.1f path %.1f worst %.1f from %s" \
                $mode $shard [get_full_name $pin] $measured [expr {$launch_clock - $shard_mean}] \
                [expr {$entry - $launch_clock}] $worst $start]
            if {$best eq "" || $worst < [lindex $best 3]} {
                set best [list [expr {$launch_clock - $shard_mean}] [expr {$entry - $launch_clock}] $measured $worst \
                    [get_full_name $pin] $start]
            }
        }
        if {$best ne ""} {
            lappend rows [list in $group $shard {*}$best]
        }
    }
}

# Outputs
# What the capturing register needs after the shard's mean: its required
# time (clock, uncertainty and hold, less the reconvergence credit) less
# the top's path from the shard pin. Hold cells that the top's repair put
# on that path are left out of it, since they exist only because of the
# budget. The worst case moves the capturing register to the late edge of
# the top's window.
foreach shard $shards {
    set shard_mean [dict get $mean $shard]
    foreach {group pattern} $output_groups {
        set best ""
        foreach pin [get_pins $shard/$pattern] {
            set path [min_path $pin]
            if {[dict get $path required] eq ""} continue
            set exit ""
            set padding 0.0
            set previous {"" 0}
            foreach point [dict get $path points] {
                lassign $point name time
                if {[string match $shard/* $name]} {
                    set exit $time
                } elseif {[regexp {^(hold[0-9]+)/[A-Z]+$} $name -> cell] && [string match $cell/* [lindex $previous 0]]} {
                    set padding [expr {$padding + $time - [lindex $previous 1]}]
                }
                set previous $point
            }
            if {$exit eq ""} continue
            set end [dict get $path end]
            set required [dict get $path required]
            set wire [expr {[dict get $path arrival] - $exit - $padding}]
            set need [expr {$required - $wire - $shard_mean}]
            set capture_mid [midway $end/CLK]
            set worst $need
            if {$capture_mid ne ""} {
                set worst [expr {$need + ([dict get $mean top] + $skew - $capture_mid)}]
            }
            dict lappend figures "out $group" [list $need $worst]
            puts $details [format "%s %s %s out need %.1f required %.1f wire %.1f padding %.1f worst %.1f to %s" \
                $mode $shard [get_full_name $pin] $need [expr {$required - $shard_mean}] $wire $padding $worst $end]
            if {$best eq "" || $need > [lindex $best 2]} {
                set best [list [expr {$required - $shard_mean}] $wire $need $worst [get_full_name $pin] $end]
            }
        }
        if {$best ne ""} {
            lappend rows [list out $group $shard {*}$best]
        }
    }
}
close $details

# Table
# For an input the columns are the launching clock (early) and the path to
# the shard pin, for an output the capturing register's required time and
# the top's path from the pin. Times count from the shard's register mean.
# Each placement's row is its least input or its largest output need.
set table [open $out/budgets.txt w]
puts $table [format "# %s %s, clock %s, top mean %.1f ps, skew allowed %s ps" $mode $corner $clock [dict get $mean top] $skew]
puts $table [format "%-3s %-10s %-9s %8s %8s %9s %9s %9s  %s" dir group shard mean clock path measured worst pin]
foreach row $rows {
    lassign $row direction group shard first second measured worst pin other
    puts $table [format "%-3s %-10s %-9s %8.1f %8.1f %9.1f %9.1f %9.1f  %s (%s)" $direction $group $shard \
        [dict get $mean $shard] $first $second $measured $worst $pin $other]
}

# Over every pin of the placements: the least input figures and the
# largest output needs
foreach {direction groups} [list in $input_groups out $output_groups] {
    set pick [expr {$direction eq "in" ? "min" : "max"}]
    foreach {group pattern} $groups {
        if {![dict exists $figures "$direction $group"]} {
            puts $table "budget $mode $corner $direction $group: no path"
            puts "shard_budgets: FAIL no path through the $group pins"
            continue
        }
        set pairs [dict get $figures "$direction $group"]
        set line [format "budget %s %s %s %-10s measured %7.1f worst %7.1f over %d pins" $mode $corner $direction $group \
            [tcl::mathfunc::$pick {*}[lmap pair $pairs {lindex $pair 0}]] \
            [tcl::mathfunc::$pick {*}[lmap pair $pairs {lindex $pair 1}]] [llength $pairs]]
        puts $table $line
        puts "shard_budgets: $line"
    }
}
close $table
