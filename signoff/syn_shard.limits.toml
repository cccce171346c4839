# SYN-flood admission unit, shard partition: targets of the specification
kind = "block"
kit = "asap7"

# planned size: 26,000 instances by the first estimate; with two cookie
# engines, which the flood rate needs, synthesis gives about 30,000;
# ceiling 52,000
cells = 52000

[limits]
# 3% per rail in all, shared as 1% in the partition and 2% at the top
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram_256x128 = 4.0 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at 52% utilization, from the first full pass (115.668 x 251.910 um);
# the kit-update ECO keeps it
[[goal]]
figure = "die_area_um2"
max = 29140
