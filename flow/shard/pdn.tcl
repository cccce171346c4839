# Shard power grid: M1 and M2 rails, M5 straps, M6 straps as the supply pins

source flow/settings/shard.tcl
source flow/shard/open.tcl
set build $::env(SHARD_BUILD)

read_db $build/scan_swap.odb
set_dont_use $DONT_USE_CELLS

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing 0.096 -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAMs take their supply on M4 stripes across the whole macro. M5
# straps cross them and climb to the M6 straps above. The grid's halo is
# half the rows' keep-out, so the core straps still reach the last rail
# below each macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 [expr {$MACRO_HALO / 2}]]
add_pdn_stripe -grid sram -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 -pitch $PDN_M5_PITCH -offset $PDN_SRAM_M5_OFFSET
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every supply pin on its net
check_power_grid -net VDD
check_power_grid -net VSS
source flow/shard/check_supplies.tcl

write_db $build/pdn.odb
write_def $build/pdn.def
