# Placed instances of the top by class, from a layout database

source flow/settings/top.tcl
source flow/top/open.tcl
read_db $::env(CELL_TABLE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source scripts/top_instance_class.tcl

set order {
    "logic from synthesis" "logic rebuilt by repair" register "clock gate" "lockup latch"
    "clock tree" "hold cell" "repair buffer" "request bus" "port buffer" tap "end cap" shard other fill
}
set count [dict create]
set delay_cells [dict create]
set area [dict create]
foreach class $order {
    dict set count $class 0
    dict set delay_cells $class 0
    dict set area $class 0.0
}
set others {}
foreach inst [$block getInsts] {
    set class [instance_class $inst]
    set master [$inst getMaster]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match HB* [$master getName]]} {
        dict incr delay_cells $class
    }
    if {$class eq "other" && [llength $others] < 10} {
        lappend others [$inst getName]
    }
}

# Table
# Fill and decap cells are listed below the total, which leaves them out.
set report [open $::env(CELL_TABLE_OUT) w]
puts $report [format "%-26s %8s %8s %12s" class cells "HB of it" "area (um2)"]
set total 0
foreach class $order {
    if {$class eq "fill"} {
        puts $report [format "%-26s %8d" "total, without fill" $total]
    }
    puts $report [format "%-26s %8d %8d %12.1f" $class [dict get $count $class] [dict get $delay_cells $class] [dict get $area $class]]
    if {$class ne "fill"} {
        incr total [dict get $count $class]
    }
}
if {[llength $others]} {
    puts $report "other, first names: [join $others {, }]"
}
close $report
puts "cell table: $total instances without fill, written to $::env(CELL_TABLE_OUT)"
