# Top settings by stage

# Libraries and cell rules are the partition's
source flow/settings/shard.tcl

# Partition
set SHARD_MODULE syn_shard
set SHARD_COUNT 8
set SHARD_COLUMNS 4

# Floorplan
# The outline is built around two rows of four shards. The head column
# lies west of them and the tail column east, and the spine runs between
# the rows. Head and tail are equally wide, so the middle channel of each
# row, which carries the south pins up to the spine, lies at the centre of
# the die. Sizes are in um and are rounded to the placement grid.
set CORE_MARGIN 2.16
set HEAD_WIDTH 27.0
set TAIL_WIDTH 27.0
# The spine was first 41.58 um, as its buses need by the estimate, and
# global routing then left 109 gcell edges on M2 and M4 two or three
# tracks over capacity where the shards' pins enter it. It is 175 rows.
set SPINE_HEIGHT 47.25
set SHARD_CHANNEL 6.48
set MAX_SHARD_CHANNEL 12.0

# 1.728 um is the least common multiple of the M3 and M5 pin pitch
# (0.144), the site width (0.054) and the M7 track pitch (0.064).
set SHARD_GRID 1.728

set SHARD_HALO_X 0.54
set SHARD_HALO_Y 1.08
set PIN_EDGE_BAND 2.7
set TAP_DISTANCE 25

# Rows of the head and tail columns are laid only this far from the
# spine's centre line. In run top-r5 the head's cells stood within 60 um of
# it and the tail had none outside the spine, while the rows over the
# whole height took about 7,500 end caps and taps.
set HEAD_TAIL_ROW_REACH 100.0

# Horizontal nets across the busiest cut of the spine, between the third
# and fourth shard columns: the dispatch word and its valids, the shed
# verdicts bound for the tail, three pair streams, and credits, ready
# flags, ring and reset wires.
set SPINE_NETS [expr {442 + 8 + 97 + 3 * 97 + 22}]

# Usable horizontal tracks per um of spine height: M4 and M6, less the M6
# straps, at 60% occupancy for long routes.
set SPINE_TRACKS_PER_UM [expr {0.6 * (1 / 0.048 + (1 - 0.672 / 5.4) / 0.064)}]

# Pins
set PIN_LAYERS_HORIZONTAL {M4 M6}
set PIN_LAYERS_VERTICAL {M3 M5}
set SOUTH_PIN_SPAN 5.0

# Routing
# M1 carries only pin access inside the cells. M8 and M9 carry power.
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# M7 reservation
# A third of the M7 tracks, in stripes between the power columns, is kept
# free for the chip's own routing.
set M7_RESERVED_SHARE [expr {1.0 / 3}]

# Power grid
# M7 straps come in pairs, nine to a shard pitch, with one pair in the
# middle of every channel, and only join M6 to the M8 and M9 mesh above.
# A shard pitch is a multiple of 27 M7 tracks, so a ninth of it is a
# multiple of three tracks and the reservation is exactly a third.
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 0.30
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4
set PDN_M6_OFFSET 0.513
set PDN_M7_WIDTH 0.544
set PDN_M7_SPACING 0.48
set PDN_M7_PER_SHARD 9
set PDN_M8_WIDTH 1.6
set PDN_M8_SPACING 1.472
set PDN_M8_PITCH 6.144
set PDN_M8_OFFSET 1.0
set PDN_M9_WIDTH 1.6
set PDN_M9_SPACING 1.472
set PDN_M9_PITCH 6.144
set PDN_M9_OFFSET 0.472
set PDN_M6_M7_CUT_PITCH 0.078
set PDN_M8_M9_CUT_PITCH 0.114

# Scan
# The top's flops form one segment ahead of each shard's chains. The reset
# synchronizers have no scan twin and stay off the chains.
set SCAN_CHAINS 8
set SCAN_EXCLUDED_MASTERS {DFFASRHQNx1_ASAP7_75t_*}

# Clock of the first and last flop of each shard chain, as the shard's
# stitch orders them, with the ring_clk flops at the end of the last one.
# The top adds a lockup latch at each join where the clock changes.
set SHARD_SCAN_ENDS {{clk clk} {clk clk} {clk clk} {clk ring_clk}}

# Placement
set PLACE_DENSITY 0.55
set KEEP_RESIZE_BELOW_OVERFLOW 0.3
set SETUP_TARGET_PS -45

# Signal wires are estimated on M4 and M5 until they are routed. The long
# nets of the top run there, at 20 ohm/um, while the platform's average of
# 32 ohm/um is fitted to blocks that route mostly on M2 and M3, and it made
# placement buffer the spine's buses for wires slower than they are.
set SIGNAL_WIRE_LAYERS {M4 M5}

# Modes
set MODE_SDC [dict create \
    func constraints/syn_admit.func.sdc \
    shift constraints/syn_admit.shift.sdc]

# Clock tree
# The trunks and the trees to the shards' pins are built by script, and
# the tree builder grows the trees of the top's own registers below their
# roots at the centre of the spine. Those run in the spine, head and tail
# on M4 to M6, because the shards block M1 to M6 over their outlines.
set CTS_MAX_SKEW 30
set CTS_ROUTING_LAYERS M4-M6

# Clock trunks
# Each clock pin gets one buffer, and a repeater every 150 um or less
# takes the clock up the middle channel to the muxes at the centre of
# the spine. The trunks are routed on M6 and M7, where a repeated wire
# costs about 0.38 ps/um at SS against 0.48 on M5.
set CLOCK_PORTS {clk ring_clk scan_clk}
set CLOCK_PIN_BUFFER BUFx24_ASAP7_75t_L
set CLOCK_TRUNK_BUFFER BUFx24_ASAP7_75t_L
set CLOCK_TRUNK_SPACING 150
set CLOCK_TRUNK_LAYERS M6-M7
set CLOCK_TRUNK_NDR clock_trunk

# Trees to the shards' pins
# A driver halfway to the outer tap serves the two taps of each half of
# the spine. The inner tap (61 um from the centre) is the smaller cell, so
# that the shards' registers behind it come level with those behind the
# outer tap (181 um). Its pins see a slower edge, for which the view gives about
# 6 ps more insertion.
set CLOCK_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CLOCK_SIDE_BUFFER BUFx12f_ASAP7_75t_L
set CLOCK_TAP_BUFFERS {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set CLOCK_TOP_ROOT_BUFFER BUFx24_ASAP7_75t_L

# The top's clk registers get tree cells at the root of their branch
# until their mean arrival at SS is within this of the shards' registers
# (ps).
set CLOCK_LEVEL_TOLERANCE 5
set CLOCK_LEVEL_MOST 8

# Extracted, the shards' registers came about 18 ps later against the
# top's than the placement's estimates had them, most of it on the 181 um
# of M6 from the centre to the outer taps (runs top-t4 and top-t6), so the
# balance aims this much later (ps).
set CLOCK_LEVEL_ROUTING 18

# Shift-mode skew at the shards' clock pins (ps)
# In shift mode scan_clk reaches a shard's clk pin through the clk tree and
# its ring_clk pin through the ring_clk tree. Counted late against early,
# the clk pin got it 34 to 41 ps after the ring_clk pin at FF and 50 to
# 60 ps at SS in run top-r5, most of it the derates on the two trees, and
# flat timing then missed hold inside the shards by 21.4 ps. The ring_clk
# pin gets tree cells in front of it until the two pins' midway arrivals
# are within the limit at both corners. One cell moves the pin by about
# 8 ps.
set SHIFT_PIN_SKEW 5

# With the pins level, the paths from ring_clk into clk registers saw 7 to
# 9 ps more of the spread at FF than the paths back (run top-t15), and
# flat timing missed hold on the command word into the crossing by 0.2 ps,
# so the ring_clk pins aim half of that later (ps).
set SHIFT_PIN_AIM 4

# The first balance, after the tree, goes by the placement's estimates, and
# the chains are tuned again on the global routes and on the extracted
# layout. Routing moved the skew by up to 5 ps either way with the trunks
# (runs top-t4 to top-t9), so the first balance takes nothing off.
set SHIFT_PIN_ROUTING 0
set SHIFT_BALANCE_CELL BUFx4f_ASAP7_75t_L
set SHIFT_BALANCE_MOST 8

# The ring_clk tree clocks the ring head level with the shards' ring_clk
# registers, about 150 ps ahead of the top's clk registers, and in shift
# mode the paths from the head node into the core domain took 662 hold
# cells in run top-r5. The tree's branches to the top's own registers get
# tree cells in front of them until their mean arrival meets that of the
# top's clk registers at both corners.
set TOP_RING_BALANCE_MOST 24

# Registers on port paths must be clocked within 30 ps of their clock's
# mean. In run top-r6 the reset synchronizers next to the clock root came
# out 38.6 ps early at SS, so port registers more than this early get tree
# cells in front of their clock pins. The limit is well below 30 ps,
# because the placement's estimates put those registers about 20 ps
# nearer the mean than the extracted layout does (11 against 31 ps in run
# top-r7). With the trunks the synchronizers hang on the tree builder's
# branches like the other registers, and the ingress bank (380 registers)
# lay 6 to 16 ps early at placement, where 5 ps put a cell in front of 85
# of them and took 15 ps of setup into the mixer (run top-t1).
set PORT_REGISTER_SKEW 15

# Scan chains in clock-tree order
# Within each run on one clock, the leaf groups follow from the latest
# clock to the earliest, so that a hop between two leaves launches no
# earlier than it captures. Nearest first, 962 hold cells stood on hops
# between the top's flops in run top-r5.
set SCAN_LEAF_ORDER latency

# Timing repair after the tree (ps)
# A hop along a scan chain between two flops on one leaf buffer meets
# hold by only 10 to 20 ps at FF. With the shard's margin of 15 ps nearly
# every hop of the top's segments got a delay cell, 14,800 at global
# routing alone in run top-r2. With 8 ps the top took 6,189 hold cells in
# run top-r12 against 4,515 with 4 ps in run top-r8, and neither margin
# kept every path met once extracted (below), so the top repairs hold to
# 4 ps. Paths inside the shards keep their own margin.
set SETUP_MARGIN 20
set HOLD_MARGIN 4

# On the global routes hold is repaired only where it misses. They read
# the clock up to 45 ps later than extraction on some branches, and the
# 4 ps there put in 1,388 hold cells after the tree's 1,550, where the
# extracted layout then met hold by 8.9 ps (run top-t1). A margin of 0
# still pads ends that meet it narrowly (4,521 cells in top-t2), and one
# just below 0 does not (1,684 in top-t3). The last step on the extracted
# layout repairs what still misses.
set GRT_HOLD_MARGIN -1

# Hold on the extracted layout
# Paths from the ingress into the mixer met hold by 22 ps on the global
# routes and missed by up to 1 ps extracted (runs top-r9 to top-r12). Ends
# that miss this margin once extracted are repaired on the extracted
# parasitics, and only those: with the margin of 8 ps, that repair put in
# 10,750 cells. Sign-off read top-r6 1.6 ps below the flow.
set HOLD_ECO_MARGIN 2

# Global routing
# With the shard's cut of 0.2, 46 gcell edges came out one or two tracks
# over at the spine's edges, under the densest run of the shards' pins
# (the request pins, about 9 a um). The top's layers are 10 to 20% used
# elsewhere, so the cut is 0.15.
set GRT_LAYER_ADJUSTMENT 0.15

# Without the router's buffers on the nets into the shards, the result
# pins' paths into the pair FIFOs take hold cells instead, and 16 to 22
# gcell edges at the pair FIFOs came out one track over the cut capacity,
# with free tracks beneath (runs top-r6 to top-r14). Detailed routing left
# no violation in any of these runs. With the clock gates next to their
# registers, 40 edges came out so across the spine at x = 99 um, where
# the ingress, mixer and dispatch gates now stand.
set GRT_MARKER_LIMIT 50
