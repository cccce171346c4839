# Extraction of a routed layout with given rules, written as SPEF

source flow/settings/shard.tcl
set layout $::env(EXTRACT_LAYOUT)

# A DEF is read with the shard's views, for tools that can't read the database
if {[file extension $layout] eq ".def"} {
    read_lef $TECH_LEF
    foreach lef_file [concat $SC_LEF $ADDITIONAL_LEFS] {
        read_lef $lef_file
    }
    read_def $layout
} else {
    read_db $layout
}

# The router's layer RC is left unset. The capacitance does not depend on
# it, but the router then cuts the wires into other pieces, and the two
# extractions of a comparison must be cut alike.
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
