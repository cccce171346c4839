# Top after the kit-update ECO: what follows the implementation
include = ["signoff/syn_admit_eco.limits.toml", "signoff/syn_admit.power.toml"]
design = "design.json"

[files]
synth = "build/syn_admit/synth.v"
def = "build/eco/syn_admit/final.def"
gds = "build/eco/syn_admit/final.gds"

# The ECO keeps the synthesized netlist and starts from the frozen layout
[frozen]
start = "build/frozen/syn_admit/final.def"

# Corners with the kit update's extraction rules
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/rcx_patterns.rules"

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

# The partition's abstract, layout and timing views after its own ECO,
# and its whole run
[[macro]]
name = "syn_shard"
lef = "build/eco/syn_shard/views/syn_shard.lef"
gds = "build/eco/syn_shard/final.gds"
lib = { slow = "build/eco/syn_shard/views/syn_shard_SS.lib", typical = "build/eco/syn_shard/views/syn_shard_TT.lib", fast = "build/eco/syn_shard/views/syn_shard_FF.lib" }
report = "build/signoff/syn_shard_eco/report.json"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, "u_shard*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's segments stitched after placement, each in front of a shard's scan_in[0]; with scan_en at 0 the shards' scan inputs reach no function, so they are held too"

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
