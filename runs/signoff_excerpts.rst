Sign-off report excerpts
========================

Lines of the sign-off command's output for the runs that the README cites.
A run with ``--only`` or ``--early`` ends in SIGNOFF PARTIAL at best.

Routed shard, layout groups (run shard-r3)
------------------------------------------

Every item of the seven groups passed. The groups were reported as failing
only because the pending list still held rows for them, which have since
been removed::

   placement    5 items, none failing
   grid         8 items, none failing
   routing      7 items, none failing (router_violations 0)
   antenna      1 item, none failing (the kit has no antenna rules)
   slack       37 items, none failing (setup +59.1 ps func SS, hold +4.5 ps func FF, +4.2 ps shift FF)
   clocks      14 items, none failing (clock_slew_ps 35.29, port_skew_ns 0.090)
   electrical  14 items, none failing

Testbench at both levels, in CI on a fresh clone
------------------------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 88 s
   figures: bench_flood_per_kcycle=1000 ... bench_shard_per_kcycle=500 bench_latency_max=13 bench_mac_latency_max=37

Mutants over all modules, testbench of commit 35cd110
-----------------------------------------------------

::

   note: survivor 2 (all): rtl/shard_table.v:634: u_shard5.u_table.second inverted in 'first | second'
   note: survivor 3 (all): rtl/shard_inflight.v:125: u_shard1.u_inflight.reserved[11] stuck at 1
   note: survivor 98 (control): rtl/shard_maintenance.v:320: u_shard2.u_maintenance.walk_steal_start stuck at 0
   FAIL  mutants      2 of 3 items passed, 850 s
         fail pending/*: nothing fails under the pending row syn_admit:mutants: remove the row

The mutant items themselves passed (28 of 30 caught); the one failing item
was the stale pending row, removed in the next commit.

Early sign-off of the placed shard, in CI
-----------------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 82 s
   PASS  constrained  19 of 19 items passed, 83 s
   PASS  sdc          23 of 23 items passed, 83 s
