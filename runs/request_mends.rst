Request-handling mends: layouts and sign-off
============================================

These runs lay out the shard after four mends to its request handling
and the shift-mode crossing budget of trial shard-s17, and lay the top
again on the new shard's views. The mends are those of the
specification's "Slot schedule", "Request handling" and "Time" sections:
a request is dropped as in flight only if its key is still held at its
compare edge, the aging walk is paced by the tick, a reserved second pass
waits for room in the decrement queue instead of going stateless, and
second passes follow the order of the first passes. Each layout took 4 to
5 minutes from synthesis to views at 4 threads, and each top about 6
minutes, in this checkout.

Four layouts
------------

The RTL changed twice after the first layout, and an outline was tried
once, so four shards and tops were made:

- shard-s20 and top-t22 carry the first form of the mends. The bench's
  new order check then found the cookie unit still serving a held MAC
  behind a younger job's, because an engine loads its next job at the
  edge that writes its MAC, so ranking engines by their last load was
  wrong. The unit now gives each job a sequence number at load and
  serves the finished MAC whose number is next.
- shard-s21 and top-t23 carry that fix. The sign-off command's mutant
  check then failed before drawing any mutant: on the RTL as read for
  the mutants, the quota and backpressure runs gave a second pass of the
  wrong entry, while the same bench passed on the RTL. Reverting one
  file at a time located it in the second-pass queue, and the read-back
  netlist showed the cause: the queue's variable part-select write comes
  back as a part-select with a negative start, which the bench's
  simulator does not treat as a shift. The queue now keeps one register
  a place, loaded when the tail names it, and the bench passes on both.
- shard-s22 and top-t24 carry both. The shard's outline, derived from
  the synthesized area as in every earlier layout, grew to 113.292 by
  246.780 um, and the top's die to 534.708 by 545.130 um. These are the
  layouts that were judged (below).
- shard-s23 and top-t25 kept release 1.1's outline instead (a fixed core
  of 110.862 by 243.810 um in the shard's settings), so that the shard
  and the top would keep their footprint and pins. The routed shard was
  at 51.48% utilization, within the target of 52%, but its whole run
  shard-r17 failed the static drop check on VSS: 1.41% against 1%,
  9.84 mV at two clock region buffers (``clk_region_48_buffer`` and
  ``clk_region_49_buffer``) that the tree put on one rail at the west end
  of a row beside the middle SRAM column (56.3, 94.0 um). Every other
  check of that run passed. The derived outline was taken back rather
  than a new placement rule for the tree's buffers tried, because
  shard-s22 had passed every check of its whole run.

Every layout and ECO routed with no router marker and no edge over
capacity. The figures are the flow's final timing (SS setup, FF hold in
functional mode for the shard and the worse mode for the top),
``scripts/hold_cells_by_endpoint.tcl``,
``scripts/count_instances_by_class.tcl`` and ``make top-cell-table``:

======================================  =========  =========  =========  =========  =========
figure                                  shard-s10  shard-s20  shard-s21  shard-s22  shard-s23
======================================  =========  =========  =========  =========  =========
setup at SS, flow (ps)                  +65.3      +60.6      +57.6      +63.5      +62.6
hold at FF, flow (ps)                   +13.1      +13.2      +12.0      +13.5      +13.5
top setup at SS, flow (ps)              +46.7      +33.6      +49.5      +50.1      +35.4
top hold at FF, flow (ps)               +9.9       +13.5      +10.5      +3.9       +10.1
hold cells                              1,753      2,231      n/r        2,143      2,191
of them on scan hops                    613        601        n/r        573        653
of them on ports                        404        352        n/r        536        486
of them at SRAM inputs                  87         77         n/r        117        106
of them on other paths                  638        1,201      n/r        917        946
registers                               8,361      n/r        n/r        8,432      8,432
cells without taps                      33,659     n/r        n/r        33,821     33,714
cell area (um2)                         5,344.6    n/r        n/r        5,385.9    5,372.1
top hold cells                          1,746      n/r        n/r        1,758      1,435
top cells without taps                  41,986     n/r        n/r        42,235     40,958
======================================  =========  =========  =========  =========  =========

The mends add 71 registers (the second-pass queue, the issue register's
match vector, the job sequence numbers and the walk's owed visits). The
top's power feed list (a generated file, ``make top-power-sources``)
follows the top's die and was written again for each outline, with the
same feed points. The crossing budget of shard-s17 raised the hold cells
into ``u_ring_cross`` as in that trial (393 in shard-s20 and 295 in
shard-s22, against 182 in shard-s10). The other rise is inside the
cookie unit: 600 hold cells on paths into ``u_cookie`` in shard-s20 and
438 in shard-s22, against 261 in shard-s10, of them 363 and 241 into the
engines' SipRound state registers from the same engines' registers. The
mends do not change the engines' round logic, and why these paths need
more hold cells than in shard-s10 was not traced. The hold-cell target
of release 1.1 (1,634) is not met, as before. The top of shard-s22
(top-t24) holds 1,758 hold cells and 2,762 repair buffers on the request
bus (2,855 in top-t19). Top-t25, on the views of shard-s23, came out with
1,435 hold cells but 14.7 ps less setup margin in the flow than top-t24,
which again shows the top flow's sensitivity to its shard's views.

ECO of the new layouts (runs shard-e10, top-e10, shard-e12 and top-e12)
-----------------------------------------------------------------------

``make freeze eco eco-checks eco-layouts`` ran the ECO stage unchanged
on shard-s22 and top-t24 (shard-e10, top-e10) and then on shard-s23 and
top-t25 (shard-e12, top-e12), the shard first and the top on the shard's
new views. The counts are those of ``make eco-change-report``, with the
nets that the stage opened in brackets; the setup column gives the
flow's extracted timing of the frozen layout, then under the new rules
before and after repair:

=========  =====  =======  ==========  =====  ============  ======================
run        added  resized  Vt-swapped  moved  nets          setup at SS (flow, ps)
=========  =====  =======  ==========  =====  ============  ======================
shard-e10  0      0        0           0      103 (0)       +63.5, n/r, +52.9
top-e10    0      28       5           5      445 (104)     +50.1, n/r, +47.6
shard-e12  0      46       7           8      230 (152)     +62.6, +54.4, +55.0
top-e12    0      15       0           4      42 (50)       +35.4, +26.2, +35.8
=========  =====  =======  ==========  =====  ============  ======================

No cell was removed. In shard-e10 the stage's setup repair reached the
frozen worst slack without a change. On top-t25 the stage left out the
routing guides of 2 nets that the database lacks, as it is written to
(the cause was not looked into for this layout). The flow's hold at FF
after the ECO is +14.1 ps in shard-e10 and +3.3 ps at the top (shift
mode). The banned-cell and origin checks pass on both pairs (no banned
cell among 98,253 and 160,884 instances of the frozen layouts of
shard-s22 and top-t24). The layouts judged are those of shard-e10 and
top-e10, rebuilt from the frozen shard-s22 and top-t24 with the same
counts after shard-s23 was dropped.

The ECO checks compare the scaled extraction on nets that lie mostly on
one layer. The new shard has no net of 20 um or more that lies 90% on
M2, so that comparison failed for want of a sample. The top has 126 such
nets (and the only M7 nets), so the top's comparison now runs in the ECO
checks too and covers M2 and M7, and the shard covers M3 to M6. Both
pass, with every layer's median within 0.25% of its factor.

Whole runs (shard-r16 to shard-r18, shard-e11, shard-e13, top-r20, top-e13)
-----------------------------------------------------------------------------

All whole runs were made in this checkout with ``--record``, one make
target at a time in the order that ``make signoff`` takes. Shard-r16 (on
shard-s22) and shard-e11 (on shard-e10) judged the testbench before its
last two steps and read SIGNOFF PASS; the tops' runs on that testbench
were stopped for the outline trial. Shard-r17 judged shard-s23 on the
final testbench and failed the static drop check only (above). Shard-r18,
top-r20, shard-e13 and top-e13 judged shard-s22, top-t24, shard-e10 and
top-e10 on the final testbench and read SIGNOFF PASS; the top's levels
checks read shard-r18's and shard-e13's reports on the same GDS. Their
lines are in ``signoff_excerpts.rst``.

=================================  =========  =========  =========  =========
figure                             shard-r18  shard-e13  top-r20    top-e13
=================================  =========  =========  =========  =========
setup at SS (ps)                   +72.5      +62.7      +57.9      +58.7
hold at FF (ps)                    +7.1       +7.0       +13.3      +13.0
power (mW)                         53.12      53.28      443.7      445.5
clock network power (mW)           3.46       3.51       3.67       3.74
cell area (um2)                    5,385.9    5,385.9    6,618.3    6,618.6
static drop, worst rail            0.82%      0.83%      1.66%      1.67%
mutants caught, all / control      28 / 20    28 / 20    30 / 20    30 / 20
lines and branches covered         100%,      100%,      100%,      100%,
                                   99.74%     99.74%     99.79%     99.79%
=================================  =========  =========  =========  =========

The shard's hold slack at FF is 3.8 ps below release 1.1's (+10.9 ps),
and both survivors of its mutant draw, 11 and 26, are the equivalent
ones of earlier releases. Release 1.1's survivor 8, which changed the
order of the cookie unit's round robin, has no counterpart, since the
unit now serves MACs in job order. The control mutants
that survived the first draws of these RTL versions, a place of the
second-pass queue that loads in every cycle (109, at the top) and an
inverted read flag of the pass in decide (103, in the shard), are caught
by two steps added to the testbench for them: the backpressure run's
"pass queue" and the maintenance run's "busy sets". Each was seen to fail
with a hand-made copy of its mutant and to pass on the RTL.

Flat timing (runs flat-r21 and flat-e9)
---------------------------------------

``make flat-timing`` and ``make eco-flat-timing`` on the whole runs'
extraction meet setup and hold in both modes at every corner: setup
+54.2 ps at SS and hold +7.6 ps at FF frozen, +47.6 and +7.5 ps after the
ECO, with the shift-mode crossing into the ring crossing met, where
release 1.1's ECO levels missed it by 0.4 ps. Both fail the insertion
item: the unit's mean ``clk`` arrival is 508.2 ps (shards 506.4 ps, top
520.8 ps, over 75,690 registers) and 518.5 ps after the ECO, against the
target of 450 ps (490.3 ps in release 1.1). ``make check-targets-shard
check-targets-top`` and ``make eco-check-targets``, the scan shift of
every chain and the four-state reset check of the netlists pass on both
designs.

Not done
--------

No release run (``--release``) and no clean checkout's ``make signoff``
judged these layouts.
