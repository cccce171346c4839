# Least delay of the request bus at FF, from the launching clock to each shard's request pins

source flow/settings/top.tcl
set corners {fast}
source flow/top/open_corners.tcl
read_db $::env(BUS_DELAY_DB)

define_mode_scenes func
set ::clock_tree_built 1
read_sdc -mode func [dict get $MODE_SDC func]
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -signal -layers $SIGNAL_WIRE_LAYERS
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The hold path through a pin, from the timer's report: the launching
# clock's arrival and the data's arrival at the pin, in ps
proc bus_path {pin} {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_checks -through $pin -path_delay min -fields {input_pins} -digits 3]
    set launch ""
    set arrival ""
    foreach line [split $text \n] {
        if {$launch eq "" && [regexp {^\s+[-0-9.]+\s+([-0-9.]+)\s+clock network delay} $line -> time]} {
            set launch $time
        } elseif {$arrival eq "" && [regexp {^\s+[-0-9.]+\s+([-0-9.]+) [v^] (\S+) \(} $line -> time point]
                && $point eq $name} {
            set arrival $time
        }
    }
    if {$launch eq "" || $arrival eq ""} {
        return {}
    }
    list $launch $arrival
}

set report [open $::env(BUS_DELAY_OUT) w]
puts $report [format "%-9s %-10s %6s %9s %9s %9s  %s" shard group pins least median "clock" "least pin"]
foreach inst [lsort -dictionary [lmap cell [get_cells -hierarchical *] { expr {[get_property $cell is_macro] ? [get_full_name $cell] : [continue]} }]] {
    foreach {group pattern} {req_valid req_valid req_data req_data*} {
        set delays {}
        set least ""
        foreach pin [get_pins $inst/$pattern] {
            set path [bus_path $pin]
            if {![llength $path]} continue
            lassign $path launch arrival
            set delay [expr {$arrival - $launch}]
            lappend delays $delay
            if {$least eq "" || $delay < [lindex $least 0]} {
                set least [list $delay $launch [get_full_name $pin]]
            }
        }
        if {![llength $delays]} {
            puts $report "$inst $group: no path"
            continue
        }
        set sorted [lsort -real $delays]
        puts $report [format "%-9s %-10s %6d %9.1f %9.1f %9.1f  %s" $inst $group [llength $delays] [lindex $least 0] \
            [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $least 1] [lindex $least 2]]
    }
}
close $report
puts "request bus: written to $::env(BUS_DELAY_OUT)"
