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
set dbu [$block getDbUnitsPerMicron]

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

# Leaves of the clk tree
# Every clock gate is split into copies that each clock one compact group
# of at most CTS_GATE_GROUP registers and stand beside them, and the
# ungated registers get leaf buffers in groups of the same size. A region
# buffer then drives each CTS_REGION_SIZE neighbouring leaves. Built from
# the port alone, the tree put three buffer levels below the gates of the
# largest groups (476 registers over 65 by 107 um, 111 ps from the gate's
# clock pin to its registers at SS) and delayed every other branch to
# match, so the registers were clocked at 233 ps (run shard-r11).
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Splits pins into groups of at most size, halving across the longer side
# of their box in proportion to the groups that each half gets
proc split_pins {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted {}
    foreach iterm $iterms {
        lappend sorted [list $iterm [lindex [[$iterm getInst] getLocation] $axis]]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set groups [expr {int(ceil([llength $iterms] / double($size)))}]
    set half [expr {$groups / 2 * [llength $iterms] / $groups}]
    set first [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}]
    set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [split_pins $first $size] [split_pins $second $size]]
}

proc place_at_centre {inst iterms} {
    lassign [centre_of $iterms] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Buffer in front of some clock pins, at their centre. The netlist can't
# hold a cell and a net of the same name, so the net takes the name and
# the buffer gets _buffer after it.
proc buffer_pins {master name iterms} {
    global block
    set input [[lindex $iterms 0] getNet]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    place_at_centre $inst $iterms
}

set gate_master [[ord::get_db] findMaster $CTS_GATE_CELL]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set groups [split_pins [clock_loads [[$gate findITerm GCLK] getNet]] $CTS_GATE_GROUP]
    place_at_centre $gate [lindex $groups 0]
    set base [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master ${base}_copy_$index]
        set net [odb::dbNet_create $block ${base}_copy_${index}_clock]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $copy $group
        incr copies
    }
}
puts "cts: [llength $gates] clock gates, $copies copies added"


set clock_net [[$block findBTerm clk] getNet]
set registers {}
foreach iterm [clock_loads $clock_net] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
    }
}
set leaf_master [[ord::get_db] findMaster $CTS_LEAF_BUFFER]
set index 0
foreach group [split_pins $registers $CTS_GATE_GROUP] {
    buffer_pins $leaf_master clk_leaf_$index $group
    incr index
}
puts "cts: $index leaf buffers for [llength $registers] ungated registers"

# Regions
# The copies of one gate share as few region buffers as they can, because
# their registers talk to each other over short paths. Spread over four or
# five regions, an engine's state registers sat 7 to 13 ps apart and took
# a hold cell on most of those paths (run shard-t3).
set families [dict create]
foreach iterm [clock_loads $clock_net] {
    set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
    regsub {_copy_[0-9]+$} $name {} family
    dict lappend families $family $iterm
}
set groups {}
set others {}
dict for {family iterms} $families {
    if {[llength $iterms] > 2} {
        lappend groups {*}[split_pins $iterms $CTS_REGION_SIZE]
    } else {
        lappend others {*}$iterms
    }
}
lappend groups {*}[split_pins $others $CTS_REGION_SIZE]
set region_master [[ord::get_db] findMaster $CTS_REGION_BUFFER]
set index 0
foreach group $groups {
    buffer_pins $region_master clk_region_$index $group
    incr index
}
puts "cts: $index region buffers"

# Gates keep their size
# Sizing for slack took every gate to ICGx8DC, twice the area of the
# ICGx5 that a group of 24 registers needs (run shard-t3).
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
detailed_placement

# The builder takes the tree from each clock port to the region buffers
# and leaves the gates and buffers below them as they are.
clock_tree_synthesis -max_skew $CTS_MAX_SKEW -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
    -clk_nets {clk ring_clk}
source flow/stages/scan_reorder.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising-edge arrival at a pin at SS, midway between early and late, in ps
proc slow_arrival {pin_name {clock clk}} {
    with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin_name}
    set pattern [string map [list CLOCK $clock] {\(CLOCK \^\) r ([-0-9.]+):([-0-9.]+)}]
    if {![regexp $pattern $text -> early late]} {
        error "cts: no $clock arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the registers of a clock at SS, from every step-th one
proc register_mean {clock step} {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [slow_arrival [get_full_name [lindex $pins $index]] $clock]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# ring_clk level with clk
# In shift mode scan_clk reaches both clock pins at the same time, and the
# command word crosses from the ring node's ring_clk registers to the
# crossing registers on clk. A ring_clk tree 90 ps faster than the clk tree
# took 570 hold cells there (run shard-r11). Delay buffers after the port
# bring the ring_clk registers to the clk registers' mean, as the top does
# with its ring head.
set ring_port [$block findBTerm ring_clk]
set ring_box [[lindex [$ring_port getBPins] 0] getBBox]
set ring_location [list [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu}] [expr {[$ring_box yMax] / double($dbu) + 1.0}]]
set core_mean [register_mean clk 16]
set ring_mean [register_mean ring_clk 1]
set delays 0
while {$core_mean - $ring_mean > $CTS_RING_TOLERANCE} {
    insert_buffer -net [[$ring_port getNet] getName] -buffer_cell $CTS_RING_DELAY_BUFFER \
        -location $ring_location -buffer_name ring_clk_delay -net_name ring_clk_delayed
    set buffer [[lindex [[$ring_port getNet] getITerms] 0] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    incr delays
    estimate_parasitics -placement
    set ring_mean [register_mean ring_clk 1]
}
puts [format "cts: %d delay buffers on ring_clk, registers at %.1f ps against %.1f ps on clk at SS" \
    $delays $ring_mean $core_mean]

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its pin, on a branch from a net
# of the ungated register tree. The upper SRAMs have their clock pins at
# the north wall, more than 90 um from any net of that tree, so a branch
# longer than CTS_SRAM_REACH gets a buffer every CTS_SRAM_REACH along it,
# first across and then up. The net is chosen by timing: of the four whose
# estimate comes nearest, the one whose branch brings the pin closest to
# CTS_SRAM_SKEW before the registers' mean arrival at SS.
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
