Flat timing across the levels
=============================

Run flat-r5 times ``syn_admit`` flat, with the final netlists and the
extracted parasitics of the whole sign-off runs of shard-r8 and top-r5,
each shard placement's parasitics read by its instance path, one corner
and mode a session (``make flat-timing``). Setup meets at every corner
and mode. Hold fails in four of the six sessions.

=====  ======  ==========  ==========  ==============================================
mode   corner  setup (ps)  hold (ps)   worst hold end
=====  ======  ==========  ==========  ==============================================
func   SS      +31.2       -13.8       ``verdict_ready`` to ``u_east.verdict_valid``
func   TT      +189.2      -1.8        ``verdict_ready`` to ``u_east.verdict_valid``
func   FF      +242.0      -4.7        ``req_data[407]`` to ``u_ingress.in_word[371]``
shift  SS      +3345.4     -15.3       ``verdict_ready`` to ``u_east.verdict_valid``
shift  TT      +4220.3     -2.3        ``verdict_ready`` to ``u_east.verdict_valid``
shift  FF      +4710.3     -21.4       ``u_shard5``: ``u_ring_node.cmd_data[19]`` to
                                       ``u_ring_cross.data[19]``
=====  ======  ==========  ==========  ==============================================

Every net carried parasitics, no endpoint was unconstrained, and the paths
that cross a shard's boundary meet hold in both directions (+74.8 ps in,
+35.9 ps out at FF in shift mode).

Two causes were read from the paths. In shift mode ``scan_clk`` reaches
each shard through the top's ``clk`` tree and its ``ring_clk`` tree, which
the tree builder balanced each against its own sinks in functional mode.
The shard's ``clk`` pin then gets the clock about 44 ps after its
``ring_clk`` pin at FF. Alone, the shard sees both pins at once, and its
command word from the ring node to the crossing register (``ring_clk`` to
``clk``) met hold by +20.8 ps; flat it misses by 21.4 ps, and the misses of
that session add up to 5.3 ns over many bits and shards. The fix is for the
top to bring both pins of a shard level in shift mode, or for the shard's
shift constraints to carry that skew so that its own repair covers it.

The top's port budgets count from the mean clock arrival at the registers.
In the top's own sign-off that mean covers the top's registers, since the
shards are Liberty cells, but flat it also covers the shards' registers,
which are clocked earlier. The input ports then get a larger hold
requirement, and the short path from ``verdict_ready`` misses by up to
15.3 ps at SS. The top's own sign-off meets hold on the same path.
Neither cause was mended in this pass.
