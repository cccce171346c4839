# Top repair of slew, hold and shift-mode clock pins on the extracted
# layout, where they miss

# The global routes read some clock branches of the top 25 to 45 ps later
# than extraction does, and not by the same amount on both sides of a
# path. Paths from the ingress into the mixer then met hold by 22 ps on
# the global routes and missed by up to 1 ps extracted, whatever the hold
# margin (runs top-r9 to top-r12). Where the extracted layout misses
# HOLD_ECO_MARGIN, repair works on the extracted parasitics for the ends
# that miss it, only the new and resized cells move, and their nets are
# routed again.
#
# Setup repair on the global routes can leave a long wire that the router
# lays on the lower layers, whose extracted slew then passes the limit:
# request bit 348 reached rebuffer3733 at 343 ps against 320 (run
# top-r17). Where any pin is over a slew or capacitance limit, design
# repair runs on the extracted parasitics ahead of hold repair, and the
# stage stops if any pin is still over after the nets are routed again.

source flow/settings/top.tcl
set corners {slow fast}
source flow/top/open_corners.tcl
source flow/shard/report_slack.tcl
source flow/stages/check_limits.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

read_db $build/final.odb
read_guides $build/global_route.guide
source flow/stages/open_modes.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_ROUTING_LAYERS
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build/final.spef
}

source flow/top/clock_balance.tcl
set worst_hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {expr {1e12 * [sta::worst_slack_scene $scene min]}}]]
set apart [shift_pins_apart]
set over_limits [limit_violations]
if {$worst_hold >= $HOLD_ECO_MARGIN && !$apart && !$over_limits} {
    puts [format "hold eco: extracted hold meets by %.1f ps, the shards' clock pins are level and no pin is over a limit, nothing to do" $worst_hold]
    exit 0
}
puts [format "hold eco: extracted hold %.1f ps against %.1f ps, shards' clock pins %s, %d pins over a slew or capacitance limit" \
    $worst_hold $HOLD_ECO_MARGIN [expr {$apart ? "apart" : "level"}] $over_limits]

set block [ord::get_db_block]
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance on the extracted parasitics, then the shards' clock
# pins, so that hold repair sees their last cells
if {$over_limits} {
    repair_design
}
set retimed {}
if {$apart} {
    set retimed [tune_shift_pins ""]
}
if {[info procs repair_missed_hold] ne ""} {
    repair_missed_hold $HOLD_ECO_MARGIN
} else {
    repair_timing -hold -hold_margin $HOLD_ECO_MARGIN
}

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[dict get $status $name] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}

# Their nets are routed again, and the ring_clk nets of the shards whose
# chains changed
set nets [dict create]
foreach shard $retimed {
    dict set nets [[[$block findInst $shard] findITerm ring_clk] getNet] 1
}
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
puts "hold eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"

filler_placement $FILL_CELLS
global_connect
global_route -end_incremental
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

source flow/stages/routed_finish.tcl
report_shift_pins $reports/final_shift_pins.txt
check_limits "hold eco" $reports/final_limits.txt
