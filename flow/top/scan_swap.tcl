# Scan flops: every DFFHQN becomes its SDFH twin, by odb

source flow/settings/top.tcl
source flow/top/open.tcl
set build $::env(TOP_BUILD)

read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

proc excluded {name} {
    foreach pattern $::SCAN_EXCLUDED_MASTERS {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Swap
# The twin keeps D, CLK and QN, so the old connections carry over. A new
# instance takes the old name, and SE goes to the port's net. SI stays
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
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped"

# Every plain flop but the reset synchronizers must be gone, or the
# chains would skip it
set kept 0
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {[excluded $master]} {
        incr kept
    } else {
        puts "scan swap: $master [$inst getName] has no scan twin"
        incr left
    }
}
if {$left} {
    error "scan swap: $left flops left without scan"
}
puts "scan swap: $kept reset synchronizer flops stay off the chains"

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
