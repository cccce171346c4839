# Shard floorplan: outline, macros, rows, taps and pins

source flow/settings/shard.tcl
source flow/shard/open.tcl
set build $::env(SHARD_BUILD)

read_verilog $build/synth.v
link_design syn_shard
set_dont_use $DONT_USE_CELLS
read_sdc constraints/syn_shard.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Area after the scan swap
# Every DFFHQN is counted at the size of its SDFH twin, so the outline
# already holds the scan flops.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    foreach {plain scan} $SCAN_SWAP {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
            break
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
set placed_cell_area [expr {$cell_area * (1 + $PLACE_CELL_GROWTH / 100.0)}]

# Macro roles by name
set ways {}
set tenants {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    if {[regexp {u_way(\d)} [$inst getName]]} {
        lappend ways $inst
    } elseif {[regexp {u_tenant(\d)} [$inst getName]]} {
        lappend tenants $inst
    }
}
if {[llength $ways] != 4 || [llength $tenants] != 2} {
    error "floorplan: expected four table and two tenant SRAMs, found [llength $ways] and [llength $tenants]"
}
set macro_master [[lindex $ways 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Moves a placed macro down onto the M4 track grid, so that its
# left-edge pins sit on tracks whichever way it is mirrored.
proc snap_to_tracks {inst} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set track_offset [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $track_offset}]
    set pin [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin $iterm
            break
        }
    }
    set box [$pin getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift [expr {($center - $track_offset) % $pitch}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $shift}]
    $inst setPlacementStatus FIRM
}

# Places the six SRAMs and taps for a given core, and returns the utilization.
proc build_floorplan {core_width core_height} {
    global CORE_MARGIN MACRO_HALO MACRO_CHANNEL TAP_CELL_NAME TAP_DISTANCE
    global ways tenants macro_width macro_height dbu block

    set core_x0 $CORE_MARGIN
    set core_y0 $CORE_MARGIN
    set core_x1 [expr {$core_x0 + $core_width}]
    set core_y1 [expr {$core_y0 + $core_height}]
    initialize_floorplan -site $::PLACE_SITE \
        -die_area [list 0 0 [expr {$core_x1 + $CORE_MARGIN}] [expr {$core_y1 + $CORE_MARGIN}]] \
        -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
    source $::PLATFORM_DIR/openRoad/make_tracks.tcl

    # Table SRAMs
    # A 2 x 2 cluster on the west wall, around one vertical channel. Pins
    # face the channel (MY left, R0 right), and the lower row is mirrored
    # in y so that all four read ports, at the bottom edge of an unmirrored
    # macro, meet at the cluster's middle.
    set left_x $core_x0
    set right_x [expr {$core_x0 + $macro_width + $MACRO_CHANNEL}]
    # The rows stand three M4 pitches apart, because each macro's snap to
    # the tracks moves it down by up to a pitch, and at one pitch apart the
    # edge shapes of the two rows came out too close in one outline.
    set upper_y [expr {$core_y1 - $macro_height}]
    set lower_y [expr {$upper_y - $macro_height - 0.144}]
    set placement [list \
        [lindex $ways 0] $left_x $lower_y R180 \
        [lindex $ways 1] $right_x $lower_y MX \
        [lindex $ways 2] $left_x $upper_y MY \
        [lindex $ways 3] $right_x $upper_y R0]

    # Tenant SRAMs
    # A column on the east wall, pins facing west, read ports at the middle
    set tenant_x [expr {$core_x1 - $macro_width}]
    lappend placement \
        [lindex $tenants 0] $tenant_x $lower_y MX \
        [lindex $tenants 1] $tenant_x $upper_y R0

    set middle_width [expr {$tenant_x - $right_x - $macro_width}]
    if {$middle_width < $MACRO_CHANNEL} {
        error [format "floorplan: %.1f um between the cluster and the tenant column, less than a channel" $middle_width]
    }

    foreach {inst x y orient} $placement {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        snap_to_tracks $inst
    }

    # Keep-outs
    foreach {inst x y orient} $placement {
        set box [$inst getBBox]
        set halo [expr {round($MACRO_HALO * $dbu)}]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }

    # Taps
    tapcell -distance $TAP_DISTANCE \
        -tapcell_master $TAP_CELL_NAME \
        -endcap_master $TAP_CELL_NAME \
        -halo_width_x $MACRO_HALO \
        -halo_width_y $MACRO_HALO

    return [measure_utilization]
}

# Cells, taps and macros over the core, in percent
proc measure_utilization {} {
    global dbu block
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        foreach {plain scan} $::SCAN_SWAP {
            if {[string match ${plain}_* $name]} {
                set master [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
                break
            }
        }
        set used [expr {$used + [$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

# Removes the taps and keep-outs of a first try, and frees the macros
proc clear_floorplan {} {
    global block TAP_CELL_NAME
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $TAP_CELL_NAME} {
            odb::dbInst_destroy $inst
        }
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst [concat $::ways $::tenants] {
        $inst setPlacementStatus NONE
    }
}

# Outline
# The first try counts no taps. Its tap area then corrects the second,
# which lands within a tenth of a point of the target once repair has
# added its share.
set target [expr {$CORE_UTILIZATION / 100.0}]
set core_area [expr {($placed_cell_area + $macro_area) / $target}]
foreach attempt {first second} {
    set core_width [expr {$site_width * round(sqrt($core_area / $CORE_ASPECT_RATIO) / $site_width)}]
    set core_height [expr {$row_height * round($core_width * $CORE_ASPECT_RATIO / $row_height)}]
    set utilization [build_floorplan $core_width $core_height]
    set expected [expr {$utilization + 100.0 * ($placed_cell_area - $cell_area) / ($core_width * $core_height)}]
    puts [format "floorplan: %s try, core %.3f x %.3f um, utilization %.2f%% now and %.2f%% once placed" \
        $attempt $core_width $core_height $utilization $expected]
    if {$attempt eq "second"} break
    set tap_area [expr {$utilization / 100.0 * $core_width * $core_height - $cell_area - $macro_area}]
    set core_area [expr {($placed_cell_area + $macro_area + $tap_area) / $target}]
    clear_floorplan
}

# Routing layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Pins
# All on the south edge, alternating M5 and M3. West to east they follow
# the interface: the request side, the ring and test ports with clk at the
# middle of the edge, then the result side.
proc port_names {buses} {
    set names {}
    foreach bus $buses {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $bus} {
                lappend bits [list 0 $name]
            } elseif {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index]} {
                lappend bits [list $index $name]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Pin slots lie 0.072 um apart on the M5 tracks (even slots) and the M3
# tracks beside them (odd slots), so each layer keeps its own pitch.
proc place_group {names first_slot last_slot} {
    global IO_PIN_LENGTH
    set count [llength $names]
    if {$count > $last_slot - $first_slot + 1} {
        error "floorplan: $count pins do not fit in slots $first_slot to $last_slot"
    }
    set step [expr {$count > 1 ? ($last_slot - $first_slot) / double($count - 1) : 0}]
    set index 0
    foreach name $names {
        set slot [expr {$first_slot + int(round($index * $step))}]
        set x [expr {0.012 + $slot * 0.072}]
        if {$slot % 2} {
            set layer M3
            set x [expr {$x - 0.003}]
            set width 0.018
        } else {
            set layer M5
            set width 0.024
        }
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$IO_PIN_LENGTH / 2}]] \
            -pin_size [list $width $IO_PIN_LENGTH]
        incr index
    }
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set clock_slot [expr {2 * int(round(($die_width / 2 - 0.012) / 0.144))}]
set edge_slots [expr {int(ceil(2.0 / 0.072))}]
set last_slot [expr {int(floor(($die_width - 0.012) / 0.072)) - $edge_slots}]
set request_pins [port_names {req_valid req_data req_credit cfg_ready}]
set ring_side_pins [port_names {ring_in_valid ring_in_data ring_rst_n xcore_rst_n ring_clk scan_in scan_en test_mode}]
set core_side_pins [port_names {rst_n xring_rst_n scan_out ring_out_valid ring_out_data}]
set result_pins [port_names {res_credit res_valid res_data}]
set ring_side_first [expr {$clock_slot - [llength $ring_side_pins]}]
set core_side_last [expr {$clock_slot + [llength $core_side_pins]}]
place_group $request_pins $edge_slots [expr {$ring_side_first - $edge_slots}]
place_group $ring_side_pins $ring_side_first [expr {$clock_slot - 1}]
place_group clk $clock_slot $clock_slot
place_group $core_side_pins [expr {$clock_slot + 1}] $core_side_last
place_group $result_pins [expr {$core_side_last + $edge_slots}] $last_slot

write_db $build/floorplan.odb
write_def $build/floorplan.def
