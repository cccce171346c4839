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

Clock trunks (runs top-t1 to top-t9a)
-------------------------------------

In top-r15 the shards' ``clk`` pins got the clock 342.5 ps after the pin
at SS (mean of the midway arrivals), and the top's registers 561.8 ps,
level with the shards' registers through the view's insertion. Most of
that came before the spine. The tree builder put a root buffer on the
port net ahead of the flow's port buffer, the mux stood at the pin, and
the trunk climbed the middle channel on M5 (0.48 ps/um repeated) with
buffers every 105 to 116 um. The spine then took about 80 ps more to the
outer pins.

The trunks are now built by ``flow/top/clock_trunk.tcl``. Each clock pin
has one buffer and a repeater halfway up the middle channel, routed on
M6 and M7. The muxes stand at the centre of the spine, so the two trees
of shift mode share the whole ``scan_clk`` trunk. Each mux drives one
buffer, which drives a driver for each half of the spine and the root of
the top's own registers. The drivers serve two taps each on the centre
line, one under each facing pair of shard pins. The tree builder then
builds the gated branches first and the top's roots second, so that it
balances the gated branches with their delay (one call with all nets
left them 230 ps apart). The clock gates are placed at the middle of
their registers before that. The top's registers get tree cells at their
root until they meet the shards' registers, whose arrival is the pin's
plus the insertion that ``syn_shard_SS.lib`` gives at the pin's slew. A
chain of four ``BUFx6f`` behind the ``ring_clk`` mux makes the
``ring_clk`` pins about 60 ps later than the ``clk`` pins at SS, which
the shift-mode skew asks for.

The floorplan allows the following arrivals of ``clk`` at SS, counting
10 ps for the SDC's driving cell, 0.38 ps/um for the wire on M6 and M7
with its repeaters, and 40 ps for the mux:

=====================================  ==========  ============  ============
point                                  wire (um)   derived (ps)  top-t9 (ps)
=====================================  ==========  ============  ============
mux output at the centre of the spine  272         153           153.5
inner shard pins                       357         199           262.4
outer shard pins                       477         231           273.6
=====================================  ==========  ============  ============

The trunk meets the derivation. Behind the mux the layout loses about
40 ps: the buffer behind the mux is a stage that covers no distance, and
the 181 um of M6 from a driver to the outer tap came out 25 ps slower
extracted than estimated. The inner taps are the smallest buffer, so
that the shards behind them, whose pins see a slower edge, are clocked
level with the outer ones.

On the global routes hold is now repaired only where it misses. In
top-t1 the margin of 4 ps there added 1,388 hold cells to the tree's
1,550, and the extracted layout then met hold by 8.9 ps. A margin of 0
padded more (4,521 cells in top-t2), and -1 ps ends the padding (1,684 in
top-t3). The last step on the extracted layout still repairs what misses
2 ps.

========================================  ===============  ===============
figure (flow, extracted)                  top-r15          top-t9
========================================  ===============  ===============
shard ``clk`` pins, SS (ps)               339.9 to 344.8   262.1 to 273.6
shards' registers, pin plus view, SS      565.9            491.9
top's ``clk`` registers, SS               561.8            484.7
unit, both weighted by registers, SS      565.4            491.0
top's ``ring_clk`` registers, SS          555.3            473.1
port registers from the mean, clk, ring   19.3, 17.4 ps    10.4, 11.8 ps
clock slew at TT                          29.1 ps          35.1 ps
shift pins, SS and FF (ps)                -2.9 to 7.0      -10.7 to 5.7
cells before the ``ring_clk`` pins        24               0
clock tree cells                          905              781
hold cells                                4,517            1,801
repair buffers                            6,967            6,714
cells without taps and shards             44,381           41,811
their area (um2)                          6,644.7          6,508.0
power, sign-off workload (mW)             18.80            18.50
setup at SS, hold at FF (ps)              +40.1, +13.9     +44.3, +4.6
gcell edges over capacity                 25               33
router markers                            0                0
========================================  ===============  ===============

==================================  =======  =======
hold cells by the ends they delay   top-r15  top-t9
==================================  =======  =======
input ports, hold budget 0          1,019    834
scan hops between top flops         646      188
shard outputs into the top          2        0
top register to top register        2,805    772
several classes                     45       1
==================================  =======  =======

The cell counts are from ``make top-cell-table``, the register arrivals
from ``make check-targets-top``, and the shard pins and the shards'
registers from the same timing with the SPEF read for each scene. Power
is that of ``signoff run --only power`` on the sign-off workload, with the
shards at the power that their Liberty states, which is none. Against
top-r15 the tree takes 0.24 mW less and the hold cells 0.23 mW less, and
the clock gates 0.05 mW more. top-t4 read 18.85 mW.

==========  ========================================  ===========  ==========  ==========  ======  ==========
run         change                                    setup (ps)   hold (ps)   shift SS    hold    overflow
                                                                               (ps)        cells
==========  ========================================  ===========  ==========  ==========  ======  ==========
top-t1      trunks, ``BUFx24`` drivers and taps       +37.5        +8.9        -5.9 [1]    2,938   40
top-t2      hold margin 0 on the global routes        +35.9        +14.0       -7.8 [1]    4,521   39
top-t3      hold margin -1 on the global routes       +40.1        +7.8        -5.3 [1]    1,684   35
top-t4      buffer behind each mux, ``BUFx12f``       +38.7        +6.9        -6.2        2,095   25
top-t5      trunk rule on M6 and M7 only              +50.6        +13.8       -8.4        n/r     22
top-t6      top's registers aimed 22 ps later         +33.7        +2.2        -12.1       1,781   34
top-t7      ``BUFx8`` last in the ring_clk chain,     +45.9        +6.5        -16.0       n/r     30
            aim 18 ps later
top-t8      ring_clk taps sized on the extracted      +44.3        +4.2        -22.1       n/r     33
            layout
top-t9      top-t7 with four ``BUFx6f``               +44.3        +4.6        -10.7       1,801   33
top-t9a     a node buffer halfway to the taps         n/a          n/a         n/a         n/r     61 [2]
==========  ========================================  ===========  ==========  ==========  ======  ==========

Setup is functional at SS and hold the worse mode at FF, extracted and
after the last step. The shift column is the lowest ring-to-core skew at
SS, where the limit is -10 ps. [1] after one cell in front of every
``ring_clk`` pin on the extracted layout, and top-t3 reached +10.4 ps at
FF on shard 4. [2] over the limit of 50, so the run stopped at global
routing. Its estimates there gave the shards' pins 1.5 ps of spread in
shift-mode skew, against 4.6 ps with the drivers of top-t9.

Routing moves the shift-mode skew of a shard by up to 5 ps from run to
run, mostly on the two drivers' 181 um of M6, and the skew at FF lies
about 10 ps above that at SS in every run. The four ``BUFx6f`` centre it
at about -6 ps at SS and +4 ps at FF, which left top-t4 and top-t5 within
the limit and top-t9 0.1 to 0.7 ps past it at SS on shards 0, 4 and 5. A
tap sized again on the extracted layout (top-t8) made the router lay the
driver's 181 um again, and the skew of shards 0 and 4 fell to -22 ps, so
that step was taken out. A ``BUFx12f`` in front of the ``clk`` pin of
shards 0, 4 and 5 on the extracted top-t9 did not shrink their largest
skew and was not kept either. Without the aim 18 ps later (top-t4,
top-t5) the top's registers came 24 to 26 ps ahead of the shards' once
extracted.

Not run on top-t9: the whole sign-off, the shift simulation of the
chains and flat timing across the levels. The insertion of a shard is
read from the views of shard-r11, and a shard with a lower insertion
needs no change to the scripts.

Trunks on the new shard (runs top-t10 to top-t17)
-------------------------------------------------

These runs take the trunks onto the views of the shards with the new
tree (shard-s8, then shard-s10, whose ``clk`` insertion is 211 ps in the
view against 223 ps in shard-r11, and whose ``ring_clk`` registers are now
level with the ``clk`` registers). Each run took about ten minutes from
synthesis to the routed layout. Flat timing here reads the flow's own
extraction for every corner, not sign-off's.

top-t10, the scripts of top-t9 on shard-s8, clocked the shard pins at
272 ps (247.5 to 296.7 ps early to late at SS) and the top's registers at
478.8 ps. Behind the mux, the buffer after it (22 ps) and the driver at
the centre (23 ps) covered no distance, and the 181 um to the outer tap
took 73 ps with the tap. In top-t11 each driver stands halfway to its
outer tap, and the shard pins came 10 ps earlier (262 ps). The chain of
four buffers behind the ``ring_clk`` mux then put the ``ring_clk`` pins so
far after the ``clk`` pins that, with the shard's ``ring_clk`` registers
now level with its ``clk`` registers, the acknowledge from the crossing
(``u_ring_cross.cmd_ack``) into the ring node's synchronizer missed hold
by 34.5 ps in flat timing in shift mode at FF (launch 264.7 ps, capture
370.5 ps). In top-t15 the ``ring_clk`` tree is built like the ``clk``
tree, without the chain, and the balance brings the midway arrivals of
each shard's two pins within 5 ps at both corners. Each direction between
the trees then sees half the spread of early and late arrival, and flat
timing met hold in shift mode at FF by 4.3 ps.

=======  ===============================================  ==========  =======  ======  ==========
run      change                                           top regs    setup    hold    flat hold,
                                                          (ps)        (ps)     cells   shift FF
=======  ===============================================  ==========  =======  ======  ==========
top-t10  top-t9 on shard-s8                               478.8       +51.6    1,616   n/r
top-t11  drivers halfway to the outer taps, shard-s10     496.4       +48.4    n/r     -34.5
top-t12  top-t11 with ``BUFx6f`` inner taps               501.7       +46.6    n/r     n/r
top-t13  top-t11, level aim 0, shard with a least delay   485.0       +29.4    2,232   n/r
         of 25 ps
top-t14  top-t13 with a level aim of 8 ps                 485.0       +29.4    2,232   n/r
top-t15  top-t11, ``ring_clk`` without the chain, pins    501.7       +45.1    1,746   +4.3
         balanced on their midway arrival
top-t16  top-t15 without the buffer behind the mux,       553.3       +50.4    2,031   n/r
         level aim 0
top-t17  top-t15 with ``BUFx24`` root and drivers,        487.1       +46.4    1,679   n/r
         level aim 0
=======  ===============================================  ==========  =======  ======  ==========

The top's registers are those of ``make check-targets-top``. In top-t13
and top-t14 the top's registers already came later than the shards', so
the level aim added no cell either way. Without the buffer behind the mux
(top-t16) the mux drove the top's root too slowly, and the top's
registers came 24.6 ps after the shards' with nothing to take back. The
larger root and drivers of top-t17 put the shards' registers at 488.3 ps
against 480.6 ps in top-t15. In top-t16 and top-t17 the repair buffers
rose to 8,670 and 8,502, against 6,847.

top-t15 is kept. Its flat timing on the flow's extraction met setup and
hold in both modes at SS and FF (setup +45.1 ps at SS, hold +13.1 ps in
functional mode and +4.3 ps in shift mode at FF), and gave a mean
``clk`` arrival of 483.3 ps over the unit's 75,122 registers (480.6 ps at
the shards' registers, 501.7 ps at the top's). The level aim of 18 ps
now leaves the top's registers about 21 ps after the shards'. The shard
pins come at 245.8 to 294.5 ps early to late at SS (270 ps midway): the
mux output at 154 ps, 31 ps in the buffer behind it, 43 ps to the driver
halfway out and 40 ps from there to the outer tap.

With the sign-off's extraction, flat timing of top-t15 missed hold in
shift mode at FF by 0.2 ps (two paths, 0.4 ps in all), on the command
word from the ring node into the crossing of shards 2 and 6
(``u_ring_node.cmd_data[119]`` to ``u_ring_cross.data[119]``, launch
276.4 ps, capture 330.0 ps). The flow's extraction had met it by 4.3 ps.
At FF the paths from ``ring_clk`` into ``clk`` registers saw 7 to 9 ps
more of the spread than the paths back (40.0 to 42.2 ps against 31.9 to
35.6 ps), so in top-t18 the ``ring_clk`` pins aim 4 ps after the ``clk``
pins (``SHIFT_PIN_AIM``). The tuning on the extracted layout then put one
cell before the ``ring_clk`` pins of two shards. Flat timing of top-t18
on the sign-off's extraction meets setup and hold in both modes at every
corner, hold in shift mode at FF by 1.3 ps, and gives a mean ``clk``
arrival of 490.3 ps over the unit's registers (487.7 ps at the shards',
508.7 ps at the top's), against 571.8 ps for release 1.0.

=========================================  ==============  ==============
flat timing, sign-off extraction (ps)      top-t15         top-t18
=========================================  ==============  ==============
setup, functional, SS                      +52.9           +58.1
hold, functional, FF                       +11.5           +11.5
hold, shift, FF                            -0.2            +1.3
mean ``clk`` arrival, unit, SS             490.5           490.3
=========================================  ==============  ==============

Whole run top-r17 on top-t18 failed one item of its electrical check: the
slew at the input of ``rebuffer3733`` (a ``CKINVDCx16`` that setup repair
put on the request bus, bit 348 to the shards) is 329 ps against
Liberty's 320 ps. The flow's own report of the final layout had it too
(``reports/final_limits.txt``, 342.6 ps on the flow's extraction), but no
stage of the flow stops on a slew or capacitance violation, and top-t15
had none. The routed top needs a stage that repairs such violations on
the extracted layout, as the hold step does, and the flow should fail a
final layout that keeps one.

Run top-t19
-----------

Run top-t19 is top-t18 with two changes to the flow's last layout stage.
Where any pin of the extracted layout is over a slew or capacitance
limit, the stage that repairs hold on the extracted parasitics now runs
design repair first, and both levels' last layout stages stop if a pin is
still over after their nets are routed again (the check is seen to fail
by ``make check-limits-case``: the routed shard under a slew limit of
20 ps stops it with 125,825 pins over). On top-t18's extracted layout the
repair sized the driver of request bit 348 (``rebuffer3731``) down to
``INVx3`` and put one ``BUFx3`` halfway along its 114 um wire to
``rebuffer3733``; with the two cells of the shift-pin tuning, four cells
were new or resized and six nets routed again. The flow's limit report of
top-t19 is empty.

A partial sign-off run of top-t19 (placement, electrical, slack, routing,
clocks) read no slew or capacitance item over its limit at any corner in
either mode, and every slack item passed.

The hold cells of top-t19 by the ends that they delay (``make
top-cell-table``): 927 on input ports with a hold budget of 0, 189 on
scan hops between the top's flops, 629 between the top's own registers
(the mixer and dispatch words among them) and 1 on several classes, 1,746
in all, against 1,019, 646, 2,805 and 45 (4,517) in top-r15.
