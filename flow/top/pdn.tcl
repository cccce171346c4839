# Top power grid and the M7 reservation

source flow/settings/top.tcl
source flow/top/open.tcl
set build $::env(TOP_BUILD)

read_db $build/scan_swap.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pitch and phase
# Nine pairs to a shard pitch, one of them centred in each channel
set shard0 [[$block findInst u_shard0] getBBox]
set shard1 [[$block findInst u_shard1] getBBox]
set shard_pitch [expr {[$shard1 xMin] - [$shard0 xMin]}]
if {$shard_pitch % $PDN_M7_PER_SHARD} {
    error "pdn: a shard pitch of $shard_pitch does not split into $PDN_M7_PER_SHARD M7 pitches"
}
set m7_pitch [expr {$shard_pitch / $PDN_M7_PER_SHARD}]
set channel_centre [expr {([$shard0 xMax] + [$shard1 xMin]) / 2}]
set pair_centre [expr {round(($PDN_M7_WIDTH + $PDN_M7_SPACING) / 2 * $dbu)}]
set m7_offset [expr {($channel_centre - $pair_centre - [[$block getCoreArea] xMin]) % $m7_pitch}]
set PDN_M7_PITCH [expr {$m7_pitch / double($dbu)}]
set PDN_M7_OFFSET [expr {$m7_offset / double($dbu)}]
puts [format "pdn: M7 pitch %.3f um, offset %.3f um" $PDN_M7_PITCH $PDN_M7_OFFSET]

# Standard-cell grid and mesh
# M1 and M2 rails and M5 and M6 straps feed the top's own rows, as in the
# partition. M7 joins M6 to the M8 and M9 mesh, which covers the whole die.
set m6_m7_cut_pitch [list $PDN_M6_M7_CUT_PITCH $PDN_M6_M7_CUT_PITCH]
set m8_m9_cut_pitch [list $PDN_M8_M9_CUT_PITCH $PDN_M8_M9_CUT_PITCH]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
    -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
    -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
    -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -spacing $PDN_M8_SPACING \
    -pitch $PDN_M8_PITCH -offset $PDN_M8_OFFSET
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -spacing $PDN_M9_SPACING \
    -pitch $PDN_M9_PITCH -offset $PDN_M9_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules of the kit's
# deck, so these two joins take wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partition grid
# Each shard takes its supply on M6 straps across its whole area. The M7
# straps of the mesh cross them and drop a via stack onto each crossing.
define_pdn_grid -name shard -voltage_domains CORE -macro -cells $SHARD_MODULE \
    -orient {R0 MX} -halo [lrepeat 4 0]
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Every supply pin on its net
# The top has no supply pins, because it is fed by bumps on M9.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# M7 reservation
# Stripes of whole M7 tracks at the pitch of the M7 straps, so that a third
# of the tracks is reserved. Their phase is the one nearest the middle
# between two strap pairs that keeps every stripe off the M7 supply wires,
# the straps that the grid adds in the channels between shards included,
# so no via stack lands in a stripe.
set m7 [[ord::get_db_tech] findLayer M7]
set track_grid [$block findTrackGrid $m7]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set pitch $m7_pitch
set tracks_per_pitch [expr {$pitch / $track_step}]
set reserved_tracks [expr {int(round($tracks_per_pitch * $M7_RESERVED_SHARE))}]
set stripe_width [expr {$reserved_tracks * $track_step}]

set supply {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
                lappend supply [list [expr {[$wire xMin] - $track_step}] [expr {[$wire xMax] + $track_step}]]
            }
        }
    }
}

set die [$block getDieArea]
set pair_x0 [expr {[[$block getCoreArea] xMin] + round(($PDN_M7_OFFSET - $PDN_M7_WIDTH / 2) * $dbu)}]
set pair_width [expr {round((2 * $PDN_M7_WIDTH + $PDN_M7_SPACING) * $dbu)}]
set ideal [expr {$pair_x0 + $pair_width + ($pitch - $pair_width - $stripe_width) / 2}]
set best ""
for {set shift 0} {$shift < $tracks_per_pitch} {incr shift} {
    foreach sign {1 -1} {
        set start [expr {$ideal + $sign * $shift * $track_step}]
        set start [expr {$track_origin - $track_step / 2 + $track_step * round(($start - $track_origin + $track_step / 2) / double($track_step))}]
        while {$start - $pitch >= [$die xMin]} {
            set start [expr {$start - $pitch}]
        }
        set clear 1
        for {set x $start} {$x + $stripe_width <= [$die xMax] && $clear} {incr x $pitch} {
            foreach interval $supply {
                if {[lindex $interval 1] > $x && [lindex $interval 0] < $x + $stripe_width} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            set best $start
            break
        }
    }
    if {$best ne ""} break
}
if {$best eq ""} {
    error "pdn: no phase of the M7 stripes keeps clear of the supply wires"
}

set stripes 0
for {set x $best} {$x + $stripe_width <= [$die xMax]} {incr x $pitch} {
    odb::dbObstruction_create $block $m7 $x [$die yMin] [expr {$x + $stripe_width}] [$die yMax]
    incr stripes
}
set die_tracks [expr {[$die dx] / double($track_step)}]
puts [format "pdn: %d M7 stripes of %d tracks, %.2f um from the ideal phase, %.1f%% of the %d M7 tracks across the die" \
    $stripes $reserved_tracks [expr {min(abs($best - $ideal) % $pitch, $pitch - abs($best - $ideal) % $pitch) / double($dbu)}] \
    [expr {100.0 * $stripes * $reserved_tracks / $die_tracks}] [expr {int($die_tracks)}]]

write_db $build/pdn.odb
write_def $build/pdn.def
