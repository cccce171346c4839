Shard port budgets and the request bus
======================================

The shard times its dispatch ports against budgets that count from the
mean clock arrival at its registers. Release 1.0 gave every port a least
delay of 0, so the shard pads each request input with hold cells (1,430
of its 3,268 in run shard-r11, in all eight placements), whatever the
top's wires give. These runs derive the least delays from the routed top
and shards of release 1.0 (shard-r11, top-r15), classify the top's repair
buffers, and try a planned request bus at the top.

Derivation
----------

``make shard-budgets`` reads both levels as flat timing does (the
sign-off netlists and SPEF, each shard placement's parasitics by its
instance path) in one session per mode and corner, and runs
``scripts/derive_shard_budgets.tcl``. For each shard pin it takes the hold
path through the pin from the timer's report.

- An input's figure is the earliest arrival at the first pin inside the
  shard less the mean arrival at that shard's registers. It is the
  launching register's early clock plus clock to output and the wire. The
  worst case moves the launching register to 30 ps before the top's
  mean, its midway arrival.
- An output's figure is what the capturing register needs after the
  shard's mean: its required time (late clock, uncertainty and hold, less
  the reconvergence credit) less the top's path from the pin.

We take 30 ps for the top's registers on shard pins because that is the
window the specification holds a port register to at each level. The
dispatch and pair registers are no port registers of the top, so the top
must hold them to that window in the next release (its port-register
balance can take them). The shard's own port registers need no allowance,
because the shard's timing sees them. Outputs take the measured need. The
top's repair times its capturing registers against the shard's view, so a
capture that moves in a new top is padded there.

=================  ============  ============  =============  =============
group              FF, func      FF, shift     SS, func       TT, func
=================  ============  ============  =============  =============
input req_valid    +27.8 / +5.9  +28.4 / +6.5  +80.8 / +53.5  +47.3 / +23.5
input req_data     +20.2 / -8.5  +20.8 / -7.9  +55.1 / +28.1  +33.1 / +5.3
input res_credit   +26.5 / -1.9  +27.3 / -1.2  +77.7 / +47.7  +45.4 / +16.3
output res_valid   -21.2         -20.6         -49.0          -31.3
output res_data    +17.2         +17.9         +22.4          +17.8
output req_credit  -26.5         -25.8         -43.6          -31.3
output cfg_ready   -35.9         -35.2         -58.4          -43.4
=================  ============  ============  =============  =============

Inputs give the least figure over every pin of the eight placements,
measured and then in the worst case of the window. Outputs give the
largest need. Values are ps from the shard's mean.
FF binds every input, and the shift figures follow the functional ones
within 1 ps. The request bus reaches the nearest shards 20 ps after their
mean at FF, but a top whose dispatch registers sit 30 ps early would give
-8.5 ps. Release 1.0 therefore leaves no room on the inputs. The -8.5 ps
lies inside the shard's repair margin of 15 ps. The pair FIFOs capture
res_data up to 17.2 ps after the mean, which the top's own hold repair
covered in top-r15 with two cells, so a least output delay on res_data
would only move that padding into all eight shards.

=====  =========  ==============  ==========  =========  ============
shard  mean (ps)  launch (early)  c2q, wire   measured   worst case
=====  =========  ==============  ==========  =========  ============
0      367.0      -31.9           +54.1       +22.2      -8.5
1      361.7      -28.3           +61.3       +33.0      +4.8
2      366.2      -30.6           +69.6       +39.0      +8.1
3      372.4      -37.2           +131.5      +94.3      +63.9
4      366.9      -32.6           +58.8       +26.2      -3.6
5      361.6      -31.3           +52.9       +21.6      -3.6
6      365.8      -30.2           +70.3       +40.1      +9.2
7      372.6      -37.4           +133.9      +96.4      +66.0
=====  =========  ==============  ==========  =========  ============

The table gives req_data at FF in functional mode, for the bit of each
placement with the least worst-case figure. The top's registers average
361.0 ps there. The dispatch registers sit within 5 ps of that mean, so
the worst case costs about 30 ps on every shard.

Repair buffers of the top
-------------------------

``make top-repair-buffers`` (``scripts/top_repair_buffers.tcl``) traces
each repair buffer of the routed top back through buffers and inverters
to the driver of its net, and forward to the ends that it serves, and
takes the first class that fits. It shares the instance classes with the
cell table (``scripts/top_instance_class.tcl``).

================================  ======  ===============================================
class, top-r15                    cells   cause
================================  ======  ===============================================
request bus to the shards         2,659   the dispatch word and valids, 442 bits to eight
                                          shards over about 420 um of spine, each bit
                                          rebuffered as a tree by setup repair
shard result pins into the top    318     res_data and res_valid into the pair FIFOs,
                                          req_credit and cfg_ready into the head
credit return to the shards       4       res_credit from the pair FIFOs
scan enable tree                  671     scan_en from its port to every scan flop
scan chains                       725     hops between the top's flops and into the
                                          shards' scan_in, scan_out to the port
ring, resets and test             225     ring hops between shards and the head, reset
                                          fan-out
top ports                         109     the verdict bus to the east pins, the request
                                          port registers
top logic, into gates             2,107   setup repair of the top's own logic
top logic, into registers only    149     the same, nets that end on registers alone
total                             6,967
================================  ======  ===============================================

Of the 2,107 buffers of the top's own logic that end on gates, 1,269
sit behind synthesized gates and the rest behind registers of the
ingress, the mixer, the ring head and the pair units. 1,620 of them
serve one to four ends, so they split loads or speed one path rather
than build fan-out trees, and 496 are HB1xp67 taken as small buffers. The result pins took
no more than two hold cells in top-r15 (``make top-cell-table``).

Request bus
-----------

A trial script, sourced after global placement and not kept in the flow, builds each
bit of the dispatch word and each valid as a chain with one repeater
(``BUFx12f``, an ``INVx8`` first where the bit arrives inverted) under the
request pins of each shard column, spread over the rows of the spine. The
two shards of a column hang on their own repeater, so every shard sees a
planned number of stages. The buffers and inverters that timing-driven
placement had kept on the bus (2,866) are removed. The trial took the floorplan of top-r15 and ran placement, the clock
tree and global routing (``make top-place top-cts top-global-route``). A
run of the same stages without the script reproduced top-r15 (2,844 hold
cells at global routing, setup +12.7 ps before repair).

=========================  ============  ============
at the clock tree          top-r15       request bus
=========================  ============  ============
bus repeaters              0             1,776
repair buffers             6,927         4,579
of them on the bus         2,660         549
hold cells                 1,673         2,607
instances without fill     48,316        48,576
repeater and buffer area   528.0 um2     766.9 um2
design area                228,933 um2   229,184 um2
=========================  ============  ============

The least bus delay at FF (clock to output and bus, placement estimates,
``make top-request-bus-delay``):

=====  ==============  ==============
shard  top-r15 (ps)    request bus
=====  ==============  ==============
0, 4   55.3, 59.3      64.9, 65.7
1, 5   62.7, 57.7      115.3, 113.4
2, 6   64.5, 72.7      158.8, 156.4
3, 7   134.6, 130.8    197.0, 196.3
=====  ==============  ==============

The plan does what it was meant to do on the inner columns, whose least
delay rises by 50 to 90 ps and now sits within 25 ps of the median. The
nearest column gains 10 ps only, and it sets the budget. The far column
loses setup: at global routing the slack before repair was -23.1 ps
against +12.7 ps, and repair reached -16.4 ps by its own reckoning. Global
routing then failed with 158 gcell edges over capacity, nearly all in the
west spine (x 80 to 140 um), where the new clock tree put 720 more hold
cells into the mixer. The hold cells that the plan adds come from that
tree, not from the bus (mixer 753 against 32, dispatch 389 against 192,
ring head 270 against 149).

Proposal
--------

The top can give the request inputs a least delay of 40 ps at FF in the
worst case of the window if it carries three things:

- the chain above, with its far segments on M6 and M7 (0.37 to 0.40 ps/um
  at SS with ``BUFx12f`` every 150 um, against about 0.48 on M5), which
  wins back the far column's setup
- one delay cell (``HB1xp67``, about 25 ps at FF) on the branch to the
  nearest column of each bit, which is 450 cells for both of its shards
- the dispatch registers' clock gate (``u_dispatch.u_dispatch_gate``)
  clocked about 15 ps later than the top's mean at FF (27 ps at SS) by
  tree cells in front of it, as the port-register balance does, and held
  there within the window

With the -8.5 ps of release 1.0 and the 10 ps that the chain adds at the
nearest column, that gives about 41 ps. The offset costs the far column
about 27 ps of setup at SS, which the faster layers must cover.

Shard hold cells
----------------

The shard's ``make cts global-route`` ran from the placement of shard-r11
with 1.0's scripts. By the end of global routing the shard holds every
hold cell of its routed layout (3,268 in shard-r11). The cells were counted with
``scripts/hold_cells_by_endpoint.tcl``. The request-input column counts
the cells whose chain starts at req_data. Rows other than the first two
are trials with other least delays.

===============  ========  =====  =======  ====  ========
request inputs,  res_data  hold   request  scan  setup at
least delay      output    cells  inputs   hops  SS (ps)
===============  ========  =====  =======  ====  ========
0 (release 1.0)  0         3,268  1,430    476   +56.3
0                -10       3,283  1,449    471   +54.9
20               -40       2,988  997      514   +51.9
40               -40       2,452  490      545   +46.1
40               0         2,347  414      492   +40.4
60               -40       2,552  169      630   +34.0
===============  ========  =====  =======  ====  ========

The trials with -40 on res_data came from an earlier derivation that
counted the window on outputs as well. A budget of 40 ps takes the shard
from 3,268 to about 2,400 hold cells, about 7,000 over the eight
placements, and keeps setup above 40 ps. At 60 ps the request inputs keep
169 cells, but repair spends the gain on the scan hops and other paths,
and setup falls to +34 ps. Changing any port budget moves the other
classes by up to 400 cells, because repair takes its ends in another
order. Budgets alone do not reach 1,634 cells a shard, since the scan hops
and the other paths keep about 1,600.

The second row's constraints (res_data at -10 ps) passed the early
sign-off of the shard (sdc, constrained and exceptions checks), and
``make flat-timing-shard`` timed the sign-off netlist of shard-r11
against them at SS and FF: hold +11.2 ps at FF, output paths +45.5 ps at
FF in functional mode and +41.4 ps in shift mode. They were not kept. Not run:
detailed routing and extraction of any of these layouts, flat timing on
them, the shard's views with the new budgets, and a top with the delay
cells and the clock offset of the proposal.
