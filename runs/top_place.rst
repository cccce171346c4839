Top placement, first runs
=========================

Run top-p1 takes ``syn_admit`` through detailed placement with the eight
shard placements as macros. The shard's own views did not exist yet, so
the run used a stand-in LEF of the placed shard's outline and pins
(111.3 by 242.5 um) and a budget timing view in which the shard's inputs
need 409 ps and its outputs arrive 459 ps after the clock. The slack is
therefore an estimate until the shard's real views replace the stand-ins.

The die is 527.6 by 530.8 um, with channels of 7.9 um between neighbouring
shards in a row and a spine of 41.6 um. The worst setup slack was -32.1 ps,
inside the 5% target of the period. The worst paths are in the keyed
mixer: the second stage holds a HalfSipHash round (two dependent 32-bit
additions) followed by the XOR of the five lanes, 25 cells, and the skid
select of the ingress drives 103 loads into the first round. The floorplan
check passed, and failed on its bad case.

Two weaknesses were seen and are still open. Every row segment in the
channels gets two end caps, so 21,618 of the 58,691 placed instances are
tap cells. The tail column holds no cells, because the east merge sits at
the east end of the spine.

Run top-p2 repeats the flow with the shard's own views, the abstract and
the slow-corner timing view written from the routed shard, in place of the
stand-ins. The top's synthesis now sees the shard's real arcs, and the
placed top meets the clock with +49.0 ps of worst setup slack at SS (TNS 0),
with ideal clocks. The shard's views at that point came from a routed shard
whose flow was still being tuned, so the figure is to be repeated on the
final views. The floorplan check passed, with eight scan segments of 1,196
or 1,197 flops and the eight synchronizer flops off the chains.

==================  ==========  ==========
figure              top-p1      top-p2
==================  ==========  ==========
shard view          stand-in    routed
worst setup slack   -32.1 ps    +49.0 ps
total neg. slack    -2.56 ns    0
placed instances    58,691      60,982
==================  ==========  ==========
