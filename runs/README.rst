Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the uncertainties of the
specification, before the clock tree (ideal clocks) for placed runs, so hold is only
repaired in routed runs, where it is read at FF. The DRC column is the
router's violation count. Global routing of the routed runs left no edge
short of tracks; the records give the few edges (five at most) that stayed
one track over the cut capacity. The record of each run is in the file named in the last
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
shard-r4   syn_shard  routed       +35.2      0          +15.7     0      14,564 [4]   ``shard_route.rst``
shard-r5   syn_shard  routed       +39.2      0          +13.6     0      14,472 [4]   ``shard_route.rst``
shard-r6   syn_shard  routed       +45.2      0          +11.4     3      n/r          ``shard_route.rst``
shard-r7   syn_shard  routed       +45.2      0          +15.5     0      14,587 [4]   ``shard_route.rst``
shard-r8   syn_shard  routed       +0.6       0          +14.7     0      14,533 [4]   ``shard_route.rst``
shard-r9   syn_shard  routed       +61.9      0          +12.6     0      14,487 [4]   ``shard_route.rst``
shard-r11  syn_shard  routed       +60.1      0          +14.4     0      13,905 [4]   ``shard_route.rst``
top-r1     syn_admit  routed       -114.9     -0.37      +23.1     0      233,455 [5]  ``top_route.rst``
top-r2     syn_admit  routed       -336.9     -23.25     +14.5     0      n/r          ``top_route.rst``
top-r3     syn_admit  routed       +22.6      0          +6.9      0      256,843 [5]  ``top_route.rst``
top-r4     syn_admit  routed       +30.2      0          +13.0     0      241,200 [5]  ``top_route.rst``
top-r5     syn_admit  routed       +39.6      0          +15.1     0      241,291 [5]  ``top_route.rst``
top-r14    syn_admit  routed       +37.6      0          +2.5      0      240,088 [5]  ``top_route.rst``
top-r15    syn_admit  routed       +40.1      0          +13.9     0      229,244 [5]  ``top_route.rst``
top-t9     syn_admit  routed       +44.3      0          +4.6      0      229,107 [5]  ``top_route.rst``
shard-e1   syn_shard  ECO          +51.1      0          +14.6     0      13,905 [4]   ``eco.rst``
shard-e2   syn_shard  ECO          +58.3      0          +14.6     0      13,905 [4]   ``eco.rst``
top-e1     syn_admit  ECO          +24.7      0          +14.7     0      229,244 [5]  ``eco.rst``
top-e2     syn_admit  ECO          +37.6      0          +14.7     0      229,244 [5]  ``eco.rst``
shard-t1   syn_shard  routed       +47.4      0          +13.4     0      n/r          ``shard_route.rst``
shard-t2   syn_shard  routed       +51.8      0          +11.9     0      n/r          ``shard_route.rst``
shard-t3   syn_shard  routed       +64.8      0          +11.2     0      13,995 [4]   ``shard_route.rst``
shard-t4   syn_shard  routed       +59.3      0          +13.6     0      13,950 [4]   ``shard_route.rst``
shard-s5   syn_shard  routed       +43.1      0          +13.9     0      13,872 [4]   ``shard_route.rst``
shard-s6   syn_shard  routed       +64.8      0          +13.1     0      13,920 [4]   ``shard_route.rst``
shard-s7   syn_shard  routed       +52.9      0          +11.9     0      13,876 [4]   ``shard_route.rst``
shard-s8   syn_shard  routed       +51.0      0          +13.2     0      13,890 [4]   ``shard_route.rst``
shard-s9   syn_shard  routed       +48.6      0          +13.3     0      13,860 [4]   ``shard_route.rst``
shard-s10  syn_shard  routed       +65.3      0          +13.1     0      13,886 [4]   ``shard_route.rst``
shard-s11  syn_shard  routed       +47.6      0          +10.3     0      13,872 [4]   ``shard_route.rst``
top-t10    syn_admit  routed       +51.6      0          +3.8      0      n/r          ``top_route.rst``
top-t11    syn_admit  routed       +48.4      0          +11.0     0      n/r          ``top_route.rst``
top-t12    syn_admit  routed       +46.6      0          +8.8      0      n/r          ``top_route.rst``
top-t13    syn_admit  routed       +29.4      0          +8.9      0      n/r          ``top_route.rst``
top-t14    syn_admit  routed       +29.4      0          +8.9      0      n/r          ``top_route.rst``
top-t15    syn_admit  routed       +45.1      0          +9.9      0      n/r          ``top_route.rst``
top-t16    syn_admit  routed       +50.4      0          n/r       0      n/r          ``top_route.rst``
top-t17    syn_admit  routed       +46.4      0          n/r       0      n/r          ``top_route.rst``
top-t18    syn_admit  routed       +46.7      0          +10.1     0      n/r          ``top_route.rst``
top-t19    syn_admit  routed       +46.7      0          +9.9      0      n/r          ``top_route.rst``
shard-s12  syn_shard  routed       +56.9      0          +12.7     0      13,918 [4]   ``shard_route.rst``
shard-s13  syn_shard  routed       +50.4      0          +14.4     0      13,877 [4]   ``shard_route.rst``
shard-s14  syn_shard  routed       +61.4      0          +14.3     0      13,900 [4]   ``shard_route.rst``
shard-s15  syn_shard  routed       +53.5      0          +12.6     0      13,885 [4]   ``shard_route.rst``
shard-s16  syn_shard  routed       +58.3      0          +14.0     0      13,947 [4]   ``shard_route.rst``
shard-s17  syn_shard  routed       +63.1      0          +14.7     0      13,897 [4]   ``shard_route.rst``
top-t20    syn_admit  routed       +53.7      0          +3.2      0      n/r          ``shard_route.rst``
shard-e7   syn_shard  ECO          +54.4      0          +14.9     0      n/r          ``shard_route.rst``
top-e7     syn_admit  ECO          +53.7      0          +3.2      0      n/r          ``shard_route.rst``
shard-s18  syn_shard  routed       +58.4      0          +13.8     0      13,908 [4]   ``shard_route.rst``
shard-s19  syn_shard  routed       +63.8      0          +14.0     0      13,918 [4]   ``shard_route.rst``
top-t21    syn_admit  routed       +35.6      0          +9.0      0      n/r          ``shard_route.rst``
shard-e8   syn_shard  ECO          +54.9      0          +14.4     0      n/r          ``shard_route.rst``
top-e8     syn_admit  ECO          +34.5      0          +11.6     0      n/r          ``shard_route.rst``
shard-s20  syn_shard  routed       +60.6      0          +13.2     0      13,925 [4]   ``request_mends.rst``
top-t22    syn_admit  routed       +33.6      0          +13.5     0      n/r          ``request_mends.rst``
shard-s21  syn_shard  routed       +57.6      0          +12.0     0      n/r          ``request_mends.rst``
top-t23    syn_admit  routed       +49.5      0          +10.5     0      n/r          ``request_mends.rst``
shard-s22  syn_shard  routed       +63.5      0          +13.5     0      13,928 [4]   ``request_mends.rst``
top-t24    syn_admit  routed       +50.1      0          +3.9      0      230,483 [5]  ``request_mends.rst``
shard-e10  syn_shard  ECO          +52.9      0          +14.1     0      13,928 [4]   ``request_mends.rst``
top-e10    syn_admit  ECO          +47.6      0          +3.3      0      n/r          ``request_mends.rst``
shard-s23  syn_shard  routed       +62.6      0          +13.5     0      13,914 [4]   ``request_mends.rst``
top-t25    syn_admit  routed       +35.4      0          +10.1     0      229,124 [5]  ``request_mends.rst``
shard-e12  syn_shard  ECO          +55.0      0          +13.7     0      13,914 [4]   ``request_mends.rst``
top-e12    syn_admit  ECO          +35.8      0          +9.9      0      n/r          ``request_mends.rst``
=========  =========  ===========  =========  =========  ========  =====  ===========  ==========================

[1] synthesized cell and SRAM area. [2] placed design area at 52%
utilization of a 111.3 by 244.9 um core. [3] placed design area of the top
with the eight shards counted as macros, core 523.3 by 526.5 um. [4] routed design
area without fill, SRAMs included. [5] routed design area of the top with
the shards counted as macros. Routed runs give the flow's extracted timing;
the sign-off figures of the last runs are in ``signoff_excerpts.rst``.

ECO rows start from the frozen layouts of shard-r11 and top-r15 and give
the flow's timing extracted with the kit update's rules. The whole
sign-off runs shard-r12 and top-r16 judged the layouts of shard-r11 and
top-r15 again, as ``make`` rebuilds them, with the final testbench steps of
that commit. In release 1.0 ``signoff.csv`` held the main figures of
the last whole sign-off run of each level and of each ECO level
(shard-r12, top-r16, shard-e2 and top-e2), written by ``signoff run
--record``; its record check compares later runs against it. ``flat_timing.rst`` records the
flat timing runs of the routed levels, and ``shard_budgets.rst`` the
derivation of the shard's least port delays from them, with trial runs
of the shard's clock tree and of a planned request bus at the top.

A clean checkout's ``make signoff`` at commit ``88654fe`` (6 sign-off
jobs, empty ``build/`` folder) passed all 19 steps in 3 h 44 min and
reproduced every figure that the README gives for the four
configurations, flat timing and the target checks. Its verdict lines are
in the README under "Release".

Rows shard-s5 to shard-s11 and top-t10 to top-t19 are runs of release
1.1. Their hold column is the flow's final figure at FF, functional
mode for the shards and the worse of the two modes for the tops. The
layouts of shard-s10 and top-t19 are those of release 1.1. They and the
ECO layouts shard-e5 and top-e5 were judged by the whole runs shard-r14,
top-r18, shard-e6 and top-e6, which a clean checkout's ``make signoff``
made with ``SIGNOFF_FLAGS=--record``; ``signoff.csv`` holds their figures.
Earlier whole runs of release 1.1: shard-r13 (SIGNOFF PASS on the same
shard layout), top-r17 (SIGNOFF FAIL on one slew item of top-t18, see
``top_route.rst``) and shard-e4 (SIGNOFF FAIL on its configuration's
least delays, see ``eco.rst``).

Rows shard-s12 to shard-s19, top-t20, top-t21 and the ECO rows
shard-e7, top-e7, shard-e8 and top-e8 are trials made after release 1.1
on its files (``runs/trials``, and "Fourth round" in
``shard_route.rst``): five attempts on the shard's power, a wider
shift-mode crossing budget in the shard with the top and the ECO built
on it, and the scan chains in clock order, alone and with that budget.
The whole runs shard-r15, top-r19, shard-e9 and top-e9 judged the
crossing trial (shard-s17, top-t20, shard-e7, top-e7) in the trial's own
checkout and read SIGNOFF PASS; their figures are in ``shard_route.rst``
and not in ``signoff.csv``. No whole run judged the other trials, and
none of these layouts is in a release.

Rows shard-s20 to shard-s23, top-t22 to top-t25 and the ECO rows from
shard-e10 and top-e10 on lay out the shard's request-handling mends with
the shift-mode crossing budget of shard-s17 (``request_mends.rst``). The
RTL changed twice while they were made, and shard-s23 and top-t25 tried
release 1.1's outline. Shard-s22, top-t24 and their ECO shard-e10 and
top-e10 are the layouts of this checkout. Whole runs: shard-r16 and
shard-e11 (SIGNOFF PASS, on the testbench before its last two steps),
shard-r17 (SIGNOFF FAIL on the static drop of shard-s23), and shard-r18,
top-r20, shard-e13 and top-e13 on the final testbench, made with
``--record`` in this checkout, whose figures ``signoff.csv`` now holds.
