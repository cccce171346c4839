# Scan flops: every DFFHQN becomes its SDFH twin, by odb

source flow/settings/shard.tcl
source flow/shard/open.tcl
set build $::env(SHARD_BUILD)

read_db $build/floorplan.odb
set_dont_use $DONT_USE_CELLS

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# Swap
# The twin keeps D, CLK and QN, so the old connections carry over. A new
# instance takes the old name, and SE goes to the port's net; SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $SCAN_SWAP {
        if {[string match ${plain}_* $name]} {
            set twin [$db findMaster [string map [list $plain $scan] $name]]
            break
        }
    }
    if {$twin eq ""} continue
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped"

# Every plain flop must be gone, or the chains would skip it
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        puts "scan swap: $master [$inst getName] has no scan twin"
        incr left
    }
}
if {$left} {
    error "scan swap: $left flops left without scan"
}

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
