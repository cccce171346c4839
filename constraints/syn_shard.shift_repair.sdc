# Shard constraints for repair in shift mode (ps, fF)

source constraints/syn_shard.shift.sdc

# The top brings the two clock pins of a shard within 10 ps of each other
# in shift mode, midway between early and late. Flat timing takes the
# late arrival of one pin against the early one of the other, and with 5%
# either way on the top's branches to the pins, about 190 ps at FF, that
# adds about 19 ps: the top read up to 42 ps from the clk pin's late
# arrival to the ring_clk pin's early one at FF. So ring_clk may come up to
# 30 ps before or after clk, and repair covers that on the paths between
# the two trees. Sign-off reads a single clock on both pins and takes no
# source latency on a port, so this skew is only in the repair's
# constraints, and flat timing judges it.
set_clock_latency -source -early -30 [get_ports ring_clk]
set_clock_latency -source -late 30 [get_ports ring_clk]
