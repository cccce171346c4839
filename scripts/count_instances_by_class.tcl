# Placed instances of a shard layout by class, with their area

source flow/settings/shard.tcl
set layout $::env(COUNT_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $TECH_LEF
    foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
        read_lef $lef_file
    }
    read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The first rule that matches decides. Hold repair and resizing can turn a
# repair buffer into a delay cell, which then counts as a hold cell.
proc instance_class {inst} {
    global FILL_CELLS
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    set type [$master getType]
    if {[$master isBlock]} {
        return sram
    }
    if {$type eq "CORE_WELLTAP" || [string match *ENDCAP* $type] || [string match TAPCELL* $cell]} {
        return tap
    }
    if {$type eq "CORE_SPACER" || $cell in $FILL_CELLS} {
        return fill
    }
    if {[string match scan_lockup_* $name]} {
        return lockup
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        return register
    }
    if {[string match ICG* $cell] || ([regexp {^(BUF|INV|CKINV)} $cell] && [drives_clock $inst])} {
        return clock
    }
    if {[string match HB* $cell] || [regexp {^hold[0-9]} $name]} {
        return hold
    }
    if {[regexp {^(rebuffer|split|load_slew|max_cap|max_length|wire|fanout|input|output)[0-9]} $name]} {
        return repair
    }
    if {[regexp {^remap[0-9]} $name]} {
        return remap
    }
    return logic
}

set classes {logic remap register lockup clock hold repair tap sram fill}
set labels [dict create \
    logic "logic from synthesis" \
    remap "logic remapped by setup repair" \
    register "registers" \
    lockup "scan lockup latches" \
    clock "clock tree buffers and clock gates" \
    hold "hold cells" \
    repair "repair buffers (setup, slew, ports)" \
    tap "taps and end caps" \
    sram "SRAMs" \
    fill "fill and decap"]
set counts [dict create]
set areas [dict create]
foreach class $classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
foreach inst [$block getInsts] {
    set class [instance_class $inst]
    set master [$inst getMaster]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts [format "%-40s %9s %11s" class instances "area (um2)"]
set cell_count 0
set cell_area 0.0
foreach class $classes {
    puts [format "%-40s %9d %11.1f" [dict get $labels $class] [dict get $counts $class] [dict get $areas $class]]
    if {$class ni {tap sram fill}} {
        incr cell_count [dict get $counts $class]
        set cell_area [expr {$cell_area + [dict get $areas $class]}]
    }
}
puts [format "%-40s %9d %11.1f" "cells without taps, SRAMs and fill" $cell_count $cell_area]
