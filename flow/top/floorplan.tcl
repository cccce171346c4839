# Top floorplan: outline, shards, rows, taps and pins

source flow/settings/top.tcl
source flow/top/open.tcl
set build $::env(TOP_BUILD)

read_verilog $build/synth.v
link_design syn_admit
read_sdc constraints/syn_admit.func.sdc

# Router settings of the level, where its tool needs any
if {[info exists ::env(ROUTER_SETUP)]} {
    source $::env(ROUTER_SETUP)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
    return [expr {$step * round($value / $step)}]
}

# Shards by name
set shards {}
for {set index 0} {$index < $SHARD_COUNT} {incr index} {
    set inst [$block findInst u_shard$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $SHARD_MODULE} {
        error "floorplan: no $SHARD_MODULE instance u_shard$index"
    }
    lappend shards $inst
}
set shard_master [[lindex $shards 0] getMaster]
set shard_width [expr {[$shard_master getWidth] / double($dbu)}]
set shard_height [expr {[$shard_master getHeight] / double($dbu)}]

# Outline
# Shards step by their width plus the channel, rounded up to a grid on
# which their pins stay on the top's tracks and the M7 straps repeat.
set core_x0 $CORE_MARGIN
set core_y0 $CORE_MARGIN
set first_x [expr {$SHARD_GRID * ceil(($core_x0 + $HEAD_WIDTH) / $SHARD_GRID)}]
set shard_pitch [expr {$SHARD_GRID * ceil(($shard_width + $SHARD_CHANNEL) / $SHARD_GRID)}]
set shard_x {}
for {set column 0} {$column < $SHARD_COLUMNS} {incr column} {
    lappend shard_x [expr {$first_x + $column * $shard_pitch}]
}
set tail_x [expr {[lindex $shard_x end] + $shard_width}]
set core_x1 [expr {$site_width * ceil(($tail_x + $TAIL_WIDTH) / $site_width)}]
set spine_height [expr {$row_height * round($SPINE_HEIGHT / $row_height)}]
set south_y $core_y0
set spine_y0 [expr {$south_y + $shard_height}]
set north_y [expr {$spine_y0 + $spine_height}]
set core_y1 [expr {$north_y + $shard_height}]
set die_x1 [expr {$core_x1 + $CORE_MARGIN}]
set die_y1 [expr {$core_y1 + $CORE_MARGIN}]

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# Shards
# The north row stands upright and the south row is mirrored in y, so the
# pins of both rows face the spine.
for {set column 0} {$column < $SHARD_COLUMNS} {incr column} {
    set x [lindex $shard_x $column]
    place_macro -macro_name [[lindex $shards $column] getName] \
        -location [list $x $north_y] -orientation R0 -exact
    place_macro -macro_name [[lindex $shards [expr {$column + $SHARD_COLUMNS}]] getName] \
        -location [list $x $south_y] -orientation MX -exact
}
foreach inst $shards {
    $inst setPlacementStatus FIRM
}

for {set column 1} {$column < $SHARD_COLUMNS} {incr column} {
    set channel [expr {[lindex $shard_x $column] - [lindex $shard_x $column-1] - $shard_width}]
    if {$channel > $MAX_SHARD_CHANNEL} {
        error [format "floorplan: channel %.3f um before column %d is wider than %.1f um" $channel $column $MAX_SHARD_CHANNEL]
    }
}

# Keep-outs
# The global placer must see the row cut around each shard, or it parks
# cells there that the legalizer then moves far.
set halo_x [expr {round($SHARD_HALO_X * $dbu)}]
set halo_y [expr {round($SHARD_HALO_Y * $dbu)}]
foreach inst $shards {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# Pin-edge bands
# Wires from the shards' pins turn into the spine's horizontal tracks
# within a few um of the pin edge, and with cells there as well global
# routing overflowed on M2 and M4. A band along each pin edge is kept free
# of cells.
set band [expr {round($PIN_EDGE_BAND * $dbu)}]
foreach inst $shards {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - $halo_y - $band}]
        set y1 [expr {[$box yMin] - $halo_y}]
    } else {
        set y0 [expr {[$box yMax] + $halo_y}]
        set y1 [expr {[$box yMax] + $halo_y + $band}]
    }
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] $y0 [expr {[$box xMax] + $halo_x}] $y1
}

# Rows
# The floorplan lays rows over the whole core, and each row piece that is
# left between the shards gets two end caps. Cells only stand in the
# spine, in the head and tail columns near it, and in the middle channel
# of the south row, which takes the wires of the south pins up to the
# spine, so the pieces elsewhere are removed before the taps go in.
set row_halo_y [expr {$SHARD_HALO_Y + $PIN_EDGE_BAND}]
cut_rows -endcap_master $TAP_CELL_NAME -halo_width_x $SHARD_HALO_X -halo_width_y $row_halo_y

set middle_column [expr {$SHARD_COLUMNS / 2}]
set channel_x0 [expr {[lindex $shard_x $middle_column-1] + $shard_width}]
set channel_x1 [lindex $shard_x $middle_column]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set spine_centre [expr {round(($spine_y0 + $spine_y1) / 2 * $dbu)}]
set reach [expr {round($HEAD_TAIL_ROW_REACH * $dbu)}]
set row_count [llength [$block getRows]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_spine [expr {$y > round($spine_y0 * $dbu) && $y < round($spine_y1 * $dbu)}]
    set in_columns [expr {abs($y - $spine_centre) <= $reach \
        && ([$box xMax] <= round($first_x * $dbu) || [$box xMin] >= round($tail_x * $dbu))}]
    set in_channel [expr {$y < round($spine_y0 * $dbu) \
        && [$box xMin] >= round($channel_x0 * $dbu) && [$box xMax] <= round($channel_x1 * $dbu)}]
    if {!$in_spine && !$in_columns && !$in_channel} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "floorplan: %d of %d row pieces kept, head and tail rows within %.1f um of the spine's centre line" \
    [expr {$row_count - $removed}] $row_count $HEAD_TAIL_ROW_REACH]

# Taps
# The end caps are tap cells too, so the short rows in the middle channel
# are tapped at both ends. The pin-edge bands hold no cells and get none.
tapcell -distance $TAP_DISTANCE \
    -tapcell_master $TAP_CELL_NAME \
    -endcap_master $TAP_CELL_NAME \
    -halo_width_x $SHARD_HALO_X \
    -halo_width_y $row_halo_y

# Routing layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Pins
# Requests enter on the west edge and verdicts leave on the east edge,
# both across the height of the spine. Everything else sits on the south
# edge below the middle channel, with the three clocks at its centre.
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
        if {![llength $bits]} {
            error "floorplan: no port $bus"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

set centre_x [expr {($channel_x0 + $channel_x1) / 2}]

set west_pins [port_names {req_valid req_data req_ready}]
set east_pins [port_names {verdict_ready verdict_valid verdict_data}]
set clock_pins [port_names {clk ring_clk scan_clk}]
set south_west_pins [port_names {ring_in_valid ring_in_data rst_n ring_rst_n test_mode scan_en scan_in}]
set south_east_pins [port_names {scan_out ring_out_valid ring_out_data}]

set half_span [expr {$SOUTH_PIN_SPAN / 2}]
set clock_span 0.4
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $spine_y0 $spine_y1] -group -order
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" $spine_y0 $spine_y1] -group -order
set_io_pin_constraint -pin_names $clock_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$centre_x - $clock_span}] [expr {$centre_x + $clock_span}]]
set_io_pin_constraint -pin_names $south_west_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$centre_x - $half_span}] [expr {$centre_x - $clock_span}]]
set_io_pin_constraint -pin_names $south_east_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$centre_x + $clock_span}] [expr {$centre_x + $half_span}]]
place_pins -hor_layers $PIN_LAYERS_HORIZONTAL -ver_layers $PIN_LAYERS_VERTICAL

# Utilization
# Flops are counted at the size of their scan twins, which replace them in
# the next stage.
proc scan_master {master} {
    set name [$master getName]
    foreach {plain scan} $::SCAN_SWAP {
        if {[string match ${plain}_* $name]} {
            return [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
        }
    }
    return $master
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [scan_master [$inst getMaster]]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "floorplan: shards at x %s, channels %.3f um, spine %.3f um" [lmap x $shard_x {format %.3f $x}] \
    [expr {[lindex $shard_x 1] - [lindex $shard_x 0] - $shard_width}] $spine_height]
puts [format "floorplan: cells and taps %.1f um2, shards %.1f um2, utilization %.2f%% of the core, %.2f%% outside the shards" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / $free_area}]]

write_db $build/floorplan.odb
write_def $build/floorplan.def
