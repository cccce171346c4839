# Shard constraints with three clock faults for scripts/check_targets.tcl: the clock
# driver of the register behind req_credit 150 ps slow, the first cell of the clk tree
# 100 ps slow, and a 20 ps slew limit on the clock paths, given through a variable.

source constraints/syn_shard.func.sdc

# Slow branch to one port register
set credit_clock_pin [get_fanin -to [get_ports req_credit] -startpoints_only -flat]
set branch_net [get_nets -of_objects $credit_clock_pin]
set branch_driver [get_cells -of_objects [get_pins -of_objects $branch_net -filter "direction == output"]]
foreach scene [sta::scenes] {
    set_assigned_delay -cell -scene [$scene name] -from [get_pins -of_objects $branch_driver -filter "direction == input"] \
        -to [get_pins -of_objects $branch_driver -filter "direction == output"] 150
}

# Slow root of the clk tree
set root_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]]
foreach scene [sta::scenes] {
    set_assigned_delay -cell -scene [$scene name] -from [get_pins -of_objects $root_cell -filter "direction == input"] \
        -to [get_pins -of_objects $root_cell -filter "direction == output"] 100
}

# Tight clock slew
set clock_slew_limit 20
set_max_transition $clock_slew_limit -clock_path [all_clocks]
