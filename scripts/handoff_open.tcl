# One level of a hand-off set at one corner: LEF, Liberty, netlist and parasitics

source flow/settings/shard.tcl

set top $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set block_lefs [expr {[info exists ::env(HANDOFF_BLOCK_LEF)] ? $::env(HANDOFF_BLOCK_LEF) : ""}]
set block_libs [expr {[info exists ::env(HANDOFF_BLOCK_LIB)] ? $::env(HANDOFF_BLOCK_LIB) : ""}]
set work $::env(HANDOFF_WORK)
file mkdir $work

proc stop {text} {
    puts "handoff: FAIL $text"
    exit 1
}

set role ""
dict for {name tag} $CORNER_TAGS {
    if {$tag eq $corner} {
        set role $name
    }
}
if {$role eq ""} {
    stop "corner $corner is none of [dict values $CORNER_TAGS]"
}
foreach file [concat [list $netlist $spef] $block_lefs $block_libs] {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}

# Libraries
read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS $block_lefs] {
    read_lef $lef_file
}
source scripts/read_timing_libraries.tcl
read_timing_libraries [concat [dict get $CORNER_LIBS $role] $block_libs] $work/liberty

# Netlist and parasitics
read_verilog $netlist
link_design $top

set stream [open $spef]
set header [read $stream 4096]
close $stream
if {![regexp -line {^\*DIVIDER\s+/\s*$} $header]} {
    stop "$spef does not declare '/' as its divider"
}
read_spef $spef
