Sign-off report excerpts
========================

Lines of the sign-off command's whole runs that the README cites, one line
a check with the items that did not pass, and the project's own checks of
the same layouts.

Shard, whole run (shard-r11)
----------------------------

Verdict: SIGNOFF PASS. Figures: setup +68.6 ps at SS (worst over modes and
corners), hold +10.6 ps at FF, static drop 0.62%, 0 DRC violations,
utilization 51.45%, power 51.4 mW, coverage 100.0% of lines and 99.7% of
branches, mutants 90.0% (27 of 30, control 95.0%). The lines are those of
the run's log, without their times::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Top, whole run (top-r5 on shard-r8)
-----------------------------------

The top's verdict is FAIL on one stale pending row: its gatesim items all
passed (24 of 24), but the row for gatesim was still in the pending list
when that check was judged, and has been removed since. Its levels check
read "no run of its own has judged this GDS"; run again alone (``--only
levels``) after both runs had ended, it reads the shard's report as OPEN.
The cause of the first reading was not found.

Verdict: SIGNOFF FAIL. Figures: setup +49.8 ps (worst over modes and
corners), hold +11.9 ps, static drop 0.64%, 0 DRC violations, utilization
81.4%, power 20.5 mW, coverage 100.0% of lines and 99.8% of branches,
mutants 93.3% (control 100.0%)::

   PASS  lock         2 items
   PASS  design       14 items
   PASS  bench        17 items
   PASS  coverage     3 items
   PASS  mutants      2 items
   FAIL  gatesim      25 items, pending/*: nothing fails under the pending row syn_admit:gatesim: remove the row
   PASS  size         2 items
   PASS  equiv        6 items
   PASS  rtl          7 items
   PASS  structure    7 items
   PASS  crossings    8 items
   N/A   frozen       0 items
   PASS  placement    4 items
   PASS  macros       7 items
   PASS  grid         7 items
   PASS  routing      6 items
   N/A   antenna      0 items
   PASS  power        4 items
   PASS  ir           2 items
   PASS  drc          3 items
   PASS  lvs          7 items
   PASS  corners      11 items
   PASS  parasitics   3 items
   PASS  slack        39 items
   PASS  clocks       13 items
   PASS  electrical   13 items
   PASS  sdc          24 items
   PASS  constrained  19 items
   PASS  exceptions   3 items
   N/A   rebuilt      0 items
   OPEN  levels       1 items, syn_shard: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        4 items
   N/A   faults       0 items
   N/A   record       0 items

Project checks of the same layouts
----------------------------------

``make check-targets-shard`` (shard-r8) and ``make check-targets-top``
(top-r5)::

   target utilization: PASS 51.27% (at most 52%)
   target port_skew_clk: PASS 14.4 ps (at most 30.0 ps)
   target port_skew_ring_clk: PASS 2.3 ps (at most 30.0 ps)
   target insertion_clk: PASS 259.3 ps (view 270.7 ps, within 10%)
   target insertion_ring_clk: FAIL 144.7 ps (view 131.3 ps, within 10%)
   target clock_slew: PASS 28.1 ps (at most 60 ps)
   target slvt_share: PASS 0.00% (at most 25%)

   target channels: PASS 7.020 um (at most 12.0 um)
   target m7_reserved_share: PASS 33.52% (at least 33.33%)
   target m7_stripes_clear: PASS 0 boxes (at most 0)
   target port_skew_clk: PASS 25.4 ps (at most 30.0 ps)
   target port_skew_ring_clk: PASS 20.3 ps (at most 30.0 ps)
   target insertion_clk: PASS 633.9 ps (reported)
   target insertion_ring_clk: PASS 463.7 ps (reported)
   target clock_slew: PASS 29.0 ps (at most 60 ps)
   target slvt_share: PASS 0.00% (at most 25%)

``make scan-shift-shard scan-shift-top CHECK_STAGE=final`` on the same
netlists::

   scan: chain 3 to scan_out[3], 2350 flops traced, 2350 measured, not inverting, 7051 checked, 0 miscompares
   scan: 4 chains shifted over 9400 edges
   scan: chain 7 to scan_out[7], 10594 flops traced, 10594 measured, not inverting, 31783 checked, 0 miscompares
   scan: 8 chains shifted over 42376 edges

``make flat-timing`` (run flat-r5) is summarized in ``flat_timing.rst``.
