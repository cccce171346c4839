Top clock tree and routing
==========================

These runs take ``syn_admit`` from placement through its clock trees,
global and detailed routing and the GDS, with the eight shard placements
as macros timed by the shard's views. Repair after the tree times SS and
FF in both modes. The RTL is that of the placed runs.

Clock tree
----------

The tree takes each shard's clock pin as a sink with the insertion delay
that the shard's view gives (about 270 to 340 ps at SS). In top-r1 the
shard pins got the clock at 317 to 376 ps and the top's registers at
about 620 to 710 ps, so that both levels' registers are clocked together.
The price is a long tree at the top: its registers see 5% derates on some
650 ps of latency, of which the shared part is taken back as reconvergence
pessimism.

Routing
-------

Global routing of the first top, with the spine of 41.58 um and the
shard's capacity cut of 0.2, left 109 gcell edges over capacity on M2 and
M4, all at the spine's edges where the shards' pins enter it, under the
densest run of request pins (about 9 a um on the west half of each shard).
A spine of 175 rows (47.25 um) brought that to 46, a cut of 0.15 to 22,
and a band of 2.7 um without cells along every pin edge to 5, each one
track over the cut capacity with free tracks beneath. Detailed routing of
top-r1 then left no violation in about four minutes.

Scan ports and hold
-------------------

In top-r1 the scan inputs of the chains that start on ``ring_clk`` flops
missed setup by up to 164 ps at sign-off. The input budget counts from the
mean arrival of ``clk``, about 700 ps into its tree, and the bound between
the two clocks leaves the trees out, which took the whole period from the
wire to the spine. The scan inputs now have a bound of one period with
both trees counted. In top-r2 the same bound on the scan outputs, which
are driven by a shard's ``ring_clk`` flop once the shard's chains end on
that clock, came out 337 ps short, because the timer subtracts the
reference pin's latency of an output delay under such a bound. The scan
outputs are now timed on ``ring_clk``.

top-r2 also put in 18,100 hold cells, 14,800 of them at global routing. A
hop along a chain between two flops on one leaf buffer meets hold by only
10 to 20 ps at FF, so the shard's margin of 15 ps padded nearly every
hop. The top now repairs hold to 8 ps. In top-r3, 6,800 hold cells went
in. Of the 10,240 ``HB`` cells in its netlist, 1,100 are in front of scan
inputs and about 1,000 in chains of five or more in front of the ring
head node and the ingress registers, whose input ports have a hold budget
of 0 from the mean clock arrival.

==========  =============  ===========  ===========  ========  ========  ========  ===========
run         shard views    setup (ps)   TNS (ns)     hold, FF  overflow  markers   area (um2)
==========  =============  ===========  ===========  ========  ========  ========  ===========
top-r1      shard-r3       -114.9       -0.37        +23.1     5 [1]     0         233,455
top-r2      shard-r4       -336.9       -23.25       +14.5     2 [1]     0         n/r
top-r3      shard-r5       +22.6        0            +6.9      0         0         256,843
top-r4      shard-r7       +30.2        0            +13.0     2 [1]     0         241,200
top-r5      shard-r8       +39.6        0            +15.1     1 [1]     0         241,291
==========  =============  ===========  ===========  ========  ========  ========  ===========

top-r4 and top-r5 take the final shard outline (115.668 by 251.910 um),
which makes the die 542.268 by 555.390 um with channels of 7.02 um. In
top-r5 the top holds 75,458 cells, 22,695 of them taps and 8,561 hold
cells, and its scan chains have 3 lockup latches; the shift simulation of
all eight chains on its netlist passed (10,593 or 10,594 flops each).

Slack is from the flow's extracted timing, setup functional at SS and hold
the worst of both modes at FF. Area is the design area with the shards as
macros. [1] gcell edges one track over the cut capacity, with free tracks
beneath.
