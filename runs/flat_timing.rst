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

Run flat-r14
------------

Run flat-r14 times top-r14 with shard-r8 in the same way. Both causes are
mended, and every session passes.

The top's clock tree steps now bring the two clock pins of each shard
level in shift mode (top route record). Counted as the clk pin's late
arrival less the ring_clk pin's early one, the skew at the pins fell from
36 to 43 ps to 4 to 13 ps at FF, and the command word from the ring node
to the crossing meets hold in every shard at FF in shift mode, by +7.0 ps
in shard 0 (skew 12.5 ps) and +11.6 ps in shards 1 and 5, where flat-r5
missed by 21.4 ps.

The flat run now counts the port budgets from the top's own registers,
as sign-off does. Sign-off times the top with the shards as Liberty cells,
so its mean clock arrival covers only the top's registers.
``scripts/flat_timing.tcl`` reads the SDC's ``at_mean_arrival`` as a
procedure of its own that takes the top register nearest the mean of the
top's registers, leaving out every register inside a block instance, and
the log gives that mean and the register (clk 668.0 ps over 9,410
registers at SS). The register can differ from the one that sign-off
names, because many registers lie within a fraction of a ps of the mean.
``verdict_ready`` into ``u_east.verdict_valid`` now meets hold at every
corner (+23.0 ps at FF in shift mode).

=====  ======  ==========  ==========  ==============================================
mode   corner  setup (ps)  hold (ps)   worst hold end
=====  ======  ==========  ==========  ==============================================
func   SS      +31.2       +36.5       ``req_data[405]`` to ``u_ingress.in_word[369]``
func   TT      +179.2      +18.0       ``u_ingress.skid_head[332]`` to
                                       ``u_mixer.first_word[332]``
func   FF      +238.9      +2.0        as func TT
shift  SS      +3532.6     +37.3       as func SS
shift  TT      +4344.8     +18.0       as func TT
shift  FF      +4722.5     +2.0        as func TT
=====  ======  ==========  ==========  ==============================================

Every net carried parasitics and no endpoint was unconstrained. The paths
that cross a shard's boundary meet hold by +94.0 ps inward and +29.8 ps
outward at FF. The worst hold at FF is the top's own (+2.0 ps, the same as
its sign-off). The shard's parasitics and netlist are those of its
sign-off export of shard-r8, and the top's those of top-r14, both written
by ``signoff run ... --only parasitics``. Run flat-r7 on top-r7 had
passed as well (+4.2 ps hold at FF).

Run flat-r15
------------

Run flat-r15 times top-r15 with shard-r11, from the netlists and
parasitics that their sign-off runs exported, in the same way as flat-r14.
Every session passes, with every net annotated and no endpoint
unconstrained.

=====  ======  ==========  ==========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  ==========
func   SS      +48.8       +40.6
func   TT      +179.4      +21.7
func   FF      +244.4      +9.4
shift  SS      +3362.7     +40.6
shift  TT      +4236.3     +21.7
shift  FF      +4688.6     +9.4
=====  ======  ==========  ==========

Runs flat-r16 and flat-e2
-------------------------

Run flat-r16 repeats flat-r15 on the exports of the whole runs shard-r12
and top-r16, the signed-off frozen design, and gives the same figures at
every mode and corner. Run flat-e2 (``make eco-flat-timing``) times the
ECO's levels from the exports of shard-e2 and top-e2, whose parasitics
come from the kit update's extraction rules. Every session of both runs
passes, with every net annotated and no endpoint unconstrained.

=====  ======  ===================  ===================
mode   corner  flat-r16 (ps)        flat-e2 (ps)
               setup / hold         setup / hold
=====  ======  ===================  ===================
func   SS      +48.8 / +40.6        +48.9 / +42.0
func   TT      +179.4 / +21.7       +176.9 / +22.8
func   FF      +244.4 / +9.4        +242.2 / +10.2
shift  SS      +3362.7 / +40.6      +3305.3 / +42.0
shift  TT      +4236.3 / +21.7      +4199.9 / +22.8
shift  FF      +4688.6 / +9.4       +4663.6 / +10.2
=====  ======  ===================  ===================

Runs flat-t15 and flat-t18
--------------------------

These time the layouts of release 1.1 so far: the shard of shard-s10
from the export and parasitics of its whole run shard-r13, and the top of
top-t15 and top-t18 from the export and parasitics of a parasitics run of
the sign-off command on each (``make flat-timing FLAT_TOP_NETLIST=...
FLAT_TOP_PARASITICS=...``). Flat timing now also gives the mean ``clk``
arrival over every register of the unit at SS, and fails above 450 ps.
Every net was annotated and no endpoint was unconstrained.

=====  ======  ===================  ===================
mode   corner  flat-t15 (ps)        flat-t18 (ps)
               setup / hold         setup / hold
=====  ======  ===================  ===================
func   SS      +52.9 / +37.4        +58.1 / +37.4
func   TT      +168.8 / +22.9       +175.3 / +22.9
func   FF      +229.0 / +11.5       +237.8 / +11.5
shift  SS      +2687.3 / +37.4      +2693.0 / +37.4
shift  TT      +3754.0 / +18.4      +3757.2 / +15.7
shift  FF      +4313.9 / -0.2       +4316.8 / +1.3
=====  ======  ===================  ===================

In flat-t15 two paths of the command word from the ring node into the
crossing of shards 2 and 6 missed hold in shift mode at FF (-0.2 ps, 0.4 ps
in all). In flat-t18 the ``ring_clk`` pins come 4 ps later, and every
session meets setup and hold. Both fail the insertion limit at func SS:
490.5 ps (flat-t15) and 490.3 ps (flat-t18) over 75,122 registers, against
571.8 ps for the layouts of release 1.0 timed the same way. The paths that
cross a shard's boundary meet hold by +47.6 ps (flat-t15) and +48.0 ps
(flat-t18) inward and +32.8 and +32.3 ps outward at FF in functional
mode, so the request inputs' least delay of 40 ps holds with the margin
that the shard keeps.

Run flat-r18
------------

This times the layouts of release 1.1, the shard of shard-s10 and the top
of top-t19, from the exports and parasitics of the whole runs shard-r14
and top-r18, as a clean checkout's ``make signoff`` ran it. Every net was
annotated and no endpoint was unconstrained.

=====  ======  ===================  ============================
mode   corner  setup / hold (ps)    crossing hold in / out (ps)
=====  ======  ===================  ============================
func   SS      +58.3 / +37.4        +113.8 / +81.5
func   TT      +176.4 / +22.9       +74.6 / +53.3
func   FF      +238.6 / +11.5       +48.0 / +32.3
shift  SS      +2693.0 / +37.4      +113.8 / +81.5
shift  TT      +3757.2 / +15.7      +74.6 / +53.3
shift  FF      +4316.8 / +1.3       +48.0 / +32.3
=====  ======  ===================  ============================

Every session meets setup and hold. The session at func SS fails the
insertion limit: the mean ``clk`` arrival is 490.3 ps over 75,122
registers (487.7 ps over the shards' 65,712, 508.7 ps over the top's
9,410), and the mean ``ring_clk`` arrival 509.3 ps over 1,396, so ``make
flat-timing`` exits with a failure. The figures equal those of flat-t18
within 1 ps: the top's slew repair changed four cells on the request bus.

Runs flat-r19 and flat-e7 (trial)
---------------------------------

These time the trial layouts of the wider shift-mode crossing budget in
the shard (shard-s17 with top-t20, and their ECO shard-e7 with top-e7,
``shard_route.rst``, "Fourth round"), from the exports and parasitics of
the sign-off command's ``--only parasitics`` runs on each level. Every
net was annotated and no endpoint was unconstrained.

=====  ======  ====================  ====================  ====================  ====================
mode   corner  flat-r19 setup /      flat-r19 crossing     flat-e7 setup /       flat-e7 crossing
               hold (ps)             hold in / out (ps)    hold (ps)             hold in / out (ps)
=====  ======  ====================  ====================  ====================  ====================
func   SS      +52.4 / +33.4         +134.3 / +74.1        +44.1 / +34.0         +137.6 / +78.9
func   TT      +178.5 / +22.1        +91.6 / +48.2         +173.1 / +22.5        +93.0 / +51.1
func   FF      +238.4 / +14.0        +62.8 / +28.6         +235.4 / +14.2        +63.4 / +30.9
shift  SS      +2773.2 / +33.4       +134.3 / +74.1        +2708.8 / +34.0       +137.6 / +78.9
shift  TT      +3810.2 / +15.3       +91.6 / +48.2         +3768.0 / +17.8       +93.0 / +51.1
shift  FF      +4350.5 / +7.1        +62.8 / +28.6         +4319.4 / +8.0        +63.4 / +30.9
=====  ======  ====================  ====================  ====================  ====================

Every session meets setup and hold, the shift-mode sessions at FF by
+7.1 and +8.0 ps, where flat-r18 read +1.3 ps and flat-e6 missed by 0.4
ps; the worst shift-mode hold path is now a top input into the ring head.
Both fail the insertion limit at func SS (492.2 and 502.0 ps). These
layouts are in no release.

Runs flat-r20 and flat-e8 (trial)
---------------------------------

The same on shard-s19 (the crossing budget of shard-s17 and scan chains
in clock order) with top-t21, and their ECO shard-e8 with top-e8:

=====  ======  ====================  ====================  ====================  ====================
mode   corner  flat-r20 setup /      flat-r20 crossing     flat-e8 setup /       flat-e8 crossing
               hold (ps)             hold in / out (ps)    hold (ps)             hold in / out (ps)
=====  ======  ====================  ====================  ====================  ====================
func   SS      +34.3 / +33.4         +122.8 / +85.7        +25.8 / +34.9         +123.2 / +90.4
func   TT      +151.7 / +20.3        +82.0 / +54.2         +145.7 / +21.6        +83.2 / +58.2
func   FF      +210.3 / +10.3        +55.7 / +28.8         +204.9 / +11.3        +56.3 / +31.7
shift  SS      +2761.8 / +29.6       +122.8 / +85.7        +2699.5 / +34.2       +123.2 / +90.4
shift  TT      +3798.7 / +16.7       +82.0 / +54.2         +3758.1 / +20.2       +83.2 / +58.2
shift  FF      +4339.5 / +8.5        +55.7 / +28.8         +4310.4 / +11.3       +56.3 / +31.7
=====  ======  ====================  ====================  ====================  ====================

Every session meets setup and hold, but the mean ``clk`` arrival is
511.5 ps (523.0 ps after the ECO), and setup at SS is 24 ps lower than
in flat-r19, because the top of top-t21 converged otherwise. These
layouts are in no release.

Runs flat-r21 and flat-e9
-------------------------

The same on the layouts of the request-handling mends, shard-s22 with
top-t24 and their ECO shard-e10 with top-e10, on the extraction of the
whole runs shard-r18, top-r20, shard-e13 and top-e13
(``request_mends.rst``):

=====  ======  ====================  ====================
mode   corner  flat-r21 setup /      flat-e9 setup /
               hold (ps)             hold (ps)
=====  ======  ====================  ====================
func   SS      +54.2 / +39.2         +47.6 / +40.1
func   TT      +170.2 / +24.6        +164.7 / +25.3
func   FF      +231.4 / +7.6         +224.5 / +7.5
shift  SS      +3427.1 / +39.2       +3369.0 / +40.1
shift  TT      +4272.8 / +22.4       +4234.6 / +25.3
shift  FF      +4732.4 / +7.6        +4705.5 / +7.5
=====  ======  ====================  ====================

Every session meets setup and hold, and the shift-mode hold at FF that
flat-e6 missed by 0.4 ps is met by +7.5 ps after the ECO. Both runs fail
only the insertion item: the mean ``clk`` arrival is 508.2 ps over
75,690 registers (shards 506.4 ps, top 520.8 ps) and 518.5 ps after the
ECO, against 450 ps.
