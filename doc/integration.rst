SYN-flood admission unit: integration
=====================================

The SYN-flood admission unit ``syn_admit`` is a hard macro of 534.708 by
545.130 um on ASAP7, clocked at 1.1 GHz. It holds eight placements of the
hardened partition ``syn_shard`` in two rows of four about a central spine,
with 48 ``fakeram_256x128`` SRAMs in all. Requests enter on the west edge,
verdicts leave on the east edge, and every other port sits on the south
edge under the middle channel. The pin order and the coordinates of each
region are in "SYN-flood admission unit: specification", section
"Floorplan", and the port list with widths and directions is in
"SYN-flood admission unit: interface", section "Top-level ports of
``syn_admit``".

``make handoff`` writes two hand-off sets, ``build/handoff/frozen`` and
``build/handoff/eco``. Each holds the GDS of both levels, the shard's LEF
and its Liberty views at SS, TT and FF, the netlists, the SPEF of each
corner, an SDC for each level, mode and corner, the sign-off results and
a manifest. The SDC reads on its own. Its port budgets name the register
that they count from, which sign-off picks at each corner as the one
nearest the mean clock arrival, so an SDC serves one corner. Read back
with the set's netlist and SPEF in a fresh timing session, every SDC gives
sign-off's worst setup and hold slack within 0.5 ps. The corners are SS (0.63 V, 100 C), TT (0.70 V) and
FF. This note is that of the design after release 1.1, with the shard's
request-handling mends. Its figures are those of the frozen layouts, the
shard of run shard-s22 and the top of run top-t24 (judged in the whole
runs shard-r18 and top-r20), and of the kit-update ECO of those layouts
(runs shard-e10 and top-e10, judged in shard-e13 and top-e13), unless a
section says otherwise. Section "Changes since release 1.1" lists what
is new for the integrator.

Clocks and modes
----------------

=============  ======================  ===========  ======================================
clock          period                  mode         note
=============  ======================  ===========  ======================================
``clk``        0.909 ns (1.1 GHz)      ``func``     core clock
``ring_clk``   10 ns                   ``func``     configuration ring, asynchronous to
                                                    ``clk``
``scan_clk``   10 ns (100 MHz)         ``shift``    replaces both clocks in shift mode
=============  ======================  ===========  ======================================

Every clock carries 27 ps of setup and 8 ps of hold uncertainty. Cells and
nets are derated by 5% late and early, and the SRAM's own delays by 10%,
because its view is typical only. The two modes differ in the test pins.

=========  =============  ===========  ==============================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ==============================================
``func``   0              0            ``clk`` and ``ring_clk`` run, ``scan_clk`` low
``shift``  1              as needed    ``scan_clk`` runs, ``clk`` and ``ring_clk`` low
=========  =============  ===========  ==============================================

In shift mode the clock muxes in the spine pass ``scan_clk`` to both clock
trees and the reset synchronizers are held off. ``scan_en`` is a timed
input in that mode, so every path of the unit is timed at 10 ns on
``scan_clk``.

The unit's clock trees clock the top's registers level with those of the
shards. Each clock pin drives a trunk up the middle channel of the south
row to the clock muxes at the centre of the spine, and from there drivers
halfway out along the spine feed a tap at each shard's clock pins and the
top's own leaf groups ("SYN-flood admission unit: specification", section
"Clock structure"). At SS the mean arrival over the unit's 75,690 ``clk``
registers is 508.2 ps after the ``clk`` pin (506.4 ps at the shards'
registers, 520.8 ps at the top's), and over its 1,396 ``ring_clk``
registers 509.7 ps after the ``ring_clk`` pin (flat timing on the sign-off
extraction of runs shard-r18 and top-r20). The floorplan allows no less
than about 452 ps (specification, section "Clock insertion"). Every
register on a port path of the top lies within 22.3 ps (``clk``) and
12.1 ps (``ring_clk``) of its clock's mean at the top's registers, and the
clock slew at the registers is at most 34.4 ps at the top and 50.2 ps in
the shard, at TT (``make check-targets-top check-targets-shard`` on
top-t24 and shard-s22). The chip's clock tree should reach the unit's
clock pins early by the insertion above, so that its own registers and
the unit's take the same edge. The port budgets below assume this.

``clk`` and ``ring_clk`` are asynchronous, and the chip should treat them
so. Inside the unit the crossings between them have a bound of one core
period and no hold check.

Ports and budgets
-----------------

A budget is the delay outside the unit, counted from the mean clock
arrival at the unit's registers. The table gives the maximum. The minimum
is 0 for every port, so an input must not change before that mean arrival.
Inputs are driven by ``BUFx2_ASAP7_75t_R``, and each output drives 4 fF.

=======================================  ============  ===================  ============
ports                                    clock         ``func``             ``shift``
=======================================  ============  ===================  ============
``req_valid``, ``req_data``              ``clk``       input, 364 ps        input, 4 ns
``req_ready``                            ``clk``       output, 364 ps       output, 4 ns
``verdict_ready``                        ``clk``       input, 409 ps        input, 4 ns
``verdict_valid``, ``verdict_data``      ``clk``       output, 409 ps       output, 4 ns
``ring_in_valid``, ``ring_in_data``      ``ring_clk``  input, 4 ns          input, 4 ns
``ring_out_valid``, ``ring_out_data``    ``ring_clk``  output, 4 ns         output, 4 ns
``scan_in``                              ``clk``       input, 100 ps [1]    input, 4 ns
``scan_out``                             ``ring_clk``  output, 100 ps       output, 4 ns
``scan_en``                              ``scan_clk``  held at 0            input, 4 ns
``rst_n``, ``ring_rst_n``                none          909 ps [2]           no effect
``test_mode``                            none          held at 0            held at 1
=======================================  ============  ===================  ============

[1] The path from a ``scan_in`` pin to its first flop is also bounded to
one core period with both clock trees counted, because a chain can start on
a ``ring_clk`` flop. [2] The wire from each reset pin to its synchronizers
is bounded to 909 ps without clock latency, and it has no hold check.

The request budget assumes the parser next to the west edge, and the
verdict budget leaves room for the insert unit across the die. In shift
mode every port has 4 ns of the 10 ns period, functional ports included,
which launch and capture on ``scan_clk``. ``req_ready``, ``verdict_valid``,
``verdict_data`` and the ring outputs come from registers.

Partition budgets
~~~~~~~~~~~~~~~~~

The shard's own constraints, with which its views were written and which
count for anyone who times ``syn_shard`` alone, give 500 ps of input delay
and 450 ps of output delay, counted from the mean clock arrival at the
shard's registers. Their least delays are 40 ps on ``req_data`` and
``req_valid`` and 0 on every other port. The 40 ps follow from the routed
top: the request bus reached the nearest shards 32.7 to 39.0 ps after
their mean at FF in release 1.1's top, and the shard's hold margin covers
the rest. Flat timing
across the levels proves them in both modes at every corner
(specification, section "Shard port budgets"). The top's own ports keep
the budgets of the table above, with a least delay of 0.

The unit reads neither the sequence number (``req_data[354:323]``) nor the
PSH, URG, ECE and CWR flags (``req_data[390]`` and ``req_data[394:392]``).
These bits may be tied off.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low
and asynchronous at the pins. Each is synchronized once at the top by two
``DFFASRHQNx1`` flops, which assert at once and release on their own clock,
and each is also synchronized into the other domain. Every other flop
resets synchronously or not at all, so both clocks must run for the whole
reset, and every level leaves reset in the same cycle.

At power-up:

#. Start ``clk`` and ``ring_clk`` with ``test_mode`` and ``scan_en`` at 0.
#. Assert both resets and hold each low for at least 16 ``ring_clk``
   cycles (160 ns, 176 ``clk`` cycles).
#. Release both. The core reset starts a sweep that writes zero into every
   table and tenant word, 256 slots of two cycles (512 ``clk`` cycles), and
   ``req_ready`` stays low through it.
#. Keep the ring idle for 8 ``ring_clk`` cycles after both resets are
   released, then program the ring as below.

Either reset may also be applied alone in service. A core reset clears the
secrets, the hash key, the config registers and the tables, and the
requests in flight are lost, so the whole programming sequence must be
sent again afterwards. A ring reset drops a partial command in any node
and leaves the core's state as it was. In shift mode ``test_mode`` holds
the synchronizers off, and neither reset has any effect.

After the release of either reset the ring must be idle for 8 ``ring_clk``
cycles before the first header. A shard's ring node takes no command until
the core reset's release has reached it, about 7 ``ring_clk`` cycles after
``rst_n`` rises, and a broadcast that it refuses comes back looking the
same as one that every shard took. A command that is crossing into the
core when either domain is reset is lost and must be sent again. A command
sent while either reset is held has no effect, whether its echo shows it
taken or not.

Ring programming
----------------

Configuration is loaded over a daisy-chained byte ring on ``ring_clk``. A
command is a header byte, ``{done, broadcast, hop[3:0], op[1:0]}``,
followed by its payload in consecutive valid cycles, least significant
byte first. The head node is hop 0 and shard ``n`` is hop ``n + 1``. The
format of each command is in "SYN-flood admission unit: specification",
section "Ring", and the config registers in "SYN-flood admission unit:
interface", section "Ring registers". Load the unit in this order:

====  ================  ====  ==================  =========================================
step  command           op    sent to             payload
====  ================  ====  ==================  =========================================
1     hash key load     3     head node, hop 0    16 bytes of a random key
2     secret load       1     broadcast           16 bytes of the first cookie secret
3     config writes     0     broadcast           ``tick_period``, ``expiry``,
                                                  ``slot_ticks``, ``walk_period``
4     limits writes     2     broadcast           tenant, quota, burst and rate of each
                                                  tenant in use
====  ================  ====  ==================  =========================================

The hash key, the secret, ``tick_period`` and the limits of every tenant
in use must be loaded before traffic:

- The hash key must be random, because the unit's resistance to crafted
  tuples rests on it.
- ``tick_period`` resets to 0, which stops the tick. Entries then never
  age and the cookie time slot never advances. It is given in ``clk``
  cycles and must be at least 128 in service, so that the aging walk keeps
  up with the tick.
- The sweep leaves every tenant with zero tokens and a burst of zero, so a
  tenant without a limits write has every SYN dropped (reason 4). A
  broadcast sets the same limits in every shard.

``req_ready`` rises once the sweep has ended, the hash key is loaded and
every shard holds a valid current secret. It does not wait for the config
and limits writes, so the sender must hold its requests back until those
have been applied.

A command to a node must start at least 32 ``ring_clk`` cycles after the
last byte of the previous command that the node took. A node that still
holds a command passes the next one on as if it were not its target. A
broadcast is taken by every shard, so consecutive broadcasts keep this
spacing too. A node holds a taken command until the core acknowledges
it, and the core applies a limits write only after the sweep, as a
maintenance operation. Limits writes should therefore start no earlier
than 64 ``clk`` cycles after the end of the sweep, 576 ``clk`` cycles after
the core reset's release. Each limits write takes 9 bytes on the ring.

An addressed command that was taken comes back on ``ring_out`` with
``done = 1``. One that comes back with ``done = 0`` was not taken and must
be sent again. A broadcast comes back unchanged. A later secret load makes
the current secret the previous one, and cookies under either still
verify, so secrets can be rotated under traffic.

Scan
----

Every flop is a scan flop except the eight flops of the top's reset
synchronizers. There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain
``k`` is the top's segment ``k`` followed by shard ``k``'s four chains in
series. A shard's chains hold 2,090, 2,090, 2,090 and 2,091 flops, and its
153 ``ring_clk`` flops end its last chain. The figures below are those of
the scan shift check on the final netlists of runs shard-s22 and top-t24,
and the ECO netlists have the same chains.

=====  ===========  ============  ============  ==============  =============
chain  top segment  whole chain   ``ring_clk``  lockup latches  output
                                  flops first
=====  ===========  ============  ============  ==============  =============
0      1,196        9,557         0             1               inverted
1      1,197        9,558         0             1               true
2      1,196        9,557         0             1               inverted
3      1,197        9,558         0             1               true
4      1,197        9,558         103           2               true
5      1,197        9,558         50            2               true
6      1,197        9,558         15            2               true
7      1,197        9,558         0             1               true
=====  ===========  ============  ============  ==============  =============

A lockup latch (``DLLx1_ASAP7_75t_R``, open while its clock is low) sits
where a chain passes from one clock tree to the other, on the launching
flop's clock. Each shard has one, before its ``ring_clk`` flops, and the
top segments of chains 4 to 6 each have one more, after the ``ring_clk``
flops that start them. That makes 11 latches in the unit. Chains 0 and 2
deliver the complement of what was shifted in, which the patterns must
allow for.

Shift at 100 MHz with ``test_mode`` at 1 and ``scan_en`` at 1. The shift
check drives ``scan_in`` and samples ``scan_out`` at the falling edge of
``scan_clk``. One load takes as many cycles as the longest chain holds
flops::

   9,558 cycles x 10 ns = 95.58 us

The shift check passed every chain of both levels with no miscompare (the
top's eight chains over 38,516 edges), and flat timing across the levels
meets hold in shift mode by +7.6 ps at FF (runs shard-r18 and top-r20) and by
+7.5 ps after the ECO.

Power grid
----------

The unit has no supply pins. It is fed from above on M9, over its whole
area, through a mesh that the chip's bumps must reach.

======  ==========  =================================  ==========  ===================================
layer   direction   width                              pitch       use
======  ==========  =================================  ==========  ===================================
M1, M2  along rows  0.018 um                           row         rails of the top's rows
M5      vertical    0.12 um                            5.4 um      straps of the top's rows
M6      horizontal  0.288 um                           5.4 um      straps of the top's rows, and the
                                                                   shard's supply pins
M7      vertical    0.544 um, VDD and VSS 0.48 um      13.44 um    joins M6 to the mesh
                    apart
M8      horizontal  1.6 um                             6.144 um    mesh
M9      vertical    1.6 um                             6.144 um    mesh, fed by the bumps
======  ==========  =================================  ==========  ===================================

Each pitch holds a VDD and a VSS strap. The M9 VDD straps lie on a
6.144 um pitch through x = 17.992 um, and each VSS strap lies 3.072 um
east of a VDD strap.

The drop analysis assumes one bump a rail at a pitch of 50 um in both
directions, each a 16 um pad, with VDD and VSS half a pitch apart. In die
coordinates from the lower left corner:

======  ===============================  ========  =============================
rail    pad centres (um)                 pads      feed points on M9 straps
======  ===============================  ========  =============================
VDD     (25 + 50i, 25 + 50j), i, j < 11  121       924
VSS     (50 + 50i, 50 + 50j), i, j < 10  100       810
======  ===============================  ========  =============================

A pad joins every M9 strap of its rail that crosses it, and each such
strap is fed at the pad's centre line and at its upper and lower edges.
The chip's bumps must feed the unit at these points. A bump plan that
differs needs a new drop analysis. The static drop is at most 3% of the
supply on each rail, shared as 2% at the top and 1% in each shard. Run
top-r20 reads 1.66% at the top and run shard-r18 0.82% in the shard, and
the ECO's runs 1.67% and 0.83%.

M7 reservation
--------------

The shards route on M1 to M6. The top routes signals on M2 to M7 and
crosses the shards on M7 only, and M8 and M9 carry the mesh. A third of
the M7 tracks is reserved for the chip's own routing across the unit, as
vertical stripes of whole tracks over the full height of the die, halfway
between two pairs of M7 straps. No wire, pin or via of the unit lies in a
stripe.

The stripes follow the M7 strap pitch, a ninth of the shard pitch. In run
top-t24 the shard pitch is 113.292 + 7.668 = 120.960 um, so the period is
13.440 um, or 210 tracks of 0.064 um, and a stripe is a third of it,
70 tracks or 4.480 um. The 40 stripes start at x = 2.992 um (the first
spans 2.992 to 7.472 um) and repeat every 13.440 um. They hold 33.51% of
the M7 tracks across the die. The stripes are routing blockages of the
layout database and are not drawn in the GDS, so the chip's router must
take them from this note.

Frozen and ECO design
---------------------

Both levels are frozen, and they are then re-closed by an ECO for a kit
update. The update raises the wire capacitance per unit length by 10% on
M1 to M4 and by 6% on M5 to M7, in the router's RC and in the extraction
rules. It also bans the smallest drive of each SLVT cell family and every
AOI and OAI cell with more than four inputs.

The ECO keeps the outline, the ports, the pins and their order, and the
placement of the SRAMs and shards. It repairs timing by sizing, Vt swaps
and buffers, and it routes only the changed nets again. It is signed off
against the same clocks, budgets and limits as the frozen design, with a
check added that the ports, the pins, their order and the outline are
those of the frozen layout. The outline, the pins and the budgets above
therefore stay, and so does the shard's LEF, while the GDS, the netlists,
the SPEF and the shard's Liberty views are those of the ECO.

The frozen design was closed with room for the update. The banned cells
were kept out of synthesis and repair from the first run, and setup was
closed with at least 30 ps of slack at SS inside each level. The ECO
repaired every end that the new capacitance took below the frozen
layout's worst setup slack, by sizing and Vt swaps at the top, and no end
needed a hold cell. The shard needed no change. The figures are those of
the whole runs (shard-r18 and top-r20 frozen, shard-e13 and top-e13
after the ECO) and of the project's checks of the same layouts.

==========================================  ==================  ==================
figure                                      frozen              ECO
==========================================  ==================  ==================
shard, cells added                          n/a                 0
shard, cells resized                        n/a                 0
shard, cells Vt-swapped                     n/a                 0
shard, cells removed                        n/a                 0
top, cells added                            n/a                 0
top, cells resized                          n/a                 28
top, cells Vt-swapped                       n/a                 5
top, cells removed                          n/a                 0
shard, worst setup at SS                    +72.5 ps            +62.7 ps
shard, worst hold at FF                     +7.1 ps             +7.0 ps
top, worst setup at SS                      +57.9 ps            +58.7 ps
top, worst hold at FF                       +13.3 ps            +13.0 ps
flat timing, worst hold at FF               +7.6 ps             +7.5 ps
shard, SLVT share                           0%                  0%
top, SLVT share                             0%                  0%
shard, utilization                          51.23%              51.23%
top, utilization                            2.4% [1]            2.4% [1]
==========================================  ==================  ==================

The changed cells are counted against the frozen layout
(``make eco-change-report``). [1] The top has no utilization target,
because its core is set by the shards and the channels. The figure is
its own cells over its core, as "SYN-flood admission unit:
specification" gives it in section "Sizes and margins", under
"Utilization for the kit update".

Changes since release 1.1
-------------------------

The shard's request handling is mended in four points, each a rule of
"SYN-flood admission unit: specification" (sections "Slot schedule",
"Request handling" and "Time") that release 1.1 broke at the ports with
legal input. Both levels are laid out again.

- In-flight drops: a request is dropped (reason 5) only when a request
  of its key still holds its in-flight entry at the later request's
  compare edge. A request one slot behind a pass that was answered at its
  decide edge (a SYN without tokens, a table admit, an ACK of a stale
  slot) is judged on its own.
- Aging: the walk is owed three visits at every tick, so an expired entry
  stays expired for any ``tick_period`` of 128 cycles or more, which is
  the limit the interface states. A shorter tick runs the cookie time
  slot fast for tests only.
- Full decrement queue: a SYN under quota that misses is always inserted
  (reason 2). Its second pass waits while the decrement queue has no room
  for its eviction, and first passes wait behind it while maintenance
  drains the queue, so such a SYN can answer later than 36 or 37 edges
  under that load. Reason 3 now means only a tenant at quota with no
  entry of its own in the set, or a set hit.
- Order: the inserts of one tenant in one shard follow the order in which
  the SYNs were accepted.
- Outline and pins: the shard's outline follows its synthesized area and
  grew to 113.292 by 246.780 um, so the unit is 534.708 by 545.130 um
  (534.438 by 543.510 um in release 1.1). The pins keep their edges and
  order, and their positions follow the new die, so the chip needs this
  LEF and GDS. The M7 stripes and the bump feed points are unchanged.
- Clock insertion: the mean arrival at the unit's registers is
  508.2 ps after the ``clk`` pin at SS (490.3 ps in release 1.1). The
  shard's Liberty views carry a register insertion of 218.1 ps at SS
  (211.3 ps), and the least input delay of 40 ps on the request inputs
  is kept.
- Sizes and power: each shard holds 33,821 cells without taps, 2,143 of
  them hold cells (33,659 and 1,753), and the top 42,235 and 1,758
  (41,986 and 1,746). The unit reads 443.7 mW on the sign-off workload
  (442.9 mW).
- The kit update's ECO changes no cell of the shard and 33 of the top,
  and adds none.

Open items
----------

These are the items of ``signoff/pending`` in the commit that carries
this note. None of them fails a sign-off check.

``clock_insertion``
   The mean ``clk`` arrival at the unit's registers is 508.2 ps at SS
   (518.5 ps after the ECO), against release 1.1's target of 450 ps and
   the floor of about 452 ps that the floorplan allows. The trunk reaches
   the clock muxes on its floor; the loss is a buffer behind each mux,
   the drivers and taps along the spine and the shard's two branching
   levels.

``shard_hold_cells``
   Each shard holds 2,143 hold cells against release 1.1's target of
   1,634: 573 on scan hops between the tree's leaves, 536 on ports, 117 at
   SRAM inputs and 917 on other paths, of them 295 into the ring crossing,
   which the shard's shift-mode crossing budget of 30 ps needs, and 438
   into the cookie unit.

``shard_power`` and ``top_power``
   The shard reads 53.12 mW and the unit 443.7 mW on the sign-off
   workload, against 51.39 and 429.9 mW in release 1.0, because the
   shard's clock network grew (gate copies and region buffers, whose tree
   switches on every cycle). Five trial layouts of the shard after release
   1.1 reached at best 52.02 mW; none is in this design.

``request_bus_plan``
   The request bus is still built by setup repair (2,762 repair buffers);
   a planned chain with one repeater per shard column overflowed global
   routing and was not kept.

``shard_size``
   The routed shard holds 33,821 cells without taps against the 26,000 of
   the first estimate, because synthesis with the two cookie engines that
   the flood rate needs gives about 30,000. The ceiling of 52,000 is met.

``top_size``
   The top holds 42,235 cells without taps against the 17,000 of the
   first estimate, because synthesis with the keyed mixer gives about
   31,500. The synthesized netlist is within the ceiling of 34,000.

``mutant_survivors``
   The shard's own mutant draw catches 28 of 30 and all 20 control
   mutants. The two survivors are equivalent. The top's draw catches all
   30 and all 20 control mutants.

The ECO added and removed no cell, so the sizes above are those of the
frozen design.
