# Kit-update ECO on a frozen routed database, at either level
# The level's wrapper opens its corners and sets build, start and level.
# Only new and resized cells move, and only their nets are routed again.

source flow/settings/eco.tcl
set reports $build/reports
file mkdir $reports

read_db $start/final.odb
# The guides come from global routing, and the last repair of the top can
# take out a tune cell and its net after that. The reader stops on a net
# that the database lacks, so those nets' guides are left out of a copy.
proc copy_guides {from to} {
    set block [ord::get_db_block]
    set input [open $from]
    set output [open $to w]
    set keep 1
    set inside 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {!$inside && $line ne "("} {
            set keep [expr {[$block findNet $line] ne "NULL"}]
            if {!$keep} {
                incr dropped
            }
        }
        if {$line eq "("} {
            set inside 1
        } elseif {$line eq ")"} {
            set inside 0
        }
        if {$keep} {
            puts $output $line
        }
    }
    close $input
    close $output
    puts "kit eco: guides of $dropped nets that the database lacks left out"
}
copy_guides $start/global_route.guide $build/start.guide
read_guides $build/start.guide
source flow/stages/open_modes.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_ROUTING_LAYERS

# Frozen setup under the rules it was closed with
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $start/final.spef
}
set frozen_setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {expr {1e12 * [sta::worst_slack_scene $scene max]}}]]
report_scene_slack $reports/eco_frozen_slack.txt

# Kit update
# The new RC replaces the platform's, which open_modes read, and the
# banned cells join the level's own list.
source $ECO_ROUTER_RC
source $ECO_BANNED_CELLS
set_dont_use $KIT_UPDATE_BANNED_CELLS

set block [ord::get_db_block]
set banned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $KIT_UPDATE_BANNED_CELLS} {
        lappend banned "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $banned]} {
    error "kit eco: banned cells in the frozen layout: [join $banned {, }]"
}
puts "kit eco: no banned cell among [llength [$block getInsts]] instances of the frozen layout"

# Frozen layout under the new extraction rules
extract_parasitics -ext_model_file $ECO_RCX_RULES
write_spef $build/start.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build/start.spef
}
report_scene_slack $reports/eco_before_slack.txt
set all_scenes [lmap scene [sta::scenes] {$scene name}]
report_checks -path_delay max -scenes $all_scenes -group_path_count 5 -digits 1 > $reports/eco_before_setup.txt
report_checks -path_delay min -scenes $all_scenes -group_path_count 5 -digits 1 > $reports/eco_before_hold.txt
report_check_types -scenes $all_scenes -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_limits.txt

set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

# Repair
remove_fillers
global_route -start_incremental
if {[info procs eco_level_clocks] ne ""} {
    eco_level_clocks
}
repair_design
puts [format "kit eco: setup repaired up to the frozen worst slack, %.1f ps" $frozen_setup]
repair_timing -setup -setup_margin $frozen_setup
set hold_margin [dict get $ECO_HOLD_MARGIN $level]
if {[info procs repair_missed_hold] ne ""} {
    repair_missed_hold $hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}

# Changes by kind
# A swap keeps the cell and its drive and changes the threshold flavour,
# the master's last suffix.
proc flavourless {master} {
    regsub {_[A-Z]+$} $master {} cell
    return $cell
}
set counts [dict create added 0 removed 0 resized 0 swapped 0 fill_added 0 fill_removed 0 fill_resized 0]
set changed {}
set changed_names [dict create]
set lines {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        dict incr counts added
        lappend changed $inst
        dict set changed_names $name 1
        lappend lines "added $name $master"
    } elseif {[dict get $masters $name] ne $master} {
        set old [dict get $masters $name]
        set kind [expr {[flavourless $old] eq [flavourless $master] ? "swapped" : "resized"}]
        dict incr counts $kind
        lappend changed $inst
        dict set changed_names $name 1
        lappend lines "$kind $name $old $master"
    }
}
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
dict for {name master} $masters {
    if {![dict exists $present $name] && $master ni $FILL_CELLS} {
        dict incr counts removed
        lappend lines "removed $name $master"
    }
}

# Legal places for the changed cells alone
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed_names $name] && [dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}

# Their nets are routed again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $net 1
        }
    }
}
foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

filler_placement $FILL_CELLS
global_connect

# Fill is placed again around the moved cells, and counted apart
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $FILL_CELLS} {
        if {![dict exists $masters $name]} {
            dict incr counts fill_added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict incr counts fill_resized
        }
    }
}
dict for {name master} $masters {
    if {$master in $FILL_CELLS && [$block findInst $name] eq "NULL"} {
        dict incr counts fill_removed
    }
}

set report [open $reports/eco_changes.txt w]
foreach kind {added resized swapped removed} {
    puts $report [format "%-14s %6d" $kind [dict get $counts $kind]]
}
puts $report [format "%-14s %6d" "nets opened" [dict size $nets]]
puts $report [format "%-14s %6d added, %d removed, %d changed" "fill" [dict get $counts fill_added] [dict get $counts fill_removed] [dict get $counts fill_resized]]
puts $report ""
puts $report [join $lines \n]
close $report
puts "kit eco: [dict get $counts added] added, [dict get $counts resized] resized, [dict get $counts swapped] swapped,\
    [dict get $counts removed] removed, [dict size $nets] nets routed again"

global_route -end_incremental
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# Checks, database and extracted timing
# The finishing stage extracts with the rules in PLATFORM_DIR, so that
# name points at the kit update's folder from here on.
set PLATFORM_DIR $ECO_KIT_DIR
source flow/stages/routed_finish.tcl
