# Shard partition after the kit-update ECO: what follows the implementation
include = "signoff/syn_shard_eco.limits.toml"
design = "designs/syn_shard.json"

[files]
synth = "build/syn_shard/synth.v"
def = "build/eco/syn_shard/final.def"
gds = "build/eco/syn_shard/final.gds"

# The ECO keeps the synthesized netlist and starts from the frozen layout
[frozen]
start = "build/frozen/syn_shard/final.def"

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
sdc = ["constraints/syn_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/syn_shard.shift.sdc"]

# Port budgets of the partition
# Every port is driven by BUFx2 and loads 4 fF. In functional mode the
# dispatch side, the resets on clk and the scan ports have 500 ps in and
# 450 ps out of the 909 ps core clock, and the ring side 4 ns of its 10 ns.
# In shift mode every port has 4 ns of scan_clk.
# As the frozen shard: the top's request bus reaches the nearest shards
# 33 to 39 ps after their mean at FF, and the hold margin of 15 ps covers
# the rest of the least delay. The first entry that matches binds.
[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.04, 0.5]

[[timing.port]]
name = "req_data*"
modes = ["func"]
input_ns = [0.04, 0.5]

[[timing.port]]
name = "req_valid"
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "req_data*"
modes = ["shift"]
input_ns = [0.04, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "xcore_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

# Scan is added after synthesis: flops swapped after the floorplan,
# chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low and leaves scan_in open"

# test_mode is a port of every shard so that the partition's interface
# matches the plan, but the reset synchronizers that it controls are at the
# top, and the shard's clock gates take scan_en.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the shard's reset synchronizers and clock muxes sit at the top; test_mode reaches no logic inside the shard"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other; transparent while the launching clock is low"

# Ring-to-core crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cmd_toggle*", "u_ring_cross.cmd_ack*"]
reason = "the command toggle enters the core domain and its acknowledge the ring domain, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd_op*", "u_ring_node.cmd_data*"]
reason = "the command is held until acknowledged and is loaded through a clock gate that the synchronized toggle enables"

# End of scan chain 3
[[crossing]]
scheme = "other"
from = ["u_ring_node.out_data*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out[3] carries the last flop of chain 3, a ring_clk flop; it is read only in shift mode, where scan_clk drives both trees"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test, 0 in functional mode"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "0 in functional mode by case analysis"
