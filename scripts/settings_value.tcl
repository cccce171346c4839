# Prints settings of a flow settings file for make: tclsh settings_value.tcl FILE NAME...

lassign $argv settings_file
source $settings_file
set values {}
foreach name [lrange $argv 1 end] {
    lappend values {*}[set $name]
}
puts [join $values " "]
