# Shard clock trees, timing repair at SS and FF, detailed placement

source flow/settings/shard.tcl
set corners {slow fast}
source flow/shard/open_corners.tcl
source flow/shard/report_slack.tcl
set build $::env(SHARD_BUILD)

read_db $build/place.odb
set_dont_use $DONT_USE_CELLS

# The tree is built in functional mode alone. Shift mode joins for repair.
define_mode_scenes func
read_sdc -mode func [dict get $MODE_SDC func]
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CTS_ROUTING_LAYERS

set block [ord::get_db_block]

# SRAM clock pins off the clock
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of the registers beside their pins, which costs hold
# buffers at every SRAM input. They are taken off here and joined to the
# register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]] != 1} {
        error "cts: clock of [$inst getName] does not come straight from a port"
    }
    lappend srams $inst [[lindex [$clock_net getBTerms] 0] getName]
    $clock_pin disconnect
}
puts "cts: [expr {[llength $srams] / 2}] SRAM clock pins taken off the clock"

clock_tree_synthesis -max_skew $CTS_MAX_SKEW -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER
source flow/stages/scan_reorder.tcl

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its pin, on a branch from a net
# of the ungated register tree. The upper SRAMs have their clock pins at
# the north wall, more than 90 um from any net of that tree, so a branch
# longer than CTS_SRAM_REACH gets a buffer every CTS_SRAM_REACH along it,
# first across and then up. The net is chosen by timing: of the four whose
# estimate comes nearest, the one whose branch brings the pin closest to
# CTS_SRAM_SKEW before the registers' mean arrival at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising-edge arrival at a pin at SS, midway between early and late, in ps
proc slow_arrival {pin_name} {
    with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin_name}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clk arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    lappend arrivals [slow_arrival [get_full_name $pin]]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_target [expr {$register_mean - $CTS_SRAM_SKEW}]
puts [format "cts: %d clk registers at %.1f ps on average at SS, SRAM clock pins aimed at %.1f ps" \
    [llength $arrivals] $register_mean $sram_target]

# Nets of the ungated tree below each clock port, through its buffers, with
# their driver and its output arrival
set tree_nets [dict create]
foreach port [lsort -unique [dict values $srams]] {
    set pending [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set driver [$iterm getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} continue
            set output [$driver findITerm Y]
            lappend found [list [$output getNet] $driver [slow_arrival [$driver getName]/Y]]
            lappend pending [$output getNet]
        }
    }
    dict set tree_nets $port $found
}

# Builds a branch from a tap net to the SRAM buffer and returns what it made
proc build_branch {tap driver buffer base} {
    global CTS_SRAM_REACH CTS_SRAM_BUFFER dbu block
    lassign [$driver getLocation] x0 y0
    lassign [$buffer getLocation] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set segments [expr {int(ceil($length / ($CTS_SRAM_REACH * $dbu)))}]
    set previous $tap
    set made {}
    if {$segments > 1} {
        set master [[ord::get_db] findMaster $CTS_SRAM_BUFFER]
        for {set index 0} {$index < $segments - 1} {incr index} {
            set along [expr {$length * $index / double($segments)}]
            set across [expr {abs($x1 - $x0)}]
            if {$along <= $across} {
                set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $along)}]
                set y $y0
            } else {
                set x $x1
                set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across))}]
            }
            set repeater [odb::dbInst_create $block $master ${base}_clock_repeater_$index]
            set net [odb::dbNet_create $block ${base}_clock_branch_$index]
            $net setSigType CLOCK
            [$repeater findITerm A] connect $previous
            [$repeater findITerm Y] connect $net
            $repeater setLocation $x $y
            $repeater setPlacementStatus PLACED
            lappend made $repeater $net
            set previous $net
        }
    }
    [$buffer findITerm A] connect $previous
    return $made
}

proc remove_branch {buffer made} {
    [$buffer findITerm A] disconnect
    foreach {repeater net} $made {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
}

set dbu [$block getDbUnitsPerMicron]
set sram_report {}
foreach {inst port} $srams {
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Buffer outside the keep-out, on the side of the macro that holds the pin
    set macro_box [$inst getBBox]
    set offset [expr {round(($MACRO_HALO + 1.0) * $dbu)}]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set buffer_x [expr {[$macro_box xMin] - $offset}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $offset}]
    }
    set sram_name [$inst getName]
    set base [string map {. _} $sram_name]
    lassign [lindex [dict get $tree_nets $port] 0] first_net
    $clock_pin connect $first_net
    insert_buffer -buffer_cell $CTS_SRAM_BUFFER -load_pins [list $sram_name/clk] \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${base}_clock_buffer -net_name ${base}_clock
    set buffer ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    [$buffer findITerm A] disconnect

    # Estimate: the SRAM buffer and about 0.6 ps for each um of branch at SS
    set estimates {}
    foreach candidate [dict get $tree_nets $port] {
        lassign $candidate net driver tap_arrival
        lassign [$driver getLocation] driver_x driver_y
        set length [expr {(abs($driver_x - $buffer_x) + abs($driver_y - $y)) / double($dbu)}]
        set estimate [expr {$tap_arrival + 35.0 + 0.6 * $length}]
        lappend estimates [list [expr {abs($estimate - $sram_target)}] $net $driver $length]
    }
    set results {}
    foreach trial [lrange [lsort -real -index 0 $estimates] 0 3] {
        lassign $trial gap net driver length
        set made [build_branch $net $driver $buffer $base]
        estimate_parasitics -placement
        set arrival [slow_arrival $sram_name/clk]
        lappend results [list [expr {abs($arrival - $sram_target)}] $net $driver $length]
        remove_branch $buffer $made
    }
    lassign [lindex [lsort -real -index 0 $results] 0] gap net driver length
    set made [build_branch $net $driver $buffer $base]
    estimate_parasitics -placement
    set arrival [slow_arrival $sram_name/clk]

    # Repair would size these buffers as data logic, so they are kept as built
    set_dont_touch [get_cells [$buffer getName]]
    foreach {repeater branch_net} $made {
        set_dont_touch [get_cells [$repeater getName]]
    }
    set line [format "%s clocked from %s (%s, %.1f um, %d buffers), %.1f ps at SS, %+.1f ps from the register mean" \
        $sram_name [$net getName] [$driver getName] $length [expr {[llength $made] / 2 + 1}] \
        $arrival [expr {$arrival - $register_mean}]]
    puts "cts: $line"
    lappend sram_report $line
}
detailed_placement

# Every clock must have a tree
# A clock with few registers can be left without one. Its port net then
# drives the registers unbuffered, and a buffer is put after the port.
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    puts "cts: $port drives $sinks pins after the tree"
    if {$sinks > 1} {
        insert_buffer -net [$net getName] -buffer_cell $CTS_ROOT_BUFFER \
            -buffer_name ${port}_root_buffer -net_name ${port}_root
        puts "cts: $port had no tree, a root buffer was added"
    }
}

# Constraints again, now with the tree
# Port budgets count from the mean clock arrival at the registers, which
# the SDC reads once the tree is built.
set ::clock_tree_built 1
read_sdc -mode func [dict get $MODE_SDC func]
define_mode_scenes shift
read_sdc -mode shift [dict get $MODE_SDC shift]

# Port buffers
# A few inputs and outputs met logic directly, and every port that switches
# needs a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER
estimate_parasitics -placement

# Setup and hold repair, both modes at SS and FF
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
source flow/shard/check_supplies.tcl

# Clock tree and timing after the tree
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
file delete -force $reports/cts_latency.txt
foreach corner $corners {
    report_clock_latency -scenes func_$corner -digits 1 >> $reports/cts_latency.txt
}
set all_scenes [lmap scene [sta::scenes] {$scene name}]
report_checks -path_delay max -scenes $all_scenes -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes $all_scenes -group_path_count 10 -digits 1 > $reports/cts_hold.txt
report_scene_slack $reports/cts_slack.txt
report_check_types -scenes $all_scenes -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_design_area > $reports/cts_area.txt
set sram_file [open $reports/cts_sram_clock.txt w]
puts $sram_file [format "register mean %.1f ps at SS before repair, SRAM target %.1f ps" $register_mean $sram_target]
puts $sram_file [join $sram_report \n]
close $sram_file

write_db $build/cts.odb
write_def $build/cts.def
