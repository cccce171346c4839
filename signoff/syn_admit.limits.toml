# SYN-flood admission unit, top level: targets of the specification
kind = "block"
kit = "asap7"

# planned size: 17,000 instances outside the shards by the first estimate;
# with the keyed mixer, synthesis gives about 31,500; ceiling 34,000
cells = 34000

[limits]
# 3% per rail in all, shared as 2% at the top and 1% in each shard
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# request interface, parser adjacent
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# verdict interface, insert unit across the die
[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# evenly spread SYN flood at full rate: one request per cycle
[[goal]]
figure = "bench_flood_per_kcycle"
min = 1000

# one shard alone accepts one request every two cycles
[[goal]]
figure = "bench_shard_per_kcycle"
min = 500

# latency without contention, in core cycles
[[goal]]
figure = "bench_latency_max"
max = 14

[[goal]]
figure = "bench_mac_latency_max"
max = 46

# outline: eight shard outlines in two rows of four about the spine, with
# channels of at most 12 um (542.268 x 555.390 um); the kit-update ECO keeps it
[[goal]]
figure = "die_area_um2"
max = 301180
