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

# Clock nets that reach the port through buffers and inverters alone
proc ungated {net port} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# SRAM clock pins onto the register tree
# The registers nearest to an SRAM clock pin can be 100 um away, and the
# leaf net would then carry a long wire to the SRAM and slow every register
# on it. Each SRAM instead gets a leaf buffer of its own beside its pin,
# driven from the net that feeds the leaf buffer of the nearest ungated
# register, so that it sits as deep in the tree as those registers.
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *DF* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    lappend leaves [list $clock_pin $net]
}
set dbu [$block getDbUnitsPerMicron]
foreach {inst port} $srams {
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance ""
    foreach leaf $leaves {
        lassign $leaf register_pin net
        lassign [$register_pin getAvgXY] found register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {![ungated $net $port]} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "cts: no ungated register tree leaf for [$inst getName]"
    }
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    $clock_pin connect $parent

    # Buffer outside the keep-out, on the side of the macro that holds the pin
    set macro_box [$inst getBBox]
    set offset [expr {round(($MACRO_HALO + 1.0) * $dbu)}]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set buffer_x [expr {[$macro_box xMin] - $offset}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $offset}]
    }
    set sram_name [$inst getName]
    set buffer [insert_buffer -buffer_cell $CTS_SRAM_BUFFER -load_pins [list $sram_name/clk] \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [string map {. _} $sram_name]_clock_buffer -net_name [string map {. _} $sram_name]_clock]

    # Repair would size this buffer as data logic, so it is kept as built
    set_dont_touch $buffer
    puts [format "cts: %s clocked from %s, beside the leaf buffer %s %.1f um away" \
        $sram_name [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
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

write_db $build/cts.odb
write_def $build/cts.def
