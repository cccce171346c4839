Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the uncertainties of the
specification, before the clock tree (ideal clocks) for placed runs, so hold is only
repaired in routed runs, where it is read at FF. The DRC column is the
router's violation count; global routing of the routed runs had no
overflow. The record of each run is in the file named in the last
column.

=========  =========  ===========  =========  =========  ========  =====  ===========  ==========================
run        level      stage        WNS (ps)   TNS (ns)   hold      DRC    area (um2)   record
=========  =========  ===========  =========  =========  ========  =====  ===========  ==========================
shard-p1   syn_shard  placement    -377.8     -94.9      -2.8      n/a    12,780 [1]   ``shard_place.rst``
shard-p2   syn_shard  placement    +30.0      0          -2.7      n/a    14,048 [2]   ``shard_place.rst``
shard-r1   syn_shard  routed       +48.6      0          +6.2      0      14,506 [2]   ``shard_route.rst``
shard-r3   syn_shard  routed       +49.6      0          +9.4      0      14,755 [2]   ``shard_route.rst``
top-p1     syn_admit  placement    -32.1      -2.56      -4.8      n/a    222,205 [3]  ``top_place.rst``
top-p2     syn_admit  placement    +49.0      0          -4.8      n/a    230,921 [3]  ``top_place.rst``
=========  =========  ===========  =========  =========  ========  =====  ===========  ==========================

[1] synthesized cell and SRAM area. [2] placed design area at 52%
utilization of a 111.3 by 244.9 um core. [3] placed design area of the top
with the eight shards counted as macros, core 523.3 by 526.5 um.
