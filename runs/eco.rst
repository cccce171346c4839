Kit-update ECO
==============

The kit update raises wire capacitance per unit length by 10% on M1 to M4
and by 6% on M5 to M7, in the router's RC and in the extraction rules, and
bans the smallest drive of each SLVT family and every AOI and OAI cell of
more than four inputs. ``make eco`` derives the three inputs from the
installed kit (``build/eco/setRC.tcl``, ``build/eco/rcx_patterns.rules``,
``build/eco/banned_cells.tcl``), and ``make eco-layouts`` runs one ECO
stage on each frozen routed database (``flow/stages/kit_eco.tcl``): the
shard first, then the top on the shard's new views. Neither frozen layout
holds a banned cell, because synthesis and repair had them as don't-use
from the first run.

First attempt, runs shard-e1 and top-e1
---------------------------------------

The first stage repaired only what the new capacitance broke: setup below
10 ps, hold below 8 ps (shard) and 2 ps (top), slew and capacitance. Under
the new rules the flow's extracted timing read, at SS in functional mode:

=====  ===============  ===============  ==========
level  frozen rules     new rules        hold at FF
=====  ===============  ===============  ==========
shard  +60.1 ps         +51.1 ps         +14.6 ps
top    +40.1 ps         +24.7 ps         +14.7 ps
=====  ===============  ===============  ==========

Nothing missed a target, so the stage changed no cell and the routed
databases came out equal to the frozen ones. The shard's ECO sign-off run
stopped at its frozen check::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The setup margin of the frozen design was kept so that the ECO could win
back what the capacitance takes (specification, section "Setup margin for
the kit update"). The stage now reads the frozen layout's worst setup
slack with its own rules in the same session, and repairs every end below
it under the new RC.

Runs shard-e2 and top-e2
------------------------

=====  ==========================  ===========  ===========  ========  ==========
level  ends repaired               setup, new   setup after  target    hold at FF
                                   rules                               after
=====  ==========================  ===========  ===========  ========  ==========
shard  3 (cookie engine 1 rounds)  +51.1 ps     +58.3 ps     +60.1 ps  +14.6 ps
top    34 (mixer, verdict word)    +24.7 ps     +37.6 ps     +40.1 ps  +14.7 ps
=====  ==========================  ===========  ===========  ========  ==========

These are the flow's extracted figures. The repair reached its target
before routing (59.0 ps in the shard, 40.1 ps at the top) and lost 1 to
3 ps in the incremental routing of the changed nets. No end needed a hold
cell, and neither level had a slew or capacitance miss under the new RC.

The changes, from ``make eco-change-report``, which compares the frozen
and the ECO DEF of each level, agree with the stage's own count and with
the sign-off command's frozen check:

=====  =====  =======  ==========  =======  =====  ==============
level  added  resized  Vt-swapped  removed  moved  nets rerouted
=====  =====  =======  ==========  =======  =====  ==============
shard  0      8        0           0        1      42
top    0      30       20          0        6      139
=====  =====  =======  ==========  =======  =====  ==============

Of the shard's eight, three were sized up on the paths, four sized down
off them (two ``BUFx3`` became ``HB1xp67``), and one changed size and
flavour. The top's 20 swaps are RVT cells on the mixer's paths taken to
LVT. SLVT stays at 0% at both levels, since the flow's libraries are RVT
and LVT. The stage's net count is smaller (24 and 178 nets opened for the
router), because the router also rewired neighbours of the opened nets at
the shard, and at the top some opened nets came out on their old tracks.

Sign-off, worst paths
---------------------

=====================  =============================================  ========  =================================================
run                    worst setup path at SS                         slack     worst hold at FF
=====================  =============================================  ========  =================================================
shard-r12 (frozen)     engine 1 ``state_v0[2]`` to ``state_v0[57]``   +68.6 ps  +10.6 ps, ``table_write_data[4]`` to way 3 SRAM
shard-e2 (ECO)         ``req_data[303]`` to ingress slot 3            +66.9 ps  +9.6 ps, the same path
top-r16 (frozen)       mixer ``lane_state[19]`` to ``mixed_v0[16]``   +48.9 ps  +9.5 ps, mixer ``request_word[361]`` to dispatch
top-e2 (ECO)           mixer ``lane_state[400]`` to ``mixed_v3[25]``  +48.8 ps  +10.3 ps, the same path
=====================  =============================================  ========  =================================================

The sign-off command reads the new capacitance as a smaller loss than the
flow's extraction does (1.7 ps on the shard's worst path, against 9 ps),
and the repaired engine path is no longer the shard's worst.

Both ECO levels read SIGNOFF PASS in their whole runs, with the frozen
check's figures as above, and flat timing of the ECO's levels (run
flat-e2) passes in both modes at every corner, hold +10.2 ps at FF. The
project's target checks pass on the ECO layouts. The new capacitance adds
3.0 ps of clock insertion in the shard (its views follow within 1%) and
7.5 ps at the top, and the top's port registers spread 1.8 ps more
(21.1 ps against 30 ps). Utilization stays at 51.45%, and every SRAM and
shard stands where the frozen layout put it. The excerpts are in
``signoff_excerpts.rst``.

ECO of release 1.1's layouts (runs shard-e3 and top-e3)
-------------------------------------------------------

``make freeze`` copied the layouts of shard-s10 and top-t18 to
``build/frozen``, and ``make eco eco-layouts`` ran the ECO stage on them
unchanged, the shard first and the top on the shard's new views. The
banned-cell and origin checks pass (no banned cell among 95,483 and
161,771 instances, every SRAM and shard where the frozen layouts put
them), and the whole step took 4 min 52 s.

=====  =====  =======  ==========  =======  =====  =============  ====================
level  added  resized  Vt-swapped  removed  moved  nets rerouted  setup at SS (flow)
=====  =====  =======  ==========  =======  =====  =============  ====================
shard  0      7        2           0        2      66             +65.3 frozen, +57.1
top    1      25       2           2        10     824            +46.7 frozen, +43.9
=====  =====  =======  ==========  =======  =====  =============  ====================

The counts are those of ``make eco-change-report``. The stage itself
opened 25 nets in the shard and 90 at the top, and the router laid more
of their neighbours again at the top. The flow's hold at FF after the
ECO is +13.3 ps in the shard and +11.7 ps at the top. The ECO's whole
sign-off runs, flat timing and target checks of these layouts were not
run yet.

The ECO shard's whole run on shard-e3 (run shard-e4, ``--record``) read
SIGNOFF FAIL on one check: its configuration ``signoff/syn_shard_eco.toml``
still gave every port a least input delay of 0, so the sdc check failed
on the 40 ps of the request inputs (21 of 23 items). Every other check
passed: setup +57.0 ps at SS, hold +11.7 ps at FF, frozen check, power
53.10 mW, DRC and LVS clean. The configuration now carries the same
entries as the frozen shard's, and the run is to be made again. Its
figures were not kept in ``signoff.csv``.

ECO of the top's slew repair (runs shard-e5 and top-e5)
-------------------------------------------------------

Once the top was laid again as top-t19 (``top_route.rst``), ``make freeze
eco eco-checks eco-layouts`` copied the layouts of shard-s10 and top-t19 to
``build/frozen`` and ran the same ECO stage on them, in 2 min 46 s. The
shard's frozen layout is that of shard-s10 as before, so shard-e5 has the
DEF of shard-e3. The banned-cell and origin checks pass (no banned cell
among 95,480 and 161,779 instances).

=====  =====  =======  ==========  =======  =====  =============  ====================
level  added  resized  Vt-swapped  removed  moved  nets rerouted  setup at SS (flow)
=====  =====  =======  ==========  =======  =====  =============  ====================
shard  0      7        2           0        2      66             +65.3 frozen, +57.1
top    0      27       2           2        11     850            +46.7 frozen, +36.5
                                                                  before repair, +43.6
=====  =====  =======  ==========  =======  =====  =============  ====================

The counts are those of ``make eco-change-report``; the stage opened 25
nets in the shard and 99 at the top. The flow's hold at FF after the ECO
is +13.3 ps in the shard and +11.4 ps at the top, and its limit report of
the ECO top is empty. Partial sign-off runs of the ECO levels read: the
shard's sdc, slack and electrical checks pass (setup +57.0 ps at SS, hold
+11.7 ps at FF), which clears the miss of shard-e4, and the top's
placement, electrical and slack checks pass (setup +56.4 ps, hold
+13.4 ps). ``make eco-check-targets`` passes on both ECO layouts (shard
insertion 211.5 ps against its view's 215.1 ps, port registers within
13.7 ps, clock slew 48.6 ps at TT), and the scan shift through all eight
chains and the four-state reset check pass on the ECO netlists.

Whole runs shard-e6 and top-e6, and flat timing flat-e6
-------------------------------------------------------

A clean checkout's ``make signoff`` at commit ``2d6de37`` rebuilt the
ECO layouts with the same counts as shard-e5 and top-e5 and judged them:
both whole runs read SIGNOFF PASS, the frozen check finding no change to
the outline, pins, SRAMs or shards (shard-e6: setup +57.0 ps at SS, hold
+11.7 ps at FF, 53.10 mW; top-e6: setup +56.4 ps, hold +13.4 ps,
444.65 mW, levels check on shard-e6's report).

Flat timing of the ECO levels (flat-e6, on the two whole runs'
extraction) meets setup at every corner (+50.2 ps at SS) and hold in
functional mode (+12.3 ps at FF), but misses hold in shift mode at FF on
two paths: ``u_shard2/u_ring_node.cmd_data[119]`` to
``u_shard2/u_ring_cross.data[119]`` by 0.4 ps (launch on ``ring_clk`` at
282.4 ps, capture on ``clk`` at 336.4 ps) and the same path of shard 3 by
less than 0.05 ps. The frozen levels meet these paths by +1.3 ps, and the
unit's mean ``clk`` arrival rises from 490.3 to 500.0 ps with the new
capacitance.

Two readings of the cause. First, the ECO stage's retuning of the
shift-mode clock pins removed the delay cells that the frozen top had
put before the ``ring_clk`` pins of shards 2 and 6
(``shift_balance_2_tune_022741`` and ``shift_balance_6_tune_022745``, the
stage's two removed cells), because on the ECO views their skew read past
5 ps the other way. A probe of the same stage that leaves the pins as
frozen kept both cells, but its flat timing in shift mode at FF on the
flow's extraction read +2.4 ps against +3.7 ps for the ECO layout as made,
so keeping the cells is no fix. Second, the flow's extraction of the ECO
top reads this hold about 4 ps better than the sign-off extraction, so
the stage's hold repair, which works on its own extraction, saw no miss.
A fix needs hold margin on these crossings inside the shard or a tighter
shift-pin aim at the top; neither was made in this release, and the miss
is listed in ``signoff/pending``.

After the release, the shard alone was found to keep 33 ps of hold on
the 131 paths from the ring node into the crossing and 42.5 ps on the
one path back, while the top's pins stand about 75 ps apart over both
directions at FF (late against early), so no shift-pin aim at the top
can mend both. A trial shard whose repair allows ``ring_clk`` 30 ps
either way (shard-s17, with top-t20 and the ECO runs shard-e7 and
top-e7) meets the paths by +8.0 ps after the ECO in flat timing
(``shard_route.rst``, "Fourth round"). Its first top ECO stopped on a
guide of a net that the top's last repair had removed, which the ECO
stage now leaves out; on release 1.1's layouts that changes nothing.
