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

Rows, buffers and hold cells
----------------------------

top-r5 held 75,458 cells besides the shards, of which 22,695 were taps and
end caps and 8,561 were ``HB`` cells. Runs top-r6 to top-r14 take the same
shard-r8 views and RTL and change only the top's layout scripts and
settings. top-r14 is the result.

Rows. The floorplan laid rows over the whole core, and the rows that the
shards cut left 9,617 pieces, each with an end cap at both ends. Most of
them lay in the channels and in the head and tail columns far from the
spine, where top-r5 placed nothing: the head's cells stood within 60 um of
the spine's centre line, the tail held none outside the spine, and the
channels held 341 cells, 324 of them in the middle channel of the south
row on the wires of the south pins. Rows now stay only in the spine, in
the head and tail columns within 100 um of the spine's centre line and in
that one channel. That leaves 2,352 pieces with 4,704 end caps and 2,161
taps. The sign-off tap rule passes on the placed top (early run) and the
placement and grid checks pass on the routed one.

Buffers. Global placement and repair added 7,351 buffers before the
clock tree and 5,553 more at global routing. Most of them were the
router's cures against crosstalk on nets into and over the shards, which
no sign-off limit asks for, and these are now off (a router setting, see
the tool notes). Placement also estimated every signal wire at the
platform's average of 32 ohm/um, fitted to blocks that route on M2 and M3,
while the top's long nets run on M4 to M6 at 12 to 20 ohm/um. The
estimate now takes M4 and M5. Together the two cut the buffers of repair
before routing from 1,183 to 309 on the same placed netlist. The setup
margin stayed at 20 ps, because sign-off still read +49.2 ps in top-r6
against the 30 ps that the kit update needs. Of the 6,823 repair buffers
left in top-r14, about 2,200 repeat the request bus, about 690 build the
scan enable tree, and most of the others sit behind gates of the
synthesized logic.

Hold cells. A script traces each hold cell of the routed database to the
ends of the path that it delays (``make top-cell-table``). In top-r5 the
largest groups were the input ports with their hold budget of 0 from the
mean clock arrival, the hops along the scan chains, the pass-through
words of the mixer and the paths from the ring head into the core domain
in shift mode. Four causes were treated:

- The chains now follow the leaf groups of each run from the latest
  clock to the earliest, so that a hop between two leaves no longer
  captures later than it launches. The hops took 271 cells instead of
  962.
- The ring_clk tree clocked the ring head with the shards' ring_clk
  registers, 170 ps (SS) and 96 ps (FF) ahead of the top's clk registers,
  so each bit from the head node into the core domain needed that much
  delay in shift mode. Each of the two branches of the ring_clk tree that
  reach only the top's registers now gets tree buffers (11 and 13) until
  its mean meets that of the clk registers at both corners. Those paths
  took 302 cells instead of 662. A balance of the two branches together
  (top-r7) left the ring head's port registers 47 ps apart.
- The top repairs hold to 4 ps instead of 8. With 8 ps top-r11 and
  top-r12 took 6,189 hold cells, against 4,515 with 4 ps in top-r8.
- Neither margin kept every path met once extracted. The paths from the
  ingress into the mixer cross between two clock gates whose branches the
  global routes read 25 to 45 ps later than extraction does, and by
  different amounts, so they met hold by 22 ps on the global routes and
  missed by 0.2 to 1.0 ps extracted in top-r9, top-r10 and top-r12. A
  last step now repairs hold on the extracted parasitics, for the ends
  below 2 ps only, moves only the new cells and routes their nets again.
  In top-r14 it put in 25 cells and rerouted 58 nets. The first try of
  this step on top-r12, padding every end to the full margin of 8 ps,
  put in 10,750 cells.

The request ports and the shards' result pins remain. A request bit needs
about 55 ps at FF, because the reference register's early latency and the
input register's late latency differ by the derates on some 400 ps of tree
with no common path taken back. In top-r5 the crosstalk buffers on the
result nets gave part of their delay, so the result pins took 805 more
hold cells once the buffers were gone. The mixer's words, which pass from
stage to stage without logic between clock gates whose branches differ by
some tens of ps, also gained cells.

==================================  ========  ========
hold cells by the ends they delay   top-r5    top-r14
==================================  ========  ========
input ports, hold budget 0          1,167     1,053
hops between the top's scan flops   962       271
shard result pins into the top      331       1,136
ring head into the core domain      662       302
mixer and dispatch words            1,490     1,313
other register to register paths    151       424
several of these                    101       1
scan inputs, shard pins, outputs    0         0
total                               4,864     4,500
``HB`` cells as repair buffers      3,702     781
==================================  ========  ========

=================================  ========  ========
instances of the routed top        top-r5    top-r14
=================================  ========  ========
logic from synthesis               21,214    19,916
logic rebuilt by repair            851       2,592
registers                          9,582     9,582
clock gates                        73        73
lockup latches                     3         3
clock tree                         695       880
hold cells                         4,864     4,500
repair buffers                     15,020    6,823
port buffers                       458       461
taps                               3,461     2,161
end caps                           19,234    4,704
shards                             8         8
total                              75,466    51,703
=================================  ========  ========

The clock tree of top-r14 holds 29 cells in front of the shards'
ring_clk pins, 24 on the ring head's branches and 4 in front of the reset
synchronizers (below). The table counts ``HB`` cells by what put them in,
so the 8,561 ``HB`` cells of top-r5 are its 4,859 hold cells, 3,400 repair
buffers and 302 port buffers, and top-r14 has 5,280.

Clock arrivals
--------------

In shift mode ``scan_clk`` reaches a shard's ``clk`` pin through the clk
tree and its ``ring_clk`` pin through the ring_clk tree, which part at the
``scan_clk`` port buffer. The shard alone sees both pins at once. Counted
as the clk pin's late arrival less the ring_clk pin's early one, top-r5
gave 36 to 43 ps at FF and 54 to 65 ps at SS, most of it the derates on
the two trees, which is what flat timing lost on the command word from
the ring node to the crossing (-21.4 ps). The means of the two pins were
within 11 ps. Each ring_clk pin now gets tree buffers in front of it,
three or four after the clock tree, and one more or one fewer on the
global routes and again on the extracted layout, until that skew is
within 10 ps at both corners where one cell can bring it there. The
placement's estimates alone left it up to 18 ps off after routing
(top-r8 to top-r11), the global routes up to 14 ps (top-r13). Paths from
clk to ring_clk inside a shard lose what the ring_clk pin gains, and
top-r14 gives them up to 129 ps at SS and 67 ps at FF.

=======  ==================  ==================  ================
shard    top-r5, SS / FF     top-r14, SS / FF    top-r14, clk to
         ring to core (ps)   ring to core (ps)   ring, SS / FF
=======  ==================  ==================  ================
0        56.1 / 37.5         3.4 / 12.5          111.5 / 57.7
1        55.7 / 42.6         2.4 / 8.6           111.6 / 60.5
2        62.1 / 36.6         3.5 / 8.8           112.0 / 60.0
3        64.5 / 39.0         -1.2 / 3.9          117.2 / 65.7
4        54.5 / 36.1         -12.1 / 4.0         129.1 / 67.3
5        56.2 / 43.1         2.4 / 8.6           111.6 / 60.5
6        61.3 / 35.9         4.1 / 9.6           111.6 / 59.6
7        64.3 / 38.9         -1.5 / 3.7          117.5 / 66.0
=======  ==================  ==================  ================

The figures are from the extracted layouts. A cell of the chain moves the
skew by about 14 ps at SS and 8 ps at FF, so shards 0 and 4 stay 2 to
3 ps past the limit at one corner.

The registers on port paths must be clocked within 30 ps of their clock's
mean. The reset synchronizers next to the clock root came out 38.6 ps
early at SS in top-r6, and each now gets one tree buffer in front of its
clock pin. In top-r14 the port registers lie within 25.3 ps of the clk
mean and 18.7 ps of the ring_clk mean (target check). The top's clk tree
reaches its registers 658 ps after the pin at SS on average, against
634 ps in top-r5.

==========  =============  ===========  ===========  ========  ========  ========  ===========
run         shard views    setup (ps)   TNS (ns)     hold, FF  overflow  markers   area (um2)
==========  =============  ===========  ===========  ========  ========  ========  ===========
top-r1      shard-r3       -114.9       -0.37        +23.1     5 [1]     0         233,455
top-r2      shard-r4       -336.9       -23.25       +14.5     2 [1]     0         n/r
top-r3      shard-r5       +22.6        0            +6.9      0         0         256,843
top-r4      shard-r7       +30.2        0            +13.0     2 [1]     0         241,200
top-r5      shard-r8       +39.6        0            +15.1     1 [1]     0         241,291
top-r6      shard-r8       +37.4        0            +10.0     16 [1]    0         240,023
top-r7      shard-r8       +43.9        0            +4.2      16 [1]    0         240,010
top-r8      shard-r8       +42.6        0            +9.3      22 [1]    0         239,970
top-r9      shard-r8       +38.2        0            -1.0      12 [1]    0         240,085
top-r10     shard-r8       +34.9        0            -0.2      14 [1]    0         239,920
top-r11     shard-r8       +38.4        0            +4.3      12 [1]    0         240,097
top-r12     shard-r8       +39.5        0            -0.7      12 [1]    0         240,096
top-r13     shard-r8       +37.6        0            +2.5      11 [1]    0         240,088
top-r14     shard-r8       +37.6        0            +2.5      11 [1]    0         240,088
==========  =============  ===========  ===========  ========  ========  ========  ===========

top-r4 and top-r5 take the final shard outline (115.668 by 251.910 um),
which makes the die 542.268 by 555.390 um with channels of 7.02 um. In
top-r5 the top holds 75,458 cells, 22,695 of them taps and 8,561 hold
cells, and its scan chains have 3 lockup latches; the shift simulation of
all eight chains on its netlist passed (10,593 or 10,594 flops each).

Sign-off of top-r14 was run in part: slack, clocks and electrical passed
(setup +47.2 ps at SS, hold +2.0 ps at FF, port registers within 30.1 ps
of the mean), placement and grid passed on the routed top, and the early
run passed the tap rule on the placed top. The shift simulation of all
eight chains passed on its netlist (10,593 or 10,594 flops each), and the
target check passed every item. The whole sign-off (DRC, LVS, drop,
equivalence, levels) was not run on top-r6 to top-r14. The floorplan
check fails on top-r14 on two items that these runs do not touch: its
spine item holds the spine to 1.1 times the estimate (41.53 um) and so
refuses the 47.25 um spine, and its scan item stops at the lockup latches
of chains 4 to 6, which the shift simulation passes.

Slack is from the flow's extracted timing, setup functional at SS and hold
the worst of both modes at FF. Area is the design area with the shards as
macros. [1] gcell edges one track over the cut capacity, with free tracks
beneath.

Run top-r15
-----------

Run top-r15 is the top of run top-r14's flow on the views of shard-r11,
whose outline is 113.022 by 245.970 um (115.668 by 251.910 before). The
floorplan follows the shard, so the die is 534.438 by 543.510 um and the
channels are 7.94 um; the M9 feed points were written again for it. Its
first try stopped in the scan stitch, because placement repair had put
clock inverters (``CKINVDCx20``) on the wire from ``scan_in[0]`` to the
first shard, which the stitch did not take as repeaters.

=====================================  ==========  ==========
figure                                 top-r14     top-r15
=====================================  ==========  ==========
shard views                            shard-r8    shard-r11
cells besides the shards               51,695      51,210
hold cells                             4,500       4,517
repair buffers                         6,823       6,967
taps and end caps                      6,865       6,821
flow setup at SS (ps)                  +37.6       +40.1
flow hold at FF (ps)                   +2.5        +13.9
sign-off setup at SS (ps)              +47.2       +48.9
sign-off hold at FF (ps)               +2.0        +9.5
=====================================  ==========  ==========

The cell counts are from ``make top-cell-table``. The sign-off figures of
top-r15 are from its run of every check but levels, which needs the
shard's whole run to have ended first.
