Shard placement, first runs
===========================

Both runs take ``syn_shard`` at full size (two cookie engines, six SRAMs)
from synthesis through detailed placement at 909 ps, with scan flops,
clock gates and stitched chains. Synthesis gave 30,000 cells, 9,397 of
them registers.

Run shard-p1 repaired only slew, load and fan-out after the stitch. Its
worst path ran from the key register at the head of the input FIFO through
the sixteen in-flight comparators to the FIFO count, 16 cells in one cycle,
at -377.8 ps. The key register drove all sixteen comparators without
buffers. Setup repair was added to the detailed placement stage for shard-p2,
and the outline now allows 8% of cell growth so that the placed design
lands on the 52% target.

==============================  ==========  ==========
figure                          shard-p1    shard-p2
==============================  ==========  ==========
worst setup slack               -377.8 ps   +30.0 ps
total negative slack            -94.9 ns    0
worst hold slack (ideal)        -2.8 ps     -2.7 ps
utilization, placed             51.1%       51.7%
==============================  ==========  ==========

In shard-p2 the worst paths are the SipRound of each cookie engine, 23 to
27 cells from state register to state register, with 30 ps to spare before
the clock tree and routing. The placed netlist was proved equal to the RTL,
the early sign-off of constraints and taps passed, and the floorplan check
passed. SLVT was not used. The clock tree, hold repair, routing and the IR
drop at the typical corner were not run. The tool log lines behind these
figures are in the team tools' run records.
