Shard clock tree and routing, first runs
========================================

These runs take ``syn_shard`` from the placed database of run shard-p2 to
a routed layout, a GDS and the views for the top, at 909 ps. Repair after
the tree times SS and FF together. The SRAM clock pins are taken off the
clock before the tree is built and joined to the register tree afterwards.

Clock tree
----------

In shard-c1 the tree was built from the default RVT buffers, nine levels
deep, with 364 to 375 ps of insertion at SS. Each SRAM clock pin was joined
to the leaf net of the nearest register. For the three upper SRAMs that
register is about 100 um away, and the wire to the 25 fF pin gave a slew of
777 ps on that leaf net. Setup missed by 377 ps and hold repair took 4,690
cells. In shard-c2 each SRAM got a ``BUFx6f`` leaf buffer of its own,
placed beside its pin and driven from the net above the nearest register
leaf. The buffer is kept out of repair, because repair had turned the
first one into a hold cell. The functional paths then missed by 11 ps
(clock gate enables, which the tree clocks about 170 ps before the
registers), and the scan inputs into the ring node missed their 909 ps
bound by 51 ps.

In shard-c3 the tree was built from LVT buffers. The insertion fell to 251
to 264 ps and everything met at the tree. The registers of ``clk`` lie
55 ps apart by the timer, derates included, and 13 ps by the tree
builder's own count. ``ring_clk`` got a tree of its own (153 registers,
167 to 170 ps), so the fallback root buffer for small clocks did not run.

Routing
-------

Global routing with the platform's capacity cut of 0.25 left two gcell
edges over capacity at the pin edge of table way 1, so the cut is 0.2. The
stage stops if any edge is left over. In shard-r1 detailed routing left
two end-of-line markers on M2 at the same flop in every start (three
seeds). The stage now gives the cells named in leftover markers a site of
room on each side and routes again, which cleared them.

The first layout check of shard-r1 failed hold in shift mode by 34 to
38 ps on 137 to 159 endpoints, all between the ``ring_clk`` tree and the
``clk`` tree, which functional-mode repair does not see. It also found 42
input ports that met logic without a buffer. From shard-r2 on, every stage
after the tree times both modes at SS and FF, and a ``BUFx2`` is put on
every port before repair. Extracted hold on the request inputs then came
out 0.4 ps short at FF, 11 ps below what the global routes gave, so the
hold margin of repair went from 8 to 15 ps in shard-r3.

==========  ============  ========  ========  =========  ========  =======  ==========  ===========
run         stage         WNS (ps)  TNS (ns)  hold (ps)  overflow  markers  area (um2)  instances
==========  ============  ========  ========  =========  ========  =======  ==========  ===========
shard-c1    tree          -376.7    -132.9    +6.8       n/a       n/a      n/r         n/r
shard-c2    tree          -50.8     -0.17     +6.8       n/a       n/a      n/r         n/r
shard-c3    tree          +34.3     0         +4.2       n/a       n/a      14,351      40,339
shard-r1    global route  +44.1     0         +10.2      0         n/a      14,506      42,267
shard-r1    routed        +48.6     0         +6.2       0         0 [1]    14,506      42,267
shard-r2    routed        +50.5     0         -0.4       0         0        n/r         n/r
shard-r3    tree          +33.3     0         +10.4      n/a       n/a      14,577      44,162
shard-r3    global route  +38.5     0         +15.0      0         n/a      14,755      46,919
shard-r3    routed        +49.6     0         +9.4       0         0        14,755      46,919 [2]
==========  ============  ========  ========  =========  ========  =======  ==========  ===========

WNS and TNS are functional setup at SS and hold is the worst at FF. From
shard-r2 on, hold includes shift mode (+12.2 ps at FF in shard-r3). Area is
every cell but fill. Routed figures are from extracted parasitics, the
others from estimates. n/r marks a figure that was not kept. [1] after
the rerouting of two markers. [2] plus 60,504 decap and filler cells.

The worst setup paths of shard-r3 are the SipRounds of the cookie engines,
state register to state register and to ``result_mac``, at +49.6 ps. The
worst hold paths at FF are the request inputs into the ingress FIFO slots
(``req_data[2]`` to ``u_ingress.slot[1].data[2]``, +9.4 ps), which depend
on the input delay of 0 that the top gives. The scan inputs into the ring
node, which failed in shard-c2, have 81 ps to spare.

Views
-----

The abstract and the Liberty views at SS, TT and FF were written from the
routed database and its SPEF, each corner in a session of its own, from a
copy of the functional SDC without its ``set_driving_cell`` line. Clock to
``res_valid`` reads 434, 306 and 234 ps at the three corners in shard-r3,
so each view has its own corner's delays. The insertion delay in the SS
view is 273 to 341 ps over the input slew range, against the estimate of
about 200 ps in the specification, and the top's tree must allow for it.

Layout checks
-------------

The layout groups of the sign-off (slack, electrical, clocks, routing,
placement, grid and antenna) were run on shard-r1 and on shard-r3. On
shard-r3 every item passed except the rows of the pending list for these
seven groups, which now fail because nothing fails under them. The
sign-off reads hold 5 to 8 ps worse and setup about 10 ps better than the
flow's own extracted timing.

====================================  ==============  ==============
figure                                shard-r1        shard-r3
====================================  ==============  ==============
setup, functional, SS                 +58.0 ps        +59.1 ps
hold, functional, FF                  n/r             +4.5 ps
hold, shift mode, FF                  -37.7 ps        +4.2 ps
shift hold endpoints that miss (FF)   159             0
ports without a buffer                42              0
router violations                     0               0
clock slew at TT (limit 60 ps)        n/r             35.3 ps
port register skew, clk, SS           n/r             7.6 ps of 45
mean clock arrival, clk, SS           n/r             240 ps
====================================  ==============  ==============

The worst setup end at sign-off is the clock gate enable of the ingress
key register, from ``req_valid`` (+59.1 ps). The worst hold ends are the
request inputs into the ingress slots at FF (+4.5 ps) and a shift path at
FF (+4.2 ps).

Weaknesses and open points
--------------------------

Hold repair put in 7,771 cells (6,900 of them ``HB1xp67``). About 5,700
sit in front of scan inputs, where the flop before in the chain is a
neighbour, about 1,800 in front of data inputs and only 9 in front of SRAM
pins. The specification expected 1,000 to 1,600, for the SRAM inputs
alone. Most of the scan input cells come from the 15 ps margin, which
repair applies to shift mode as well. The shard now has 46,919 instances
without fill (42,966 without taps and SRAMs, as the sign-off counts them)
against the plan of 26,000 and the ceiling of 52,000.

All six SRAMs are clocked after the registers. At SS the registers see
the clock at 253 to 272 ps and the SRAMs at 278 to 305 ps (table way 3
latest). The three upper SRAMs have no register within about 100 um of
their clock pins, and every SRAM leaf buffer hangs on a net one level up
with a long wire. Setup and hold meet, but the SRAMs are not level with
the registers, as the clock plan intends.

The scan inputs reach the ring node's flops with 500 ps of input delay
counted from the mean clock arrival, under a 909 ps bound that ignores
clock latency. Their slack therefore falls as the tree grows (51 ps short
with the RVT tree).

Hold at sign-off is only 4.2 ps, although repair aimed at 15 ps, because
the extracted layout and the sign-off read the port and shift paths
worse than the global routes. The margin for flat timing at the top is
therefore smaller than intended.

The rerouting of cells at leftover router markers ran in shard-r1 only. In
shard-r3 the first route closed, so that step is untried on the final
layout.

The routed netlists of shard-r1 and shard-r3 were proved equal to the RTL
by hand, and no make target runs that yet. The decks (drc, lvs), power,
IR drop and the full sign-off were not run. ``write_timing_model`` leaves
out exceptions with ``-through`` or ``-to``, so the views may be tighter
than the shard. The SRAM has no layout, so its cell in the GDS is empty.

Second round: lockup latches, chains in tree order, outline
-----------------------------------------------------------

Runs shard-r4 to shard-r7 repeat the flow with the scan lockup latches,
the chains put in clock-tree order after the tree, a hold margin of 20 ps
and a larger outline. The RTL is unchanged.

In shard-r3 the chains snaked through the rows, so that neighbours on a
chain hung on different leaf buffers at 7,281 of about 9,400 hops, and
repair put a delay cell in front of most scan inputs. After the tree, each
run of a chain between its fixed ends is now put in the order of the leaf
buffers. The leaf changes along the chains fell to 974 in shard-r7 (7,553
before the reorder), and the HB cells from 8,805 to 4,299, although hold
is now repaired to 20 ps in place of 15. A hop between two flops on one
leaf meets hold by only 10 to 20 ps at FF, so most hops still get one
cell at that margin.

The outline counts the synthesized cells with their growth to routing.
shard-r4 allowed 12% and came out at 52.7%. shard-r5 allowed 38%, reading
the growth against the cells without scan flops by mistake, and came out
at 47.8%. shard-r6 allowed 19% (the 18% seen in shard-r4) and came out at
51.4%, but detailed routing left three M4 spacing markers between the two
SRAM rows. The rows stood one M4 pitch apart, and each macro's snap to the
tracks moves it down by up to a pitch. They now stand three pitches apart,
and shard-r7 routed clean.

=========  =======  ========  =========  ========  =======  ==========  =============  ======
run        setup    hold, FF  overflow   markers   util.    HB cells    instances [1]  die (um)
=========  =======  ========  =========  ========  =======  ==========  =============  ======
shard-r3   +49.6    +9.4      0          0         54.1%    8,805       42,966         113.454 x 247.050
shard-r4   +35.2    +15.7     1 [2]      0         52.7%    4,599       39,127         114.264 x 248.670
shard-r5   +39.2    +13.6     0          0         47.8%    4,221       38,103         119.448 x 260.280
shard-r6   +45.2    +11.4     1 [2]      3         51.4%    3,608       38,469         115.668 x 251.910
shard-r7   +45.2    +15.5     0          0         51.4%    4,299       39,228         115.668 x 251.910
shard-r8   +0.6     +14.7     0          0         51.3%    4,260       38,563         115.668 x 251.910
shard-r9   +61.9    +12.6     0          0         51.1%    3,752       37,786         115.668 x 251.910
=========  =======  ========  =========  ========  =======  ==========  =============  ======

Setup is functional at SS and hold the worst of both modes at FF, in ps,
from the flow's extracted timing. Utilization counts cells, taps and SRAMs
over the core. [1] cells without taps, fill and SRAMs. [2] one gcell edge
one track over the cut capacity, with free tracks beneath.

The sign-off of shard-r3 passed every check but the shard's own mutant
draw (21 of 30 caught, 70%) and the items of the pending list; structure
failed on the unread ``test_mode`` input, which is now allowed with its
reason.

shard-r8 is shard-r7 on the RTL with the maintenance fix (an operation that
has waited 64 slots runs as a full pass). The flow's extracted setup slack
fell to +0.6 ps at SS on the clock gate enable of the first ingress slot,
from ``req_valid``, a path that sign-off read at +59.1 ps in shard-r3 and
that sets the margin of every run. The other figures are as in shard-r7.
Its whole sign-off is recorded in ``signoff.csv``.

Third round: SRAM clock, margins and views
------------------------------------------

Run shard-r9 takes the RTL whose ingress slot clock gates are enabled from
registered state. The path from ``req_valid`` to the slot gates, which set
the margin of shard-r8 (+9.4 ps at SS), now has +334.5 ps.

The SRAM clock pins of shard-r8 saw the clock 18 to 52 ps after the
registers' mean at SS, midway between early and late (334 ps late at
table way 2). The upper three SRAMs have their clock pins at the
north wall, more than 90 um from any net of the register tree, and their
``BUFx6f`` sat at the end of a wire of 110 to 130 um from the leaf net
above the nearest register, which took 87 ps. The SRAM read path into the
compare register was the tightest functional path (+29.6 ps) and 637 SRAM
pins had hold cells. The tree step now hangs each SRAM on the register
tree net that brings its pin closest to 60 ps before the registers' mean,
tried by timing on the four nets that an estimate ranks first, with a
``BUFx12f`` beside the pin and one every 60 um along a longer branch. The
upper SRAMs hang on the root net through four buffers, the lower ones on
nets near them through one. Routed, the SRAM pins see the clock at 191 to
201 ps against a register mean of 257.4 ps at SS (30 to 37 ps early at
FF)::

   u_way2.u_ram clocked from clknet_0_clk (clkbuf_0_clk, 286.8 um, 4 buffers), 221.6 ps at SS, -45.6 ps from the register mean
   u_way0.u_ram clocked from clknet_leaf_4_clk (clkbuf_leaf_4_clk, 31.1 um, 1 buffers), 209.8 ps at SS, -57.4 ps from the register mean

Hold is repaired to 15 ps in place of 20, as derived in the specification,
and the shift constraints let ``ring_clk`` arrive up to 10 ps either side
of ``clk``, the pin skew that the top will keep in shift mode. Setup is
repaired to 40 ps. The hold cells are counted by the class of the
endpoints that they delay (``scripts/hold_cells_by_endpoint.tcl`` on the
routed database). A cell whose endpoints fall in several classes counts in
the first of SRAM inputs, scan inputs from the ports, ports, scan hops and
others.

========================================  ========  ========
hold cells, by endpoint class             shard-r8  shard-r9
========================================  ========  ========
scan hops, flop to flop through scan_in   1,051     651
scan inputs from the ``scan_in`` ports    9         10
ports with a hold budget of 0             1,376     1,505
SRAM inputs                               543       9
others                                    1,281     1,577
all                                       4,260     3,752
========================================  ========  ========

The scan hops follow the leaf changes along the chains (642 after the
reorder in shard-r9, 941 in shard-r8). Of the port cells, 1,327 sit in
front of the ingress FIFO slots behind ``req_data``. Their hold budget of
0 counts from the reference register's early clock, without reconvergence
credit, so a slot register clocked 10 ps after the reference and the
derates on both clock paths leave about 26 ps to fill at FF. Of the other
cells, 511 delay the command word from the ring node to the crossing
registers in shift mode (345 in shard-r8, before the pin skew was in the
constraints), and 868 sit in front of the cookie unit's message and state
registers, which the tree clocks up to 35 ps after the gated branches that
feed them.

The tree builder made 421 buffers for ``clk`` in shard-r9 and 872 in
shard-r8, on nearly the same netlist, with the same latency (267 to
283 ps) and skew.

======================================  ==============  ==============
figure                                  shard-r8        shard-r9
======================================  ==============  ==============
setup, functional, SS, flow             +0.6 ps         +61.9 ps
hold, worst mode, FF, flow              +14.7 ps        +12.6 ps
setup, SS, sign-off                     +6.9 ps         +64.7 ps
hold, func and shift, FF, sign-off      +11.1 ps        +10.5, +9.8 ps
setup endpoints below 60 ps, SS         256             0
utilization                             51.3%           51.1%
cells without taps, fill and SRAMs      38,563          37,786
SRAM clock pins, SS, from the mean      +18 to +52 ps   -56 to -66 ps
view insertion of ``clk``, SS [1]       270.7 ps        244.6 ps
measured insertion of ``clk``, SS [1]   259.3 ps        244.3 ps
view insertion of ``ring_clk``, SS      131.3 ps        124.9 ps
measured insertion of ``ring_clk``, SS  144.7 ps        125.3 ps
======================================  ==============  ==============

Sign-off figures are from the slack, clocks and electrical groups, all of
which passed. [1] at the pin slew that the SDC's driver gives. The
shard-r8 figures are the check's old ones, with the driver's own delay
counted into the measurement.

========================================  ==========  ==========
instances by class                        shard-r8    shard-r9
========================================  ==========  ==========
logic from synthesis                      18,792      19,455
logic remapped by setup repair            2,582       1,728
registers                                 9,397       9,397
scan lockup latches                       1           1
clock tree buffers and clock gates        978         540
hold cells                                4,276       3,752
repair buffers (setup, slew, ports)       2,537       2,913
taps and end caps                         4,020       4,020
SRAMs                                     6           6
========================================  ==========  ==========

The table comes from ``scripts/count_instances_by_class.tcl``. Hold cells
are the ``HB`` cells and the cells that hold repair made (16 ``BUFx2``
named ``hold`` in shard-r8). Repair buffers are those of setup, slew and
port repair that were not turned into ``HB`` cells.

View insertion
   The check compared the view's insertion with the mean arrival at the
   registers, and the two differed for two reasons. ``write_timing_model``
   gives a clock pin the earliest and the latest arrival at any sink of its
   tree, without derates. With the SRAMs and the lockup latch as sinks, the
   SRAMs set the latest ``clk`` arrival in shard-r8 (334 ps) and the
   earliest once they were clocked early (218.2 ps in the first views of
   shard-r9, 18% off). The views now replace both tables by the earliest
   and latest rising-edge register at each slew of the table, the same
   registers that the check averages. The check timed the registers with
   the SDC's driving cell on the clock port, whose own delay (8 to 13 ps)
   is not part of the shard, because the top's tree drives the pin in its
   place. That alone made the 10.2% of ``ring_clk`` in shard-r8, whose
   view matched its registers at an ideal pin (120.4 against 120.8 ps).
   The check now also times the registers without the driving cells, with
   each clock port at the slew that its driver gave, and compares that
   with the view. The clock case of ``make check-targets-case`` still
   fails on ``insertion_clk`` (309.4 ps against 244.6).

Size headroom for the kit-update ECO
   The routed shard uses 51.1% of the core (14,487 um2 of 28,349). No setup
   endpoint lies within 60 ps of the limit at SS, and 270 lie within 90 ps.
   Taking three cells of 0.1 um2 for each of those 270 and an ``HB1xp67``
   (0.058 um2) for each of the 408 endpoints whose hold slack at FF is under
   20 ps bounds the ECO at about 105 um2, or 0.4 points. The frozen layout
   then stays at or below 51.5%, and a smaller in-flight table lowers that
   by about 1.3 points for its 1,000 flops alone.

Not run or still open
   The whole sign-off, the equivalence check of the new netlist and the
   flat timing with the top were not run on shard-r9. The top's own views
   and tree were not rebuilt on the new shard views. The port, cookie and
   crossing cells above are left as they are. The ``top_bad`` case of
   ``make check-targets-case`` fails on its ``channels`` item (11.826 um
   against 12 um passes), which this round did not touch.


Run shard-r11
-------------

Run shard-r11 is the shard with the in-flight table of nine entries (commit
``148245d``) and the ingress gates enabled from registered state, on the
flow of run shard-r9 with one fix: the repeaters of the SRAM clock
branches were named like their nets, which the netlist cannot hold, so
sign-off could not read the first routed database (shard-r10). The shift
mode's pin skew moved from the sign-off constraints into the repair's own
(``constraints/syn_shard.shift_repair.sdc``), because sign-off takes no
source latency on a port. The routed layout is the same as shard-r10's.

=====================================  ==========  ==========
figure                                 shard-r9    shard-r11
=====================================  ==========  ==========
core (um)                              113.508 x   110.862 x
                                       249.750     243.810
routed utilization                     51.1%       51.45%
registers                              9,397       8,361
cells without taps, SRAMs and fill     37,786      35,178
hold cells                             3,752       3,268
flow setup at SS (ps)                  +61.9       +60.1
flow hold at FF (ps)                   +12.6       +14.4
sign-off setup at SS (ps)              +64.7       +68.6
sign-off hold at FF (ps)               +9.8        +10.6
view insertion, clk / ring_clk (ps)    244.6 /     223.0 /
                                       124.9       133.2
=====================================  ==========  ==========

The sign-off figures of shard-r11 are from its whole run, the view figures
from ``make check-targets-shard``, which also finds the measured insertion
of the routed tree within 1% of the view's (225.3 and 133.1 ps).


Clock tree of release 1.1
-------------------------

Release 1.1 keeps the RTL and lowers the shard's clock insertion. In
shard-r11 the tree builder took the ``clk`` tree from the port to the 67
clock gates and then down to the registers behind each gate. The gates of
the largest groups had three buffer levels below them, because their
registers are spread over most of the logic (``u_table``'s compare gate
clocks 476 registers over 65 by 107 um, each ingress slot gate 442 over 68
by 79 um). That took 111 to 115 ps from the gate's clock pin to its
registers at SS, and the builder delayed every shorter branch to match, so
the registers saw the clock 225.3 ps after the pin. The ``ring_clk`` tree
was 90 ps faster than the ``clk`` tree. In shift mode both pins see
``scan_clk`` at the same time, so the command word from the ring node to
the crossing registers needed 570 hold cells.

Floor of the insertion
   The ``clk`` pin is at x 56.5 um on the south edge, and the farthest
   register groups lie at the north end of the logic, at y 163 um and x 20
   or 86 um, about 200 um away. The figures are at SS, measured in these
   runs or in the repeater chains of the kit.

   ====================================================  ==========
   part of the path to the farthest registers            ps
   ====================================================  ==========
   pin slew to the root's input                          9 to 16
   200 um of repeated wire, root included (0.40 ps/um    80 to 100
   on M6, 0.48 to 0.50 on M5)
   clock gate, clock pin to gated clock                  26 to 38
   leaf stage, into 24 to 30 registers                   about 30
   line from the pin, no fan-out                         about 165
   ====================================================  ==========

   A line of repeaters drives one load at each stage. The tree must fan out
   to 8,208 registers, which needs at least two levels of branching above
   the leaves. Each branching stage took 35 to 54 ps here with its loads,
   against 30 ps for a repeater, so with the gates at the leaves the floor
   is about 195 to 200 ps. The aim of 180 ps would need the fan-out to cost
   no more than the repeaters of a line.

Fix
   Each clock gate is now split into copies that clock compact groups of at
   most 24 registers (16 from run shard-s6 on) and stand beside them, and the ungated registers get
   leaf buffers in groups of the same size. A gate and its copies share the
   enable and test enable. Region buffers (``BUFx24``) each drive eight
   neighbouring leaves, and the tree builder takes the tree from the port
   to the 48 region buffers only (``-clk_nets``), so that it neither
   rebuilds nor balances what lies below them. Gated and ungated registers
   are then two cells below a region buffer alike, and no branch is
   delayed to match a deeper one. After the tree, ``BUFx2`` delay buffers
   after the ``ring_clk`` port bring its registers to within 8 ps of the
   ``clk`` registers' mean at SS (three buffers). The settings are
   ``CTS_GATE_GROUP``, ``CTS_REGION_SIZE``, ``CTS_RING_DELAY_BUFFER`` and
   their neighbours in ``flow/settings/shard.tcl``.

Tried at the tree stage
   We judged each idea by the mean arrival at the registers at SS on the
   placed shard, with the SDC's driving cell, where shard-r11's tree read
   233.6 ps. The builder alone with other options (larger clusters, a
   buffer distance of 120 um, a skew limit of 40 ps, no small buffers)
   read 233.6 to 251.8 ps. Our own trunk from the pin on M5, with strong
   repeaters and taps and the builder below the taps and gates, left the
   big groups at 185 to 232 ps but the groups behind taps at up to 266 ps.
   A chain of trunk repeaters every 50 to 60 um cost 40 to 50 ps a stage
   with the taps' branches on it, and the builder delayed the trees below
   the taps to the latest gate. Balanced by delay buffers, that tree would
   have read over 260 ps. Copies of the gates under the builder alone read
   254 ps, because the builder made eight levels above 277 gate pins. With
   region buffers the copies read 209 to 213 ps, and our own root and
   branch buffers in place of the builder read 195 ps on average but from
   164 to 242 ps.

=========================================  ==============  ==============  ==============
figure (routed, SS unless stated)          shard-r11       shard-t1        shard-t3
=========================================  ==============  ==============  ==============
clk insertion from the pin                 225.3 ps        221.7 ps        203.7 ps
clk view insertion                         223.0 ps        220.2 ps        207.0 ps
ring_clk insertion from the pin            133.1 ps        n/r             203.5 ps
registers, with the SDC's driver           218.6 to        n/r             202.0 to
                                           239.4 ps                        227.8 ps
port register skew, clk                    7.8 ps          14.1 ps         8.6 ps
clock slew at TT                           34.6 ps         33.3 ps         33.7 ps
setup, functional, flow                    +60.1 ps        +47.4 ps        +64.8 ps
hold, worst mode, FF, flow                 +14.4 ps        +13.4 ps        +11.2 ps
clock tree buffers and clock gates         453             472             479 (369
                                                                           gates)
hold cells                                 3,268           3,166           2,420
cells without taps, SRAMs and fill         35,178          34,785          33,994
their area                                 5,363.9 um2     5,510.3 um2     5,453.7 um2
utilization                                51.45%          51.99%          51.78%
router markers                             0               0               0
=========================================  ==============  ==============  ==============

Run shard-t1 has the copies and region buffers with a skew limit of 20 ps
and no delay on ``ring_clk``. Run shard-t2 added the ``ring_clk`` delay,
the skew limit of 40 ps and SRAM branch buffers every 100 um in place of
60. The upper SRAMs then came only 3 to 14 ps before the registers at the
tree, so the reach went back to 60 um. Run shard-t3 is the result, and
shard-t4 had groups of 32 registers (203.5 ps, 3,203 hold cells, 18.4 ps
of port register skew, 5,408.0 um2). The sign-off's netlist reader
stopped on shard-t3, because a leaf buffer and its net had one name, so
the new nets got names of their own and shard-t3 was run again with the
same figures.

==========================================  =========  =========
hold cells, by endpoint class               shard-r11  shard-t3
==========================================  =========  =========
scan hops, flop to flop through scan_in     476        403
scan inputs from the ``scan_in`` ports      13         7
ports with a hold budget of 0               1,594      1,080
SRAM inputs                                 85         111
others                                      1,100      819
of them into ``u_ring_cross``               570        266
of them into ``u_cookie``                   380        393
all                                         3,268      2,420
==========================================  =========  =========

The cookie unit's cells did not fall. They delay short paths between the
SipHash state registers of one engine (``state_v1[22]`` to
``state_v1[52]`` and the like). Behind one gate in shard-r11, the 256
state registers of an engine were clocked within 3 to 4 ps of each other
at SS. They now sit on eleven leaves in four or five regions, 7 to 13 ps
apart, and the 15 ps hold margin asks for a cell on most short paths
either way. The crossing cells that remain come from the 10 ps either way
that the shift repair constraints give ``ring_clk`` against ``clk``.

The routed SRAM clock pins see the clock 58 to 60 ps before the register
mean of 211.5 ps (with the SDC's driver) for the lower three SRAMs, and 16
to 31 ps before it for the upper three, whose branches from the root run
265 to 280 um (41 to 56 ps in shard-r11). At the repeater delay above, the
upper SRAMs can be no more than about 30 ps early on a 210 ps tree.

Sign-off
   The equiv, rtl, structure, crossings, slack, electrical and clocks
   groups of the sign-off pass on shard-t3, the copies of the gates
   included. They read setup +71.3 ps at SS and hold +11.8 ps at FF (+68.6
   and +10.6 ps on shard-r11), a mean arrival of 211.4 ps at SS with the
   SDC's driver, 25.5 ps of skew and 34.0 ps of slew.

Cell area, gate sizes and regions (runs shard-s5 to shard-s11)
   Run shard-t3 lost on cell area, because sizing took every gate to
   ``ICGx8DC``. From run shard-s5 on, the gates keep the size they are
   given (dont_touch once the tree's cells stand), and the copies of one
   gate share as few region buffers as they can, so that an engine's
   state registers sit in one or two regions. Run shard-s5 also gave the
   request inputs a least delay of 40 ps (see ``shard_budgets.rst``).
   Each run took 3 to 4 minutes from synthesis to views, and the flow
   repeats exactly (shard-s10 rebuilt in the main checkout gave the same
   DEF). The hold cells move by a few hundred from run to run with any
   change, because repair takes the ends in another order, so single
   differences of that size are not read as causes.

   ====================  ============  =========  ==========  ==========  =======  ============
   run                   gates,        insertion  hold cells  cell area   setup    port skew
                         regions       (ps)                   (um2)       (ps)     (ps)
   ====================  ============  =========  ==========  ==========  =======  ============
   shard-t3              24, x8DC      203.7      2,420       5,453.7     +64.8    8.6
   shard-s5              24, ICGx5     214.3      2,583       5,330.4     +43.1    12.7
   shard-s6              16, ICGx5     214.1      1,870       5,378.6     +64.8    16.1
   shard-s7              16, 12 a      223.8      2,479       5,334.6     +52.9    23.0
                         region
   shard-s8              16, ICGx4     216.1      1,845       5,348.3     +51.0    18.0
   shard-s9              16, ICGx5,    210.8      2,156       5,318.4     +48.6    12.0
                         BUFx16f
   shard-s10             16, ICGx4,    208.3      1,753       5,344.6     +65.3    13.3
                         BUFx16f
   shard-s11             as s8, hold   216.0      1,740       5,330.2     +47.6    18.2
                         margin 12
   ====================  ============  =========  ==========  ==========  =======  ============

   Insertion is from the pin at SS (``make check-targets-shard``), setup is
   the flow's at SS, and the port skew is that of the clk port registers.
   Run shard-s10 is kept: groups of 16 with ``ICGx4``, ``BUFx16f`` region
   buffers of eight leaves. A least delay of 25 ps on the request inputs,
   with shard-s10's tree, gave 2,380 hold cells (1,012 on ports, against
   404 with 40 ps) and 5,364.0 um2, and was not kept.

   ==========================================  =========  =========  =========
   hold cells, by endpoint class               shard-r11  shard-t3   shard-s10
   ==========================================  =========  =========  =========
   scan hops, flop to flop through scan_in     476        403        613
   scan inputs from the ``scan_in`` ports      13         7          (in hops)
   ports                                       1,594      1,080      404
   SRAM inputs                                 85         111        87
   others                                      1,100      819        638
   of them into ``u_cookie``                   380        393        261
   of them into ``u_ring_cross``               570        266        182
   all                                         3,268      2,420      1,753
   ==========================================  =========  =========  =========

   The cookie unit's cells are the class of registers fed across their
   gates: with the copies of one gate in as few regions as they can share,
   they fell from 380 to 261.

   The target of 1,634 hold cells, half of shard-r11's, is missed by 119.
   The scan hops rose with the leaves (about 360 leaves against 67 gates),
   because the chains follow the leaf groups and each step between two
   leaves can meet a later capture. The ports keep 404 cells where the
   request bus or the credit gives less than the shard's margin on top of
   40 ps. A hold margin of 12 ps in place of 15 took 13 cells off and the
   flow's FF hold to 10.3 ps, too little against the 4 to 6 ps that flat
   timing loses inside a block.

Open points
   The upper SRAMs are clocked 14 to 19 ps early in shard-s10, not 60,
   because their branches from the root run 267 to 280 um. The lower three
   are 49 to 59 ps early.

   The flow proves only the placed netlist equal to the RTL. We also ran
   the equivalence checker on the final netlists, outside the flow, with
   the job of the placed one. It proved shard-r11's in under a minute but
   gave no answer on shard-t1's and shard-t3's within its budget (1,375
   and 1,326 s), where it found no relation between the registers. The
   sign-off's equiv and rtl checks pass on shard-t3.

Fourth round: power, the shift-mode crossing and scan order (runs shard-s12 to shard-s19)
-----------------------------------------------------------------------------------------

These runs start from release 1.1 (shard-s10) and change one cause each.
Each took 4 to 5 minutes from synthesis to GDS and views at 4 threads, in
a checkout of its own; the changes against release 1.1's files are in
``runs/trials``, as ``git diff`` wrote them in each trial's checkout
(``git checkout ed0d2bd``, ``git apply runs/trials/RUN.diff``, then
``make gds views``; they are not part of the build or CI, and shard-s17's
change is in the files since). Power is the sign-off command's power check alone (``signoff
run signoff/syn_shard.toml --only power``) on the same workload as the
whole runs; the other columns are ``make check-targets-shard``, the
flow's final timing and ``scripts/hold_cells_by_endpoint.tcl``.

Where the power went
   Release 1.0's shard, rebuilt from commit ``010d912`` and judged by the
   same power check, read 51.39 mW, the figure of its whole run
   shard-r12. Set against shard-s10 (52.95 mW), every group but the clock
   network came within 0.04 mW (SRAMs 42.74 mW, registers 3.29 mW, logic
   3.59 and 3.55 mW); the clock network took 1.77 mW in release 1.0 and
   3.38 mW in release 1.1, which is the whole difference. Release 1.0's
   67 gates stood near the root, so most of its 371 tree buffers sat
   behind them and switched only while they were open. Release 1.1 puts
   a copy of the gate beside each group of 16 registers, so the tree
   above the copies switches on every cycle. Per class, from the power
   check's instance table:

   ==========================  =================  =================  =================
   clock network class         shard-r11 (1.0)    shard-s10 (1.1)    shard-s16
   ==========================  =================  =================  =================
   tree buffers                371, 1.45 mW       35, 0.38 mW        41, 0.60 mW
   region buffers              none               81, 1.68 mW        8, 0.16 mW
   clock gates and copies      67, 0.07 mW        520, 0.85 mW       114, 0.30 mW
   leaf buffers                none               18, 0.22 mW        497, 1.13 mW
   SRAM clock buffers          15, 0.25 mW        15, 0.25 mW        15, 0.25 mW
   all                         1.77 mW            3.38 mW            2.44 mW
   ==========================  =================  =================  =================

Attempts on power
   ==========  ======================  ========  =========  =====  ========  =========  =====  ======
   run         change                  power     clock      hold   cell      insertion  clock  setup
                                       (mW)      network    cells  area      (ps)       slew   (ps)
                                                 (mW)              (um2)                (ps)
   ==========  ======================  ========  =========  =====  ========  =========  =====  ======
   shard-s10   release 1.1             52.95     3.38       1,753  5,344.6   208.3      46.7   +65.3
   shard-s12   ``ICGx2`` gates,        52.76     3.14       2,504  5,376.5   222.6      83.5   +56.9
               ``BUFx6f`` leaves,                                                       fail
               ``BUFx12f`` regions
   shard-s13   ``BUFx6f`` leaves,      52.75     3.16       2,028  5,335.2   209.1      51.2   +50.4
               ``BUFx12f`` regions
   shard-s14   regions of 16 leaves    52.71     3.16       2,170  5,358.0   210.6      48.3   +61.4
   shard-s15   power recovery after    53.02     3.40       1,915  5,343.6   209.7      50.8   +53.5
               setup repair
   shard-s16   one gate a region,      52.02     2.44       3,008  5,405.7   218.5      43.3   +58.3
               leaf buffers behind it
   ==========  ======================  ========  =========  =====  ========  =========  =====  ======

   Shard-s12 and shard-s13 size the clock cells to their loads. The
   smaller gates of shard-s12 broke the clock slew limit on 666 register
   pins (every pin over it sat behind an ``ICGx2``), and shard-s13 keeps
   ``ICGx4``. Shard-s14 halves the region buffers (55 in place of 81).
   Shard-s15 gives the setup slack above the 40 ps margin to power
   (``repair_timing -recover_power``) before hold repair; leakage is
   0.8 mW of the 52.95, nearly all of it in the SRAMs, so threshold swaps
   have nothing to take, and the smaller cells cost hold cells. Shard-s16
   treats the cause: where every leaf of a region is a copy of one gate,
   the region gets that gate once (``ICGx8DC``) at its centre and each
   copy becomes a ``BUFx12f`` leaf buffer behind it, so the region's wire
   and leaves switch only while the gate is open (73 such regions, 8
   region buffers left). Its clock network fell by 0.94 mW, but the gated
   regions are clocked later than the ungated ones by the gate's delay,
   which the tree builder does not see below its sinks, and the hold
   cells rose to 3,008 and the cell area above release 1.0's.

   None of these reaches release 1.0's 51.39 mW. The clock network would
   have to come back to about 1.8 mW, which means gates near the root
   again, with the gated-branch skew and the hold cells that release 1.1
   took away. The top's power follows the shards': 8 x 52.95 mW of
   shards and 19.3 mW of the top's own cells, against 429.9 mW, so no
   change at the top alone can meet its target while the shard misses
   its own. Release 1.1 keeps shard-s10.

The shift-mode crossing (shard-s17)
   Flat timing of the ECO levels (flat-e6) missed hold in shift mode at
   FF by 0.4 ps on ``u_ring_node.cmd_data[119]`` into
   ``u_ring_cross.data[119]`` of shard 2. On that path the launch
   register sees ``scan_clk`` at 282.4 ps and the capture register at
   336.4 ps. In the shard alone the two arrive at 120.7 and 133.2 ps, so
   41 ps of the 54 come from the top: the top's final report
   (``final_shift_pins.txt``) gives 40.2 to 42.3 ps from the ``clk``
   pin's late arrival to the ``ring_clk`` pin's early one at FF in the
   ECO top, with the midway arrivals within 10 ps as aimed. The 5% either
   way on the top's branches to the two pins, about 170 and 200 ps at
   FF, adds about 19 ps, and the shard's repair constraints allowed only
   10 ps either way. In the shard alone the 131 paths from the ring node
   into the crossing kept 33.1 to 34 ps of hold slack and the one path
   back 42.5 ps, so moving the ``ring_clk`` pins cannot help: the flat
   slack comes to about half their sum less half the 75 ps of spread, or
   about 0 ps, either way round.

   Shard-s17 lets ``ring_clk`` come 30 ps before or after ``clk`` in the
   shift repair constraints (10 ps midway and 19 ps of the top's OCV, at
   the diff in ``runs/trials``). Repair then gave the crossing paths 55.4
   ps in the shard alone, for 134 more hold cells (1,887). The top (run
   top-t20) and the ECO (runs shard-e7 and top-e7) were built on it by
   ``make``, and flat timing (runs flat-r19 and flat-e7) on the sign-off
   command's extraction (``--only parasitics``) reads:

   ==============================  =============  =============  =============  =============
   figure                          flat-r18       flat-r19       flat-e6        flat-e7
                                   (frozen)       (frozen)       (ECO)          (ECO)
   ==============================  =============  =============  =============  =============
   hold, shift FF                  +1.3 ps        +7.1 ps        -0.4 ps        +8.0 ps
   setup, func SS                  +58.3 ps       +52.4 ps       +50.2 ps       +44.1 ps
   mean ``clk`` arrival, SS        490.3 ps       492.2 ps       500.0 ps       502.0 ps
   ==============================  =============  =============  =============  =============

   The worst shift-mode hold path of flat-r19 is a top input
   (``ring_in_data[4]`` into the ring head); the crossings inside the
   shards no longer bind. The shard of shard-s17 has 33,778 cells without
   taps and 5,355.4 um2, below release 1.0's, and the flow's setup of
   +63.1 ps. The top of top-t20 has 1,804 hold cells and 8,184 repair
   buffers (1,746 and 6,848 in top-t19); repair converged otherwise on
   the new views. Its flow reads setup +53.7 ps and hold +3.2 ps in
   shift mode at FF (+46.7 and +9.9 ps in top-t19). The ECO changed 0
   added, 1 resized and 2 swapped cells in the shard and 0 added, 22
   resized, 3 swapped and 0 removed at the top.

   The first ECO of top-t20 stopped at its start (GRT-0234): the top's
   last repair had taken out a tune cell before the ``ring_clk`` pin of
   shard 2 after global routing, and the guide reader met its net. The
   ECO stage now reads a copy of the guides without such nets (four
   here, none on release 1.1's layouts, whose ECO rebuilt byte for byte
   with the change).

   Whole runs of the trial were made in its own checkout, which started
   with an empty ``build/`` folder (``signoff run --record``, 7 jobs, the
   frozen and the ECO chain side by side; the record went to that
   checkout's ``signoff.csv``, and its lock check had nothing to compare
   there). All four read SIGNOFF PASS:

   ==========  ==========  ================  ========  ========  ========  =========  =====
   run         layout      verdict           setup     hold      power     cell area  IR
                                             (ps)      (ps)      (mW)      (um2)      drop
   ==========  ==========  ================  ========  ========  ========  =========  =====
   shard-r15   shard-s17   PASS, 27 checks   +67.1     +14.0     52.94     5,355.4    0.67%
   top-r19     top-t20     PASS, 28 checks   +63.0     +12.6     442.52    6,598.5    1.66%
   shard-e9    shard-e7    PASS, 28 checks   +60.8     +14.2     53.10     5,355.3    0.68%
   top-e9      top-e7      PASS, 29 checks   +54.0     +14.6     444.26    6,598.7    1.66%
   ==========  ==========  ================  ========  ========  ========  =========  =====

   Flat timing on these runs' exports gave the figures of flat-r19 and
   flat-e7 again, and the project's checks of ``make signoff`` (targets of
   both levels and of the ECO, scan shift, the four-state reset check of
   the netlists, the ECO's origins and banned cells) passed on the
   trial's layouts. The top's port register skew is 24.0 ps on ``clk``
   and 22.9 ps on ``ring_clk`` (10.9 and 14.2 ps in release 1.1), within
   30 ps.

   Shard-s17 is not in release 1.1: taking it means new layouts at both
   levels and, from a commit that carries them, a clean checkout's
   ``make signoff`` and the release runs again, which did not fit
   after these runs. The hand-off sets of the trial were not built.

   The trial's routed layouts, drawn by ``make picture-shard`` and ``make
   picture-top`` in its checkout (generated pictures, copied here):

   .. image:: trials/shard-s17.png
      :width: 300
      :alt: the routed trial shard shard-s17

   .. image:: trials/top-t20.png
      :width: 520
      :alt: the routed trial top top-t20

Attempts on the hold cells (shard-s18 and shard-s19)
   The scan hops hold 613 of shard-s10's 1,753 hold cells: the chains
   follow the leaf groups nearest first, and a hop from one leaf to a
   later one meets a later capture. The top orders the leaf groups of
   each run from the latest clock to the earliest, so that a hop between
   two leaves launches no earlier than it captures. Shard-s18 does the
   same in the shard (``SCAN_LEAF_ORDER latency``), and shard-s19 joins it
   to the crossing budget of shard-s17; the top (top-t21), the ECO
   (shard-e8, top-e8) and flat timing (flat-r20, flat-e8) were built on
   shard-s19 as above.

   ==============================  =========  =========  =========  =========
   figure                          shard-s10  shard-s17  shard-s18  shard-s19
   ==============================  =========  =========  =========  =========
   hold cells                      1,753      1,887      1,562      1,781
   of them on scan hops            613        621        353        350
   cells without taps              33,659     33,778     33,861     34,023
   cell area (um2)                 5,344.6    5,355.4    5,366.7    5,376.9
   power (mW)                      52.95      n/r        53.15      53.15
   setup at SS, flow (ps)          +65.3      +63.1      +58.4      +63.8
   ==============================  =========  =========  =========  =========

   Shard-s18 meets the hold-cell target (1,562 against 1,634) but misses
   the cell area target by 2.8 um2 (5,366.7 against release 1.0's
   5,363.9) and reads 0.2 mW more: the hops between far leaves load the
   flops' outputs with longer scan wires, and setup repair took 153 more
   buffers and 276 more remapped gates. Shard-s19 holds 1,781 cells. The
   top built on it came out otherwise than top-t20: setup +35.6 ps in the
   flow (+53.7 ps in top-t20), and flat timing reads a mean ``clk``
   arrival of 511.5 ps (523.0 ps after the ECO), setup +34.3 ps (+25.8 ps
   after the ECO) and shift-mode hold at FF +8.5 ps (+11.3 ps). The tops
   of the last three runs changed by more than the shards' views did, so
   a shard change is judged with its top rebuilt. Neither layout is in a
   release.
