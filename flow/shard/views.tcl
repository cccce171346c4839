# Shard abstract and timing view at the corner named in VIEW_CORNER

source flow/settings/shard.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/shard/open_corners.tcl
set build $::env(SHARD_BUILD)
set views $build/views
file mkdir $views

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $views/syn_shard.views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set tag [dict get $CORNER_TAGS $corner]
set view_file $views/syn_shard_$tag.lib
write_timing_model -library_name syn_shard_$tag -cell_name syn_shard $view_file

# Clock insertion of the registers
# write_timing_model gives each clock pin the earliest and latest arrival
# at any sink of its tree, and the SRAM clock pins, which are clocked early
# on purpose, and the lockup latches are sinks too. The top balances its
# own registers against the shard's, so both tables are replaced by the
# earliest and latest rising-edge register at each slew of the table,
# without derates, as write_timing_model gives them.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
foreach derate {-early -late} {
    set_timing_derate $derate 1.0 -cell_delay
    set_timing_derate $derate 1.0 -net_delay
}

# {rise_min rise_max fall_min fall_max} over the registers, in ps
proc register_insertion {clock port} {
    global macro_masters
    with_output_to_variable text {report_arrival -digits 3 [get_ports $port]}
    regexp "\\($clock v\\) r \\S+ f (\[-0-9.\]+):" $text -> fall_edge
    set rise {}
    set fall {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $macro_masters} continue
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend rise $early $late
        }
        if {[regexp "\\($clock v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend fall [expr {$early - $fall_edge}] [expr {$late - $fall_edge}]
        }
    }
    if {![llength $rise] || ![llength $fall]} {
        error "views: no register arrivals of $clock"
    }
    return [list [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::max {*}$rise] \
        [tcl::mathfunc::min {*}$fall] [tcl::mathfunc::max {*}$fall]]
}

# Text range of the quoted values of the next table after a position
proc values_range {text from} {
    set start [string first {values("} $text $from]
    if {$start < 0} {
        error "views: no table after position $from"
    }
    set start [expr {$start + 8}]
    return [list $start [expr {[string first {"} $text $start] - 1}]]
}

set handle [open $view_file]
set text [read $handle]
close $handle
foreach clock [all_clocks] {
    set clock [get_name $clock]
    set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set pin_start [string first "pin(\"$port\")" $text]
    set pin_end [string first "\n    pin(" $text [expr {$pin_start + 1}]]
    if {$pin_start < 0 || $pin_end < 0} {
        error "views: no pin $port in $view_file"
    }
    set type_at [string first "timing_type : min_clock_tree_path;" $text $pin_start]
    if {$type_at < 0 || $type_at > $pin_end
        || ![regexp -start $type_at {cell_rise\((\w+)\)} $text -> template]} {
        error "views: no clock tree paths on $port in $view_file"
    }
    if {![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "views: no template $template in $view_file"
    }
    set tables [dict create]
    foreach slew [split $index ,] {
        set_input_transition $slew [get_ports $port]
        lassign [register_insertion $clock $port] rise_min rise_max fall_min fall_max
        foreach name {rise_min rise_max fall_min fall_max} {
            dict lappend tables $name [format %.2f [set $name]]
        }
    }

    # Cell_rise and cell_fall of min_clock_tree_path, then of max, written
    # from the last table on so that the earlier positions stay valid
    set ranges {}
    foreach {type names} {min_clock_tree_path {rise_min fall_min} max_clock_tree_path {rise_max fall_max}} {
        set at [string first "timing_type : $type;" $text $pin_start]
        if {$at < 0 || $at > $pin_end} {
            error "views: no $type on $port in $view_file"
        }
        foreach name $names {
            set range [values_range $text $at]
            lappend ranges [list {*}$range [join [dict get $tables $name] ,]]
            set at [lindex $range 1]
        }
    }
    foreach range [lsort -integer -decreasing -index 0 $ranges] {
        lassign $range first last values
        set text [string replace $text $first $last $values]
    }
    puts [format "views: %s registers from %s to %s ps at the smallest slew" $port \
        [lindex [dict get $tables rise_min] 0] [lindex [dict get $tables rise_max] 0]]
}
set handle [open $view_file w]
puts -nonewline $handle $text
close $handle

# The abstract is the same at every corner and is written once. The top
# crosses the shard on M7 only, so every layer that the shard uses is
# blocked over its whole outline.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/syn_shard.lef
}
