include = "signoff/syn_admit.limits.toml"
design = "design.json"

[files]
synth = "build/syn_admit/synth.v"
def = "build/syn_admit/final.def"
gds = "build/syn_admit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/syn_admit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/syn_admit.shift.sdc"]

# Port budgets beyond the locked ones
# Every port is driven by BUFx2_ASAP7_75t_R and loaded with 4 fF. In
# functional mode the scan ports get short budgets of 100 ps, and in
# shift mode every port has 4 ns of the 10 ns scan_clk period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The partition's abstract, layout and timing views, written by its flow
[[macro]]
name = "syn_shard"
lef = "build/syn_shard/views/syn_shard.lef"
gds = "build/syn_shard/final.gds"
lib = { slow = "build/syn_shard/views/syn_shard_SS.lib", typical = "build/syn_shard/views/syn_shard_TT.lib", fast = "build/syn_shard/views/syn_shard_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_shard*/scan_in*"]
stage = "layout"
reason = "scan flops are swapped in and the top's segments stitched after placement"

# Request bits that the unit does not use
# The sequence number and the PSH, URG, ECE and CWR flags are fields of
# the request word that no verdict depends on.
[[allow]]
what = "unread_input"
names = ["req_data[323]", "req_data[324]", "req_data[325]", "req_data[326]", "req_data[327]", "req_data[328]", "req_data[329]", "req_data[330]", "req_data[331]", "req_data[332]", "req_data[333]", "req_data[334]", "req_data[335]", "req_data[336]", "req_data[337]", "req_data[338]", "req_data[339]", "req_data[340]", "req_data[341]", "req_data[342]", "req_data[343]", "req_data[344]", "req_data[345]", "req_data[346]", "req_data[347]", "req_data[348]", "req_data[349]", "req_data[350]", "req_data[351]", "req_data[352]", "req_data[353]", "req_data[354]", "req_data[390]", "req_data[392]", "req_data[393]", "req_data[394]"]
reason = "seq (bits 354:323) and the flags PSH, URG, ECE and CWR (bits 390, 392 to 394) are carried in the request word but are not used by the unit"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other; transparent while the launching clock is low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each into a reset synchronizer of its own domain and one of the other domain"

# Ring-to-core crossing of the head node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.u_node.cmd_toggle"]
reason = "toggle of a taken command, two flops on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_node.cmd_op", "u_ring_head.u_node.cmd_data"]
reason = "held by the ring node until the core acknowledges, captured only after the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.u_cross.cmd_ack"]
reason = "acknowledge level, two flops on ring_clk"

[power]
# VDD and VSS bumps on a 50 um grid each, half a pitch apart, one feed
# point a bump on the nearest M9 strap (scripts/top_power_sources.py)
sources.VDD = [["M9", 24.136, 25.0], ["M9", 73.288, 25.0], ["M9", 122.440, 25.0], ["M9", 177.736, 25.0], ["M9", 226.888, 25.0], ["M9", 276.040, 25.0], ["M9", 325.192, 25.0], ["M9", 374.344, 25.0], ["M9", 423.496, 25.0], ["M9", 472.648, 25.0], ["M9", 24.136, 75.0], ["M9", 73.288, 75.0], ["M9", 122.440, 75.0], ["M9", 177.736, 75.0], ["M9", 226.888, 75.0], ["M9", 276.040, 75.0], ["M9", 325.192, 75.0], ["M9", 374.344, 75.0], ["M9", 423.496, 75.0], ["M9", 472.648, 75.0], ["M9", 24.136, 125.0], ["M9", 73.288, 125.0], ["M9", 122.440, 125.0], ["M9", 177.736, 125.0], ["M9", 226.888, 125.0], ["M9", 276.040, 125.0], ["M9", 325.192, 125.0], ["M9", 374.344, 125.0], ["M9", 423.496, 125.0], ["M9", 472.648, 125.0], ["M9", 24.136, 175.0], ["M9", 73.288, 175.0], ["M9", 122.440, 175.0], ["M9", 177.736, 175.0], ["M9", 226.888, 175.0], ["M9", 276.040, 175.0], ["M9", 325.192, 175.0], ["M9", 374.344, 175.0], ["M9", 423.496, 175.0], ["M9", 472.648, 175.0], ["M9", 24.136, 225.0], ["M9", 73.288, 225.0], ["M9", 122.440, 225.0], ["M9", 177.736, 225.0], ["M9", 226.888, 225.0], ["M9", 276.040, 225.0], ["M9", 325.192, 225.0], ["M9", 374.344, 225.0], ["M9", 423.496, 225.0], ["M9", 472.648, 225.0], ["M9", 24.136, 275.0], ["M9", 73.288, 275.0], ["M9", 122.440, 275.0], ["M9", 177.736, 275.0], ["M9", 226.888, 275.0], ["M9", 276.040, 275.0], ["M9", 325.192, 275.0], ["M9", 374.344, 275.0], ["M9", 423.496, 275.0], ["M9", 472.648, 275.0], ["M9", 24.136, 325.0], ["M9", 73.288, 325.0], ["M9", 122.440, 325.0], ["M9", 177.736, 325.0], ["M9", 226.888, 325.0], ["M9", 276.040, 325.0], ["M9", 325.192, 325.0], ["M9", 374.344, 325.0], ["M9", 423.496, 325.0], ["M9", 472.648, 325.0], ["M9", 24.136, 375.0], ["M9", 73.288, 375.0], ["M9", 122.440, 375.0], ["M9", 177.736, 375.0], ["M9", 226.888, 375.0], ["M9", 276.040, 375.0], ["M9", 325.192, 375.0], ["M9", 374.344, 375.0], ["M9", 423.496, 375.0], ["M9", 472.648, 375.0], ["M9", 24.136, 425.0], ["M9", 73.288, 425.0], ["M9", 122.440, 425.0], ["M9", 177.736, 425.0], ["M9", 226.888, 425.0], ["M9", 276.040, 425.0], ["M9", 325.192, 425.0], ["M9", 374.344, 425.0], ["M9", 423.496, 425.0], ["M9", 472.648, 425.0], ["M9", 24.136, 475.0], ["M9", 73.288, 475.0], ["M9", 122.440, 475.0], ["M9", 177.736, 475.0], ["M9", 226.888, 475.0], ["M9", 276.040, 475.0], ["M9", 325.192, 475.0], ["M9", 374.344, 475.0], ["M9", 423.496, 475.0], ["M9", 472.648, 475.0]]
sources.VSS = [["M9", 51.784, 50.0], ["M9", 100.936, 50.0], ["M9", 150.088, 50.0], ["M9", 199.240, 50.0], ["M9", 248.392, 50.0], ["M9", 297.544, 50.0], ["M9", 352.840, 50.0], ["M9", 401.992, 50.0], ["M9", 451.144, 50.0], ["M9", 51.784, 100.0], ["M9", 100.936, 100.0], ["M9", 150.088, 100.0], ["M9", 199.240, 100.0], ["M9", 248.392, 100.0], ["M9", 297.544, 100.0], ["M9", 352.840, 100.0], ["M9", 401.992, 100.0], ["M9", 451.144, 100.0], ["M9", 51.784, 150.0], ["M9", 100.936, 150.0], ["M9", 150.088, 150.0], ["M9", 199.240, 150.0], ["M9", 248.392, 150.0], ["M9", 297.544, 150.0], ["M9", 352.840, 150.0], ["M9", 401.992, 150.0], ["M9", 451.144, 150.0], ["M9", 51.784, 200.0], ["M9", 100.936, 200.0], ["M9", 150.088, 200.0], ["M9", 199.240, 200.0], ["M9", 248.392, 200.0], ["M9", 297.544, 200.0], ["M9", 352.840, 200.0], ["M9", 401.992, 200.0], ["M9", 451.144, 200.0], ["M9", 51.784, 250.0], ["M9", 100.936, 250.0], ["M9", 150.088, 250.0], ["M9", 199.240, 250.0], ["M9", 248.392, 250.0], ["M9", 297.544, 250.0], ["M9", 352.840, 250.0], ["M9", 401.992, 250.0], ["M9", 451.144, 250.0], ["M9", 51.784, 300.0], ["M9", 100.936, 300.0], ["M9", 150.088, 300.0], ["M9", 199.240, 300.0], ["M9", 248.392, 300.0], ["M9", 297.544, 300.0], ["M9", 352.840, 300.0], ["M9", 401.992, 300.0], ["M9", 451.144, 300.0], ["M9", 51.784, 350.0], ["M9", 100.936, 350.0], ["M9", 150.088, 350.0], ["M9", 199.240, 350.0], ["M9", 248.392, 350.0], ["M9", 297.544, 350.0], ["M9", 352.840, 350.0], ["M9", 401.992, 350.0], ["M9", 451.144, 350.0], ["M9", 51.784, 400.0], ["M9", 100.936, 400.0], ["M9", 150.088, 400.0], ["M9", 199.240, 400.0], ["M9", 248.392, 400.0], ["M9", 297.544, 400.0], ["M9", 352.840, 400.0], ["M9", 401.992, 400.0], ["M9", 451.144, 400.0], ["M9", 51.784, 450.0], ["M9", 100.936, 450.0], ["M9", 150.088, 450.0], ["M9", 199.240, 450.0], ["M9", 248.392, 450.0], ["M9", 297.544, 450.0], ["M9", 352.840, 450.0], ["M9", 401.992, 450.0], ["M9", 451.144, 450.0]]
