# Shard synthesis: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL...

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
source flow/settings/shard.tcl
set_thread_count 4

# Libraries
foreach lib_file [concat $LIB_FILES $ADDITIONAL_LIBS] {
    read_liberty $lib_file
}
set_dont_use $DONT_USE_CELLS
read_lef $TECH_LEF
foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef_file
}
flow_source $PLATFORM_DIR/setRC.tcl

# Register and polarity rules
# Equivalence checking pairs registers by name and value, so none may be
# dropped, joined or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
