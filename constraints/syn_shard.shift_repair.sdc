# Shard constraints for repair in shift mode (ps, fF)

source constraints/syn_shard.shift.sdc

# The top brings the two clock pins of a shard within 10 ps of each other
# in shift mode, so ring_clk may come up to 10 ps before or after clk, and
# repair covers that on the paths between the two trees. Sign-off reads a
# single clock on both pins and takes no source latency on a port, so this
# skew is only in the repair's constraints, and flat timing judges it.
set_clock_latency -source -early -10 [get_ports ring_clk]
set_clock_latency -source -late 10 [get_ports ring_clk]
