Sign-off report excerpts
========================

Lines of the sign-off command's whole runs that the README cites, one line
a check with its items, and the project's own checks of the same layouts.
The lines are those of each run's log, without their times; in the runs of
the clean checkout the lock line's reason, which names the lock's place on
the machine, is given in brackets in other words.

Release 1.1: shard, whole run shard-r14
---------------------------------------

Made by a clean checkout's ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` at commit ``2d6de37`` on the layout of shard-s10
as that run rebuilt it. It wrote its figures to ``signoff.csv``, and they
equal those of shard-r13. The lock check had nothing to compare, because
that checkout stood outside the folder that holds the lock; the release
run below compared it.

Verdict: SIGNOFF PASS. Figures: setup +63.8 ps at SS, hold +10.9 ps at FF,
static drop 0.70% (VSS), clock slew 45.5 ps at TT, port register skew
22.3 ps as the command counts it, utilization 51.37%, cell area
5,344.6 um2, power 52.95 mW, mutants 90.0% (27 of 30, control 95.0%)::

   N/A   lock         [no lock found beside that checkout], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_shard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.1: top, whole run top-r18
-----------------------------------

Made by the same clean checkout's ``make signoff`` on the layout of
top-t19 on the shard of shard-s10; its levels check read shard-r14's
report on the same GDS. It wrote its figures to ``signoff.csv``.

Verdict: SIGNOFF PASS. Figures: setup +58.5 ps at SS, hold +13.0 ps at FF,
static drop 1.66% (VSS), clock slew 33.6 ps at TT, cell area 6,629.1 um2,
power 442.9 mW with the eight shards at 52.95 mW each, mutants 100% (30
of 30, control 100%), DRC and LVS clean::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [no lock found beside that checkout], so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    8 of 8 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_admit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Release 1.1: release run of the shard
-------------------------------------

``signoff run signoff/syn_shard.toml --release`` in this checkout on the
same layout (flow and configurations of commit ``2d6de37``). Its record
check read the ``syn_shard`` rows of ``signoff.csv``, written by shard-r13,
which shard-r14 wrote again unchanged::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed
   SIGNOFF PASS syn_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1: release run of the top
-----------------------------------

``signoff run signoff/syn_admit.toml --release`` in this checkout on the
layout of top-t19, its record check against top-r18's figures in
``signoff.csv`` and its levels check on shard-r13's report for the same
shard GDS::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    8 of 8 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed
   SIGNOFF PASS syn_admit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1: ECO shard, whole run shard-e6
------------------------------------------

Made by the clean checkout's ``make signoff`` on the ECO layout of the
shard (shard-e5's counts). It wrote its figures to ``signoff.csv``; a run
of the same configuration in this checkout wrote the same figures.

Verdict: SIGNOFF PASS. Figures: setup +57.0 ps at SS, hold +11.7 ps at FF,
static drop 0.72% (VSS), cell area 5,344.6 um2, power 53.10 mW, frozen
check with no change::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [no lock found beside that checkout], so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_shard_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Release 1.1: ECO top, whole run top-e6
--------------------------------------

Made by the clean checkout's ``make signoff`` on the ECO layout of the top
(top-e5's counts), its levels check on shard-e6's report. It wrote its
figures to ``signoff.csv``.

Verdict: SIGNOFF PASS. Figures: setup +56.4 ps at SS, hold +13.4 ps at FF,
static drop 1.66% (VSS), clock slew 34.5 ps at TT, cell area
6,629.6 um2, power 444.65 mW, mutants 100%, frozen check with no change,
DRC and LVS clean::

   N/A   lock         [no lock found beside that checkout], so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_admit_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Release 1.1: release run of the ECO shard
-----------------------------------------

``signoff run signoff/syn_shard_eco.toml --release`` in this checkout,
its record check against the ``syn_shard_eco`` rows of ``signoff.csv``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  macros       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed
   SIGNOFF PASS syn_shard_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1: release run of the ECO top
---------------------------------------

``signoff run signoff/syn_admit_eco.toml --release`` in this checkout,
its record check against top-e6's figures in ``signoff.csv`` and its
levels check on the report of the ECO shard's whole run in this checkout,
which equals shard-e6's::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed
   SIGNOFF PASS syn_admit_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.1: shard, whole run shard-r13
---------------------------------------

The layout is that of run shard-s10 (the new clock tree, a least delay
of 40 ps on the request inputs), rebuilt by ``make`` in this checkout
with the same DEF. The run wrote its figures to ``signoff.csv``
(``--record``), so its record check compared nothing.

Verdict: SIGNOFF PASS. Figures: setup +63.8 ps at SS, hold +10.9 ps at FF,
static drop 0.70% (VSS), clock slew 45.5 ps at TT, port register skew
13.0 ps at SS, cell area 5,344.6 um2, power 52.95 mW, coverage 100.0% of
lines and 99.7% of branches, mutants 90.0% (27 of 30, control 95.0%)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1: top, whole run top-r17
-----------------------------------

The layout is that of run top-t18 on the shard of shard-s10, rebuilt by
``make`` in this checkout with the same DEF. Its levels check reads
shard-r13's report. It was run with ``--record``, and since it failed,
its figures were not kept in ``signoff.csv``.

Verdict: SIGNOFF FAIL on one item of the electrical check, the slew at
``rebuffer3733/A`` (a repair inverter, ``CKINVDCx16``), 329 ps against
320 ps at SS, 327 ps at TT and 334 ps at FF in both modes. Figures: setup
+58.4 ps at SS, hold +13.0 ps at FF, cell area 6,629.4 um2, power 442.9 mW
with the eight shards at 52.95 mW each, DRC on 594 windows and LVS clean::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL syn_admit (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Shard, whole run shard-r12
--------------------------

The layout is that of run shard-r11, rebuilt by ``make`` from the
committed files: the DEF's content stamp was unchanged, so its GDS was
not made again, and the GDS that this run judged has the SHA-256 that
top-r15 read (``18a77566``). It is judged whole with the testbench's
full-table step, which came after shard-r11's own run.

Verdict: SIGNOFF PASS. Figures: setup +68.6 ps at SS (worst over modes and
corners), hold +10.6 ps at FF, static drop 0.62% (VSS), 0 DRC violations,
utilization 51.45%, power 51.4 mW, coverage 100.0% of lines and 99.7% of
branches, mutants 90.0% (27 of 30, control 95.0%)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Top, whole run top-r16
----------------------

The layout is that of run top-r15 on the shard of shard-r11 (DEF SHA-256
``e6c5391e``, the same as top-r15's), judged whole once shard-r12 had
passed. Its levels check reads shard-r12's report.

Verdict: SIGNOFF PASS. Figures: setup +48.9 ps at SS, hold +9.5 ps at FF,
static drop 1.61% (VSS) against 2%, 0 DRC violations, power 429.9 mW with
the eight shards, coverage 100.0% of lines and 99.8% of branches, mutants
96.7% (29 of 30, control 100%)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Shard after the kit-update ECO, whole run shard-e2
--------------------------------------------------

Verdict: SIGNOFF PASS. Figures: setup +66.9 ps at SS, hold +9.6 ps at FF,
static drop 0.64% (VSS), 0 DRC violations, power 51.5 mW, mutants 27 of
30 (control 19 of 20). The frozen check compares the layout with the
frozen shard's: ports, pins, pin order and outline unchanged, 8 cells
resized, 1 moved, none added or removed, 42 nets rerouted::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  macros       7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Top after the kit-update ECO, whole run top-e2
----------------------------------------------

The top's ECO on the shard's ECO views, judged whole once shard-e2 had
passed. Its levels check reads shard-e2's report.

Verdict: SIGNOFF PASS. Figures: setup +48.8 ps at SS, hold +10.3 ps at
FF, static drop 1.61% (VSS), 0 DRC violations, power 431.4 mW, mutants
29 of 30 (control 20 of 20). The frozen check: ports, pins, pin order and
outline unchanged, 50 cells resized (20 of them Vt swaps), 6 moved, none
added or removed, 139 nets rerouted::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared


Project checks of the frozen layouts
------------------------------------

``make check-targets-shard`` (shard-r11) and ``make check-targets-top``
(top-r15)::

   target utilization: PASS 51.45% (at most 52%)
   target port_skew_clk: PASS 7.8 ps (at most 30.0 ps)
   target port_skew_ring_clk: PASS 1.7 ps (at most 30.0 ps)
   target insertion_clk: PASS 225.3 ps (view 223.0 ps, within 10%)
   target insertion_ring_clk: PASS 133.1 ps (view 133.2 ps, within 10%)
   target clock_slew: PASS 34.6 ps (at most 60 ps)

   target channels: PASS 7.938 um (at most 12.0 um)
   target m7_reserved_share: PASS 33.53% (at least 33.33%)
   target m7_stripes_clear: PASS 0 boxes (at most 0)
   target port_skew_clk: PASS 19.3 ps (at most 30.0 ps)
   target port_skew_ring_clk: PASS 17.4 ps (at most 30.0 ps)
   target insertion_clk: PASS 561.8 ps (reported)
   target insertion_ring_clk: PASS 555.3 ps (reported)
   target clock_slew: PASS 29.1 ps (at most 60 ps)

``make scan-shift-shard scan-shift-top CHECK_STAGE=final`` on the same
netlists::

   scan: chain 0 to scan_out[0], 2090 flops traced, 2090 measured, not inverting, 6275 checked, 0 miscompares
   scan: chain 1 to scan_out[1], 2090 flops traced, 2090 measured, not inverting, 6275 checked, 0 miscompares
   scan: chain 2 to scan_out[2], 2090 flops traced, 2090 measured, not inverting, 6275 checked, 0 miscompares
   scan: chain 3 to scan_out[3], 2091 flops traced, 2091 measured, inverting, 6274 checked, 0 miscompares
   scan: 4 chains shifted over 8364 edges
   scan: chain 0 to scan_out[0], 9557 flops traced, 9557 measured, inverting, 28676 checked, 0 miscompares
   scan: chain 1 to scan_out[1], 9558 flops traced, 9558 measured, not inverting, 28675 checked, 0 miscompares
   scan: chain 2 to scan_out[2], 9557 flops traced, 9557 measured, inverting, 28676 checked, 0 miscompares
   scan: chain 3 to scan_out[3], 9558 flops traced, 9558 measured, not inverting, 28675 checked, 0 miscompares
   scan: chain 4 to scan_out[4], 9558 flops traced, 9558 measured, not inverting, 28675 checked, 0 miscompares
   scan: chain 5 to scan_out[5], 9558 flops traced, 9558 measured, not inverting, 28675 checked, 0 miscompares
   scan: chain 6 to scan_out[6], 9558 flops traced, 9558 measured, not inverting, 28675 checked, 0 miscompares
   scan: chain 7 to scan_out[7], 9558 flops traced, 9558 measured, not inverting, 28675 checked, 0 miscompares
   scan: 8 chains shifted over 38232 edges

``make flat-timing`` (run flat-r15) is summarized in ``flat_timing.rst``.

Project checks of the ECO layouts
---------------------------------

``make check-eco-origins`` and ``make check-banned-cells``::

   check_frozen_origins: PASS 6 fakeram_256x128: origin, orientation and status as frozen
   check_frozen_origins: PASS 8 syn_shard, 0 fakeram_256x128: origin, orientation and status as frozen
   check_banned_cells: PASS build/eco/syn_shard/final.def: none of 97,305 instances is banned
   check_banned_cells: PASS build/eco/syn_admit/final.def: none of 165,109 instances is banned

``make eco-check-targets`` (shard-e2, then top-e2)::

   target utilization: PASS 51.45% (at most 52%)
   target port_skew_clk: PASS 7.8 ps (at most 30.0 ps)
   target port_skew_ring_clk: PASS 1.8 ps (at most 30.0 ps)
   target insertion_clk: PASS 228.3 ps (view 226.2 ps, within 10%)
   target insertion_ring_clk: PASS 135.3 ps (view 135.4 ps, within 10%)
   target clock_slew: PASS 35.5 ps (at most 60 ps)
   target slvt_share: PASS 0.00% (at most 25%)

   target channels: PASS 7.938 um (at most 12.0 um)
   target m7_reserved_share: PASS 33.53% (at least 33.33%)
   target m7_stripes_clear: PASS 0 boxes (at most 0)
   target port_skew_clk: PASS 21.1 ps (at most 30.0 ps)
   target port_skew_ring_clk: PASS 17.9 ps (at most 30.0 ps)
   target insertion_clk: PASS 569.3 ps (reported)
   target insertion_ring_clk: PASS 562.2 ps (reported)
   target clock_slew: PASS 30.0 ps (at most 60 ps)
   target slvt_share: PASS 0.00% (at most 25%)

``make eco-change-report``::

   syn_shard, ECO stage:
      added               0
      resized             8
      swapped             0
      removed             0
      nets opened        24
      fill                4 added, 2 removed, 0 changed
   syn_shard, layouts:
      eco_change_report: cells added         0
      eco_change_report: cells resized       8
      eco_change_report: cells swapped       0
      eco_change_report: cells removed       0
      eco_change_report: cells moved         1
      eco_change_report: nets rerouted      42
      eco_change_report: fill 4 added, 2 removed, 0 changed
   syn_admit, ECO stage:
      added               0
      resized            30
      swapped            20
      removed             0
      nets opened       178
      fill               27 added, 13 removed, 18 changed
   syn_admit, layouts:
      eco_change_report: cells added         0
      eco_change_report: cells resized      30
      eco_change_report: cells swapped      20
      eco_change_report: cells removed       0
      eco_change_report: cells moved         6
      eco_change_report: nets rerouted     139
      eco_change_report: fill 27 added, 13 removed, 18 changed

``make eco-netlist-checks`` on the ECO's netlists::

   scan: 4 chains shifted over 8364 edges
   scan: 8 chains shifted over 38232 edges
   xcheck: 1202 core and 109 ring cycles checked, cfg_ready rose at core cycle 903
   xcheck: 2273 core and 207 ring cycles checked, req_ready rose at core cycle 1646

Every chain of both levels shifted with 0 miscompares, with the lengths
and polarities of the frozen netlists, and no control output was unknown
after reset.

``make eco-flat-timing`` (run flat-e2) is summarized in ``flat_timing.rst``.

Release runs
------------

``signoff run --release`` on each level of the frozen and the ECO design,
at commit ``3dd6e4f``, with the testbench's full-table step on every
shard. The verdict lines::

   SIGNOFF PASS syn_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS syn_admit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS syn_shard_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS syn_admit_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equals that of the level's whole run above, except the
simulation time and the top's mutant score, which is 100% (30 of 30)
in both top runs: survivor 3 is caught by the backpressure run. Each run
passed its record check against ``runs/signoff.csv``.

Hand-off read-back
------------------

``make handoff`` read each set's SDC back in a fresh timing session with
the set's netlist and SPEF, a session for each level, mode and corner, and
compared the worst slack with the whole runs' (ps). Frozen set, against
shard-r12 and top-r16:

   =========  =====  ======  ===============  ================  ==============  ===============  ==================
   level      mode   corner  setup, sign-off  setup, read back  hold, sign-off  hold, read back  largest difference
   =========  =====  ======  ===============  ================  ==============  ===============  ==================
   syn_shard  func   SS      68.557           68.557            38.255          38.255           0.000
   syn_shard  func   TT      168.309          168.309           21.306          21.306           0.000
   syn_shard  func   FF      216.619          216.619           10.636          10.636           0.000
   syn_shard  shift  SS      4731.638         4731.642          41.751          41.751           0.004
   syn_shard  shift  TT      4815.893         4815.893          25.409          25.409           0.000
   syn_shard  shift  FF      4850.445         4850.445          10.636          10.636           0.000
   syn_admit  func   SS      48.928           48.928            40.580          40.580           0.000
   syn_admit  func   TT      182.086          182.086           21.741          21.741           0.000
   syn_admit  func   FF      246.803          246.803           9.510           9.510            0.000
   syn_admit  shift  SS      3983.176         3983.176          40.580          40.580           0.000
   syn_admit  shift  TT      4624.558         4624.558          21.741          21.741           0.000
   syn_admit  shift  FF      4828.643         4828.643          9.510           9.510            0.000
   =========  =====  ======  ===============  ================  ==============  ===============  ==================

ECO set, against shard-e2 and top-e2:

   =========  =====  ======  ===============  ================  ==============  ===============  ==================
   level      mode   corner  setup, sign-off  setup, read back  hold, sign-off  hold, read back  largest difference
   =========  =====  ======  ===============  ================  ==============  ===============  ==================
   syn_shard  func   SS      66.850           66.850            39.046          39.046           0.000
   syn_shard  func   TT      165.519          165.519           21.867          21.867           0.000
   syn_shard  func   FF      214.822          214.822           9.628           9.628            0.000
   syn_shard  shift  SS      4713.981         4713.981          41.964          41.964           0.000
   syn_shard  shift  TT      4814.644         4814.644          25.841          25.841           0.000
   syn_shard  shift  FF      4849.474         4849.474          9.628           9.628            0.000
   syn_admit  func   SS      48.825           48.825            41.936          41.936           0.000
   syn_admit  func   TT      178.846          178.846           22.830          22.830           0.000
   syn_admit  func   FF      243.826          243.826           10.327          10.327           0.000
   syn_admit  shift  SS      3937.457         3937.457          41.936          41.936           0.000
   syn_admit  shift  TT      4596.041         4596.041          22.830          22.830           0.000
   syn_admit  shift  FF      4823.282         4823.282          10.327          10.327           0.000
   =========  =====  ======  ===============  ================  ==============  ===============  ==================

Trial after release 1.1: whole runs of the shift-mode crossing trial
--------------------------------------------------------------------

Made in the trial's own checkout (release 1.1's files with the shard's
shift repair constraints of ``trials/shard-s17.diff`` and the ECO stage
of commit ``8e8ae6c``), which started with an empty ``build/`` folder,
by ``signoff run --record`` at 7 jobs, the frozen and the ECO chain side
by side. The record went to that checkout's ``signoff.csv``, and the
lock check had nothing to compare there. These layouts are in no
release (``shard_route.rst``, "Fourth round"). Check lines, with the lock
line's reason in other words:

shard-r15 on shard-s17::

   N/A   lock         [no lock found beside that checkout], so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_shard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

top-r19 on top-t20::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [no lock found beside that checkout], so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_admit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

shard-e9 on shard-e7::

   N/A   lock         [no lock found beside that checkout], so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      14 of 14 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_shard_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

top-e9 on top-e7::

   N/A   lock         [no lock found beside that checkout], so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syn_admit_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

