# Shard constraints that take the functional ones from another file (case)

source constraints/syn_shard.func.sdc

# Repair margin on the core clock
set_clock_uncertainty -setup 30 [get_clocks clk]
