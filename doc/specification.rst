SYN-flood admission unit: specification
=======================================

The SYN-flood admission unit decides, for every TCP handshake packet that
missed the established-flow table, whether to admit it, to answer it with a
SYN cookie, or to drop it. One unit serves one 400G port group of the DPU's
connection tracker, and the DPU has two. It is built on ASAP7 at 1.1 GHz as one
top level, ``syn_admit``, that holds eight placements of one hardened
partition, ``syn_shard``.

The top hashes each request under a secret key to a shard, a set and a 56-bit
fingerprint, broadcasts it along a central spine, and merges the shards'
verdicts. Each shard keeps a 4-way half-open table, the state of 1,024
tenants, and ``ENGINES`` SipHash-2-4 cookie engines. Configuration (cookie
secrets, the hash key, tenant limits and timers) is loaded over a
daisy-chained byte ring on its own clock.

This document is the plan of record. Ports and ring-visible registers are
tabulated in the interface specification, and the review of this plan is
kept in the design review table.

The RTL was frozen after the first full pass of layout and sign-off, at
the maintenance fix that made an operation waiting 64 slots run as a full
pass. It changed twice since, each time for a reason in the design review
table: the ingress clock gates take their enable from registers (row 18,
from the sign-off's setup report), and the in-flight table has nine
entries (row 17, from the review of cells without function). It is frozen
again at the second of these changes. A later change needs a reason from
a report, a review or a failing test, and that reason goes into the design
review table.

.. contents::
   :local:
   :depth: 1

Names
-----

=================================  ============================================
item                               name
=================================  ============================================
top level                          ``syn_admit``
partition                          ``syn_shard``, eight placements ``u_shard0``
                                   to ``u_shard7``, one layout
modes                              ``func``, ``shift``
clocks                             ``clk`` (0.909 ns), ``ring_clk`` (10 ns),
                                   ``scan_clk`` (10 ns, shift mode only)
resets                             ``rst_n`` (core), ``ring_rst_n`` (ring),
                                   active low, asynchronous at the top's pins
SRAM                               ``fakeram_256x128`` behind ``sram_256x128``
sizing parameter                   ``ENGINES`` of ``syn_shard``, 1 to 3
=================================  ============================================

Request and verdict formats
---------------------------

A request is a 416-bit word. Bit 0 is the least significant.

===========  ==========  ==============================================
field        bits        meaning
===========  ==========  ==============================================
tag          15:0        returned unchanged in the verdict
tenant       25:16       tenant number, 0 to 1,023
v6           26          1 for IPv6, 0 for IPv4
proto        34:27       IP protocol number, carried into hash and MAC
src_addr     162:35      source address; IPv4 uses bits 31:0
dst_addr     290:163     destination address; IPv4 uses bits 31:0
src_port     306:291     source port
dst_port     322:307     destination port
seq          354:323     sequence number (not used by the unit)
ack          386:355     acknowledgment number
flags        394:387     TCP flags: FIN 0, SYN 1, RST 2, PSH 3, ACK 4,
                         URG 5, ECE 6, CWR 7
mss          410:395     MSS option value, 0 when absent
wscale       414:411     window scale option value
sack_ok      415         SACK-permitted option present
===========  ==========  ==============================================

For IPv4 the top forces address bits 127:32 to zero before hashing, so the
upper bits of an IPv4 request are ignored. A request is a SYN when SYN is set
and ACK, RST and FIN are clear, and an ACK when ACK is set and SYN, RST and FIN
are clear. Every other request is a bad-flags drop, answered by the shard that
its tuple hashes to.

A verdict is a 96-bit word.

===========  ==========  ==============================================
field        bits        meaning
===========  ==========  ==============================================
tag          15:0        the request's tag
action       17:16       0 admit, 1 cookie (send a SYN-ACK), 2 drop
reason       21:18       see the table below
isn          53:22       admit: the connection's ISN (ack minus one);
                         cookie: the SYN's cookie; drop: zero
mss          69:54       admit from the table: stored MSS; admit by
                         cookie: the MSS of the cookie's code; cookie and
                         drop: the request's MSS
wscale       73:70       as mss; zero after an admit by cookie
sack_ok      74          as mss; the cookie's bit after an admit by cookie
tenant       84:75       the request's tenant
shard        87:85       the shard that answered (the top's shard for a shed)
set          95:88       the request's set
===========  ==========  ==============================================

=======  ======  ====================================================
reason   action  case
=======  ======  ====================================================
0        admit   ACK hit a table entry and ack - 1 equals its ISN
1        admit   ACK cookie verified
2        cookie  SYN, entry inserted (or an own entry replaced)
3        cookie  SYN, stateless (at or over quota with no own entry,
                 or set hit)
4        drop    SYN, tenant out of tokens
5        drop    key in flight
6        drop    shard busy (shed by the top)
7        drop    ACK cookie failed (MAC, time slot or secret)
8        drop    bad flags
=======  ======  ====================================================

Top level
---------

Requests flow west to east. The top accepts one request per cycle.

Ingress
   ``req_ready`` is a register. The input register takes a request when
   ``req_valid`` and ``req_ready`` are both high, and a two-entry skid buffer
   holds requests taken while the path ahead fills, because ``req_ready``
   falls a cycle late.
   ``req_ready`` is low in reset, during the core sweep, until the hash key is
   loaded and every shard has a valid current secret, and whenever the path
   to the verdict output cannot take another request.

Keyed hash
   The shard, set and fingerprint come from a keyed mixer under the 128-bit
   hash key of the head node. The mixer is built from HalfSipHash rounds
   (32-bit words) in a parallel form of four stages, one round a stage. The
   tuple is packed into ten 32-bit words ``t0`` to ``t9``: ``src_addr`` in
   ``t0`` to ``t3`` (``t0`` holds bits 31:0), ``dst_addr`` in ``t4`` to
   ``t7``, ``t8 = {dst_port, src_port}``, and
   ``t9 = {13'b0, v6, proto, tenant}``. With the key words ``k0`` to ``k3``
   (``k0`` holds key bits 31:0), lane ``j`` (0 to 4) starts from
   ``v0 = k0 ^ j``, ``v1 = k1``, ``v2 = k2 ^ 32'h6c796765``,
   ``v3 = k3 ^ 32'h74656462``, then does ``v3 ^= t(2j)``, a round,
   ``v0 ^= t(2j)``, ``v3 ^= t(2j+1)``, a round, ``v0 ^= t(2j+1)``. The five
   lanes' states are XORed word by word, ``v2 ^= 32'hff``, and two more
   rounds follow. The outputs are ``h0 = v1 ^ v3`` and ``h1 = v0 ^ v2``:
   fingerprint ``{h1[23:0], h0}``, set ``h1[31:24]``, shard
   ``(v0 ^ v3)[2:0]``. A HalfSipHash round on ``v0`` to ``v3`` is
   ``v0 += v1; v1 <<<= 5; v1 ^= v0; v0 <<<= 16; v2 += v3; v3 <<<= 8;
   v3 ^= v2; v0 += v3; v3 <<<= 7; v3 ^= v0; v2 += v1; v1 <<<= 13;
   v1 ^= v2; v2 <<<= 16``.

   The key is random and loaded over the ring before traffic, so a tuple
   that collides with another can't be built offline. We make no claim for
   the mixer beyond that: it is a reduced, unanalysed use of HalfSipHash
   rounds, and it is listed as a weakness in the design review.

Dispatch
   The dispatch register drives one broadcast bus along the spine, with one
   valid per shard. It holds a credit counter per shard, four at reset, one
   for each entry of the shard's input FIFO. A request whose shard has no
   credit is answered by the top with a drop (reason 6, shard busy), so one
   busy shard never stalls the others. Bad-flags requests are dispatched like
   any other.

Pair merge and east merge
   The two shards that face each other across the spine (0 with 4, 1 with 5,
   2 with 6, 3 with 7) feed one pair register in the spine through a
   four-entry FIFO each, which returns a credit to its shard for every entry
   it frees. The east merge takes the four pair streams and the top's own
   drops round-robin into the verdict output register, with a two-entry skid
   buffer behind it for the registered ``verdict_ready``. Verdicts can leave
   in another order than their requests, and the tag identifies them.

Clock muxes, resets and ring head
   The top holds the clock muxes (``scan_clk`` replaces ``clk`` and
   ``ring_clk`` when ``test_mode`` is 1), the reset synchronizers, the reset
   pipeline and the head node of the configuration ring.

Shard
-----

A shard accepts one request every two cycles.

=================  ==========================================================
unit               job
=================  ==========================================================
ingress            four-entry input FIFO, credit return to the top
in-flight match    keys (set and fingerprint) of requests that wait for a MAC
                   or a second pass, 9 entries
table pipeline     one read-modify-write pass over the four ways and the
                   tenant word in each two-cycle slot
tenant logic       count, quota and SYN token bucket, 64 bits a tenant
aging walk         visits one set when the table SRAMs are free, frees
                   expired entries and queues their tenants' decrements
decrement queue    eight entries of tenant numbers to decrement
cookie engines     ``ENGINES`` SipHash-2-4 engines, one SipRound a cycle
verdict            output queue toward the pair FIFO, credit based
ring node          takes commands off the ring and hands them to the core
=================  ==========================================================

Table entries and tenant words
   A table entry is 128 bits: valid (127), fingerprint (126:71), tenant
   (70:61), ISN (60:29), stamp (28:21), mss (20:5), wscale (4:1), sack_ok
   (0). Way ``w`` of set ``s`` is word ``s`` of table SRAM ``w``. A tenant
   word is 64 bits: count (9:0), quota (19:10), tokens (32:20), burst
   (45:33), rate (55:46), last tick (63:56). Tenant ``t`` is half ``t[0]``
   (bits 63:0 for 0) of word ``t[8:1]`` of tenant SRAM ``t[9]``.

Time
   A tick counter counts the coarse tick, whose period in core cycles is a
   ring register (tens of milliseconds in service, a few hundred cycles in
   the testbench). ``now`` is the tick counter's low eight bits. A core
   reset sets the tick counter and the cookie time slot to 0. An entry's
   age is ``now - stamp`` modulo 256, and it is expired when its age is
   greater than the expiry limit (a ring register, at most 127). Every pass
   treats an expired entry as free, so lookups never depend on the aging
   walk. The walk must clear an expired entry before its age comes round to
   the live window again, that is, visit each set within ``256 - limit``
   ticks. Besides the visits of its own timer it is owed three visits at
   every tick, which take a round of the 256 sets in 86 ticks, and a walk
   more than eight visits behind takes slots from the requests until it has
   caught up. While it stays less than 42 ticks behind, it visits every set
   at least every 128 ticks, which serves every expiry up to 127. A visit
   with its four decrements costs at most about 20 cycles in slots that it
   takes, so any ``tick_period`` of 128 cycles or more is served under any
   traffic. A shorter tick runs the cookie time slot fast for tests, and
   entries are then not aged reliably. The cookie time
   slot is a 16-bit counter that advances every ``slot_ticks`` ticks.

Token bucket
   At each first pass of a SYN the bucket is refilled:
   ``elapsed = min(now - last, 15)``,
   ``tokens = min(burst, tokens + rate * elapsed)``, ``last = now``. A SYN
   with ``tokens = 0`` after the refill is dropped (reason 4) and nothing is
   written. Otherwise it takes a token.

Slot schedule
   Each SRAM is single-port. Even cycles are read cycles and odd cycles are
   write cycles of the SRAMs. A pass reads its set and tenant word at an
   even edge ``E``, registers the four fingerprint compares (a hit vector),
   the expired vector and the read data at ``E+1`` after forwarding the
   previous pass's write data where it hits the same set or tenant word,
   decides (tenant check, way choice) and registers the write data and the
   verdict at ``E+2``, and writes at ``E+3``. The next pass reads at ``E+2``
   and forwards from that write data. The address and write data registers
   sit beside the SRAM pins. Forwarding compares SRAM word addresses, never
   tenant numbers, and replaces the whole 128-bit word, because two tenants
   share a tenant word and the SRAMs have no write mask. The in-flight match
   is registered in the compare cycle, from the entries that matched the key
   at issue and are still held. A request one slot behind another with the
   same key is therefore dropped when the pass ahead keeps its entry, and
   judged on its own when that pass was answered at its decide edge ``E+2``,
   which is the later pass's read edge.

Request handling
   - Every SYN's ISN is its own cookie, so every SYN that is not dropped
     needs one MAC. The first pass reads the set and the tenant. A tenant out
     of tokens gets a drop at once. Otherwise the SYN takes a token and
     queues for an engine, and its verdict is a cookie with its own MAC as
     ISN. A hit (a retransmission, or another tuple with the same
     fingerprint) changes nothing, and the stored ISN is never returned.
   - On a miss, a tenant under quota (``count < quota``) reserves a count in
     the first pass, and the SYN makes a second pass after its MAC that
     writes the entry into a free way (lowest numbered), else over the set's
     oldest entry (largest age, lowest way on a tie). A tenant at or over
     quota reserves nothing, and its second pass replaces the tenant's own
     oldest entry in the set (largest age, lowest way on a tie) if it has
     one (count unchanged), else the SYN stays stateless.
   - An ACK that hits (valid, not expired, same fingerprint and same tenant)
     is admitted when ``ack - 1`` equals the stored ISN, and the entry is
     freed and its tenant's count decremented in the same pass. An ACK that
     misses, or hits with another ISN, queues for an engine and is admitted
     if its cookie verifies, else dropped. It makes no second pass.
   - A request whose key is held by an in-flight entry at its compare edge
     is dropped (reason 5), and gives back the entry and job buffer that it
     took at issue. A later request to one key can then never overtake an
     earlier one, and an insert never races the ACK that validates it.
     Requests to one tenant take their passes in order, and the count is
     reserved in the first pass. Second passes follow the order of the first
     passes, because the engines return their MACs in job order and a SYN
     whose MAC is stored waits for its second pass in a queue.
   - Evicting or expiring another tenant's entry queues a decrement for that
     tenant. A second pass with a reservation issues only while the queue
     has room for two more (its own eviction and that of the second pass
     ahead of it), counting four for a walk visit that is running. Until
     then it waits, first passes wait behind it, and
     maintenance drains the queue. A walk visit starts only when the queue
     has room for six more (four ways, and one each for the two second
     passes that can still decide), so an eviction always finds room. The
     count of every tenant then always equals its stored entries plus its
     reservations.
   - A request's checks are taken in this order: in-flight key match
     (reason 5), bad flags (8), then the SYN or ACK rules. A SYN that hits
     an entry (valid, not expired, same fingerprint and tenant) still takes a
     token, reserves nothing and is answered with reason 3.
   - Only unexpired entries count as a tenant's own entries, and an expired
     entry is free for an insert. An insert that overwrites another tenant's
     valid entry (expired or not) queues a decrement for that tenant. An
     insert with a reservation that overwrites a valid entry of its own
     tenant returns the reservation in the same pass, so the count drops by
     one and nothing is queued.
   - The first pass records in the in-flight entry whether it reserved, and
     the second pass does not check the quota again. A SYN that hit in its
     first pass makes no second pass.
   - The secret, generation and time slot of a SYN's cookie are those at the
     decide edge of its first pass. The entry's stamp is ``now`` at its second pass.
     An ACK is checked against the slot and the valid bits at the decide
     edge of its first pass, and against the secret that its generation
     names when its MAC job enters the engines' queue. A secret load in
     between therefore fails an ACK whose cookie names the secret that the
     load replaces.
   - A full in-flight table stalls the ingress until an entry is freed. An
     entry is taken when a SYN or ACK pass issues and given back at its
     decide edge when the request was answered there.
   - The table has nine entries. A first pass takes an entry only while a
     job buffer is free and no SYN waits for its second pass, so at most
     ten requests can hold one: the two job buffers, the two engines and
     the results that they have finished, the passes between issue and
     decide, and one second pass. With nine entries the full table alone
     holds a first pass in some states, which the ordering model reaches
     and the backpressure run drives every shard into. Sixteen entries left seven never used.
   - Bad-flags drops take a slot but read and write nothing. An in-flight
     drop of a SYN or ACK reads its set and tenant word like any first
     pass, because the drop is only known in its compare cycle, and writes
     nothing.
   - An ACK whose cookie names an invalid secret, or a time slot that is
     neither the current nor the previous one, is dropped (reason 7) in its
     first pass without a MAC.
   - The SYN's verdict leaves with its second pass. An ACK's verdict leaves
     when its MAC is compared. The in-flight entry is freed with the
     verdict.

Maintenance operations
   Decrements, walk visits and limit writes are maintenance operations on
   one SRAM group (the four table SRAMs or the two tenant SRAMs). One runs
   as a full pass in a slot that has no request. It can also run in write
   cycles that passes leave free: it reads in a write cycle in which no pass
   writes its group, and writes in the next write cycle if no pass writes
   its group then and neither of the two passes around it addressed the same
   word, else it is cancelled and tried again. A token drop or an in-flight
   drop writes nothing, so a shard flooded with them still returns counts
   and applies limit writes. An operation that has waited 64 slots is no
   longer run in free write cycles, and it makes the ingress skip one slot,
   in which it runs as a full pass. Passes that address its word could
   otherwise cancel every try. Second passes take slots ahead of first
   passes.

Cookie and MAC
   The cookie is the SYN's ISN: time slot bits 1:0 (31:30), secret
   generation (29), MSS index (28:27), sack_ok (26), MAC bits 25:0 (25:0).
   The MSS index chooses the largest of 536, 1220, 1440 and 1460 that is not
   above the SYN's MSS (index 0 when none is). The MAC is SipHash-2-4, keyed
   by the current secret for a SYN, over a 42-byte message with every field
   least significant byte first: ``src_addr`` (bytes 0 to 15), ``dst_addr``
   (16 to 31), ``src_port`` (32, 33), ``dst_port`` (34, 35), tenant (36, 37),
   the 16-bit time slot (38, 39), proto (40), and
   ``{4'b0, v6, sack_ok, mss_index}`` (41). SipHash's key bytes are the
   secret's payload bytes in the order sent, so ``k0`` is secret bits 63:0.
   That is five full blocks and a last block, so 2 x 6 compression rounds
   and 4 final rounds make 16 SipRounds. An ACK's cookie is ``ack - 1``. It
   verifies when its generation names a valid secret (the current one, or
   the previous one when its generation differs from the current), its slot
   bits name the current slot or the one before, and the MAC over the
   reconstructed slot and its own options code equals its MAC bits.

Secrets
   A secret load makes the current secret the previous one and the new one
   current, and flips the generation bit. Each secret has a valid bit. A core
   reset clears both secrets and their valid bits, so the unit never
   verifies a cookie under a secret that was not loaded. A ring reset leaves
   them. The generation bit is 0 after a core reset, so the first load
   makes it 1. In the RTL the bit names the register that holds the current
   secret, and a load writes the other register and then flips the bit.

Ring
----

The ring carries bytes with a valid bit on ``ring_clk``. Each node registers
the ring word and forwards it. A word takes 10 ring cycles through the top
(an entry register and nine nodes) and one through a shard. The head node is
hop 0 and shard ``n`` is hop ``n + 1``. A command is a header byte followed by
its payload, in consecutive valid cycles:
``header = {done, broadcast, hop[3:0], op[1:0]}``. A node that sees a header
with ``done = 0`` and either ``broadcast = 1`` or ``hop = 0`` takes the
command if the op is one that it takes. Secrets are normally loaded by
broadcast, so that every shard holds the same ones. A node forwards an
addressed header with ``hop - 1`` (modulo 16) until it is taken, and the
taking node forwards it with ``done = 1``, so the command returns on
``ring_out`` marked as applied. A broadcast header is forwarded
unchanged, and ``done`` stays 0.

====  ==============  =======================  ===============================
op    command         payload bytes            taken by
====  ==============  =======================  ===============================
0     config write    register (1), value (4)  shard, addressed or broadcast
1     secret load     16, key bit 7:0 first    shard, addressed or broadcast
2     limits write    tenant (2), quota (2),   shard, addressed or broadcast
                      burst (2), rate (2)
3     hash key load   16, key bit 7:0 first    head node, addressed only
====  ==============  =======================  ===============================

Multi-byte fields are sent least significant byte first. A config write's
register is payload byte 0, its value is payload bytes 1 to 3 (bits 23:0),
and payload byte 4 is ignored. Each limits field uses the low bits of its
two bytes (10 for the tenant, quota and rate, 13 for the burst). The registers of
config write are in the interface specification. A node passes a taken
command to the core through a handshake whose data register is held while
the request toggles. The core applies a config write or a secret load in the
cycle it sees the toggle, and a limits write as a maintenance operation
within 64 slots. A command to a node must start at least 32 ring cycles
after the last byte of the previous command that the node took, which covers
the crossing, a limits write's wait for its slot and the acknowledgment. A
node that still holds a command when the header of another one for it
arrives forwards the new one as if it were not its target.

Clocks, resets and test
-----------------------

``clk`` and ``ring_clk`` are asynchronous. Each reset is synchronized at the
top by two ``DFFASRHQNx1`` (RVT) flops behind ``reset_sync``, so assertion is
asynchronous and release synchronous, and then reaches every level through
the same number of pipeline flops: two flops in the top's reset pipeline and
one at the user, top or shard. Every level therefore leaves reset in the same
cycle. Each reset is also synchronized into the other domain, and then passes
two ordinary flops before it is used, so it asserts synchronously there too.
Both halves of a ring-to-core crossing are held in reset while either domain
is in reset. A command caught in the crossing is lost.

All other flops reset synchronously or not at all, so both clocks must run
for the whole reset. ``rst_n`` and ``ring_rst_n`` must each stay low for at
least 16 ``ring_clk`` cycles (160 ns, 176 ``clk`` cycles), which covers the
synchronizers, the cross-domain flops and the reset pipeline of both domains.
After the release of either reset the ring must be idle for 8 ring cycles
before the first header. A shard's ring node refuses every command until the
release of the core reset reaches its ring side, about 7 ring cycles after
``rst_n`` rises, and it passes a refused broadcast on unchanged, so the echo
does not show that the shard missed it.

A core reset starts a sweep that writes every table word with zero and
every tenant word with zero, one set and one tenant word a cycle pair, 256
slots. ``req_ready`` stays low until the sweep ends. A core reset also
returns the secrets, the hash key and the config registers to their reset
values. A ring reset alone drops a partial command in any node, and leaves
the core's state as it was.

Every flop is a scan flop except the reset synchronizers, which stay off the
chains and are forced inactive by ``test_mode``. Register banks are
clock-gated behind ``clock_gate``, with the gate's test enable on
``scan_en``. In ``shift`` mode ``test_mode`` is 1, ``scan_clk`` drives every
flop at 100 MHz and resets are held off. Each shard has four chains, and the
top joins them with its own segments into eight chains at its ``scan_in``
and ``scan_out`` ports. Top chain k is the top's segment k, then shard k's
chains 0 to 3 in series.

The chains are stitched by placement and put in clock-tree order once the
tree is built. The shard's 153 ``ring_clk`` flops sit at the end of its
chain 3, and a top segment starts with the top's ``ring_clk`` flops of its
strip, if any. Where a chain passes from one tree to the other, a lockup
latch (``DLLx*``, open while its clock is low) on the launching flop's clock
holds the launched bit for half a ``scan_clk`` period. That makes one latch
in each shard and one in each top segment that holds ``ring_clk`` flops.
Within a run on one clock, the flops follow the tree's leaf buffers, so
that most neighbours on a chain share a leaf and need no hold cell in
shift mode.

======================  ==========  =================  ==============
chain                   flops       changes of tree    lockup latches
======================  ==========  =================  ==============
shard chain 0 to 2      2,349       0                  0
shard chain 3           2,350       1                  1
top chain 0 to 7        10,593 or   1 or 2             1 or 2, with
                        10,594                         the shard's
======================  ==========  =================  ==============

Latency
-------

Edges counted from the edge that accepts a request (0) to the edge that
raises ``verdict_valid``, without contention.

====================================  ======
step                                  edge
====================================  ======
input register                        0
keyed mixer, four stages              1 to 4
dispatch register                     5
shard input FIFO                      6
SRAM address register                 7 or 8
SRAM read, compare register           8, 9
decide, shard output register         10
pair FIFO and register                11
verdict output register               12
====================================  ======

A plain verdict therefore leaves at edge 12, or 13 when the read must wait
for its slot. The cycle budget under "Sizes and margins" gives the MAC
cases.

Test plan
---------

The testbench drives the top level through its ports and checks every
verdict against its own model of the tables, the tenant words, the secrets
and the time base. Each run is one ``+test=`` value. All runs together take
under 40 seconds in the simulator, because the sign-off command repeats them
for every netlist start and every mutant. It also allows twelve runs at
most, and all twelve are in use, so a new check goes into an existing run
as a step. A run sets the limits and timers it needs, brings the unit up
over the ring and drains its requests before it ends. A row that names a
step describes one step of that run, which checks a single behaviour.

============================  ========================================================
run and step                  what it checks
============================  ========================================================
``workload``                  an evenly spread SYN flood at one request a cycle
                              (``flood_per_kcycle``)
``random_flood``              a flood of random tuples (its rate is recorded), then
                              every kind of request at random, and a burst of 40
                              tokens in each shard
``one_shard``                 a flood aimed at one shard (``shard_per_kcycle``), while
                              the other shards keep their latency
``latency``                   plain and MAC verdicts without contention in both slot
                              phases (``latency_max``, ``mac_latency_max``)
``handshake``                 the SYN and ACK rules, retransmissions, keys in flight,
                              the token bucket, flags, IPv4 address bits, MSS codes,
                              colliding tuples, eviction, replacement at quota and
                              secret rotation
``handshake``, address bits   for every bit of the set number, two sets whose numbers
                              differ only in that bit take four entries each in every
                              shard, and all eight ACKs are admitted from the table
``handshake``, every way      a tenant at quota 1 holds one entry of a full set, in
                              each way in turn, and its next SYN replaces that entry
                              and leaves the other three in place
``handshake``, high slots     a tick every cycle takes the slot counters past 16,384,
                              and an ACK in the slot after its SYN still verifies in
                              every shard
``handshake``, keys freed     a bad-flags request one edge behind a request of its
                              key is judged on its own behind a SYN out of tokens, a
                              table admit and an ACK of a stale slot, and dropped
                              behind a SYN that goes on to a MAC
``handshake``, freed later    a bad-flags request at ten offsets behind an inserted
                              SYN, a retransmitted SYN and ACKs that verify and fail
                              reads its set at the edge where the key is freed, or
                              is dropped before it
``quota``                     quotas and eviction, a flood of one set, tenants of the
                              second tenant SRAM, and a decrement behind a stream of
                              table admits that must take a skipped slot
``quota``, free write cycles  under token drops in every slot, a decrement is done
                              within 60 cycles of its eviction, and a limits write
                              within a few slots of the last cycle in which the core
                              can have seen it
``quota``, walk under writes  with a walk visit due every four cycles, table admits in
                              every slot must lose at least one slot in 150 to it
``quota``, full queue         SYNs under quota that must evict while table admits keep
                              the decrement queue full are all inserted, and the
                              counts come back to zero
``aging``                     expiry by stamp at a short tick, cookie slots, and
                              counts returned by the walk
``aging``, long expired       64 entries left 266 ticks at a tick of 200 cycles never
                              admit an ACK from the table
``ring``                      addressed and broadcast commands, headers for no node, a
                              busy node and a new hash key
``backpressure``              ``verdict_ready`` patterns, the output rate after a
                              stall, and one shard behind a stalled output
``backpressure``, SYN mix     SYNs of four tenants in few sets at up to one a cycle,
                              with ``verdict_ready`` high in 60 to 100% of cycles
``backpressure``, full table  nine SYNs fill the in-flight table of each shard in
                              turn and hold back a tenth, and the ninth, whose
                              tenant is at quota 0, stays stateless after its
                              second pass from entry 8
``backpressure``, pass queue  in each shard, nine rounds of a SYN, a verified ACK and
                              four SYNs whose MACs are held behind a full verdict
                              queue, so that second passes wait in their queue while
                              later MACs arrive, at every place twice
``resets``                    each reset alone and both together, in traffic and in
                              the crossing of a command
``maintenance``               a shard flooded with token and in-flight drops still
                              returns counts and applies a limits write
``maintenance``, full rate    token drops in every slot while a walk visit is due
                              every four cycles, answered without a skipped slot
``maintenance``, busy sets    token drops alternate between two sets whose entries
                              have expired, one in every slot, so that a pass on the
                              walk's set is in decide or just issued at every try of
                              its visit, which must take a skipped slot and then give
                              back the counts
``word_flood``                a flood of token drops on one tenant word still returns
                              counts and applies a limits write to that word
============================  ========================================================

Every run also checks that the inserts of each tenant in each shard come in
the order in which the SYNs were accepted. In the ``quota`` run a walk
visit falls due only every 65,535 cycles until its last step, so that a
skipped slot in its streams belongs to the operation under test.

Floorplan
---------

The top is near-square, 534.7 by 545.1 um (run top-t24). Requests flow west to east. The head column (input
register, skid buffer, keyed mixer, dispatch register and ring head node)
therefore lies along the west edge, and the tail column (east merge, verdict
output register and its skid buffer) along the east edge. The eight shards
sit between them in two rows of four, north and south of a central spine. The
ring, the clocks, the resets and the test ports enter on the south edge.

::

                                              north
                 +------+---------+--+---------+--+---------+--+---------+------+
                 |      | shard 0 |  | shard 1 |  | shard 2 |  | shard 3 |      |
                 | head |    R0   |  |    R0   |  |    R0   |  |    R0   | tail |
                 |      +---------+--+---------+--+---------+--+---------+      |
      request -> |      |                     spine                      |      | -> verdict
                 |      +---------+--+---------+--+---------+--+---------+      |
                 |      | shard 4 |  | shard 5 |  | shard 6 |  | shard 7 |      |
                 |      |    MX   |  |    MX   |  |    MX   |  |    MX   |      |
                 +------+---------+--+---------+--+---------+--+---------+------+
                          ring, clocks, resets and test under the middle channel

The coordinates below are those of the core of run top-t24, with shards of
113.292 by 246.780 um.

==================  ================  ================
region              x (um)            y (um)
==================  ================  ================
head column         2.16 to 29.38     2.16 to 542.97
south row           29.38 to 505.55   2.16 to 248.94
spine               29.38 to 505.55   248.94 to 296.19
north row           29.38 to 505.55   296.19 to 542.97
tail column         505.55 to 532.55  2.16 to 542.97
shards 0 and 4      29.38 to 142.67   in the rows
channel             142.67 to 150.34  in the rows
shards 1 and 5      150.34 to 263.63  in the rows
channel             263.63 to 271.30  in the rows
shards 2 and 6      271.30 to 384.59  in the rows
channel             384.59 to 392.26  in the rows
shards 3 and 7      392.26 to 505.55  in the rows
==================  ================  ================

Top level
   Shards 0 to 3 form the north row, west to east, in orientation R0.
   Shards 4 to 7 form the south row in MX. Shard n + 4 then faces shard n
   across the spine, and the pin edges of both rows face the spine. The
   shard pitch is rounded up to a 1.728 um grid, the least common multiple
   of the M3 and M5 pin pitch, the site width and the M7 track pitch, which
   puts the pins of both orientations on the routing tracks of the top. The core keeps
   a margin of 2.16 um inside the die.

   The channels between neighbouring shards in a row are 6.48 um wide before
   that rounding and 7.67 um after it (run top-t24), inside the 12 um that
   the requirements allow. Rows are laid only in the spine, in the head
   and tail columns within 100 um of the spine's centre line, and in the
   middle channel of the south row, which carries the wires of the south
   pins and the clock trunks up to the spine. The other channels hold no
   cells. The spine is not a channel. It is the logic and bus region of
   the top. Its buses need 41.58 um (154 rows) by the estimate under Sizes
   and margins, and it is 47.25 um (175 rows), because global routing at
   that height overflowed where the shards' pins enter it. A band of
   2.7 um along each shard's pin edge holds no cells, so that the wires
   from the pins can turn into the spine's tracks. It holds the request bus and its repeaters, the
   four pair FIFOs and pair registers (each in front of the result pins of
   its pair), the clock trunks' split, the reset
   synchronizers and the reset pipeline. The head logic may spill into the
   west end of the spine, where only the request bus and the shed verdicts
   run.

   =====  ======  =========================================================
   edge   layers  pins
   =====  ======  =========================================================
   west   M4, M6  ``req_valid``, ``req_data`` and ``req_ready``, within the
                  height of the spine
   east   M4, M6  ``verdict_ready``, ``verdict_valid`` and
                  ``verdict_data``, within the height of the spine
   south  M3, M5  all other ports, within 5 um under the middle channel:
                  ``clk``, ``ring_clk`` and ``scan_clk`` at its centre,
                  ``ring_in_*``, ``rst_n``, ``ring_rst_n``, ``test_mode``,
                  ``scan_en`` and ``scan_in`` to the west, ``scan_out`` and
                  ``ring_out_*`` to the east
   =====  ======  =========================================================

   The shards route on M1 to M6. The top routes signals on M2 to M7 and
   crosses the shards on M7 only. M8 and M9 carry power. A third of the M7
   tracks are kept for the chip as routing blockages. The M7 power straps
   come in pairs, nine to a shard pitch, at 213 tracks (13.632 um in run
   top-r4), and the 71 tracks (4.544 um) halfway between two pairs are
   blocked over the whole outline. The M7 wires and pins of the top and the
   M7 via stacks of the power grid stay in the other 142 tracks of each
   period. Where the outline ends in a
   part period, the stripe there is widened to keep the share at a third or
   more.

Shard
   The shard core is 111.132 by 244.620 um (2,058 sites by 906 rows) inside a
   margin of 1.08 um, and the outline is 113.292 by 246.780 um (run
   shard-s22). The outline follows the synthesized area at the
   utilization target, and it grew with the request-handling mends. It
   is described here as placed in the north row (R0), with its pin edge on the
   south. The SRAMs fill the northern part against the far wall, and the logic
   that talks to the top fills a strip along the pin edge. Coordinates are
   from the outline's lower left corner.

   ==============  ===========  ================  =================
   SRAM            orientation  x (um)            y (um)
   ==============  ===========  ================  =================
   table way 0     R180         1.08 to 17.80     77.54 to 161.54
   table way 1     MX           36.80 to 53.52    77.54 to 161.54
   table way 2     MY           1.08 to 17.80     161.66 to 245.66
   table way 3     R0           36.80 to 53.52    161.66 to 245.66
   tenant SRAM 0   MX           95.49 to 112.21   77.54 to 161.54
   tenant SRAM 1   R0           95.49 to 112.21   161.66 to 245.66
   ==============  ===========  ================  =================

   In R0 the ``fakeram_256x128`` has all its signal pins on M4 along its west
   edge, with the read data in the lowest 37 um and the write data, address,
   enables and clock above. It is placed only in R0, MY, MX and R180, which
   keep the pins on a vertical edge, and the pins of each SRAM face the
   logic. The table SRAMs stand 2 by 2 against the west wall around a
   channel of 19 um (x 17.80 to 36.80 um). The lower pair is mirrored about
   the x axis, and the four read ports meet at the middle of the channel (y
   124.5 to 198.7 um), where the forwarding and compare logic sits. The
   address registers, which all four ways share, sit in the decide region
   beside the channel at y 100 to 116 um (run shard-r11). The tenant SRAMs
   stand in a column against the east wall, mirrored in the same way, and
   face the 42.0 um region between the cluster and the column (x 53.52 to
   95.49 um). That region holds the decide logic,
   the in-flight match, the tenant logic, the aging walk and the decrement
   queue, with the tenant logic along its east side. Each SRAM is snapped down
   onto the M4 track grid after placement, by less than one track, so that
   its pins sit on tracks in all four orientations.

   The strip along the pin edge reaches up to y = 75.5 um, 2 um clear of the
   SRAMs. The two SRAM rows stand 0.12 um apart, three M4 pitches less the
   snap of the upper row. Ingress (the input FIFO and the credit return) sits at its west end
   under the request pins, the cookie engines in the middle, the verdict queue
   at the east end under the result pins, and the ring node near the clock
   pins. In the MX copies the SRAM orientations compose to the same four,
   which keeps both placements legal.

   All shard pins are on the pin edge, in slots 0.072 um apart that
   alternate between M5 and M3 tracks, and 2 um clear of the corners.

   ===============  =================================================================
   x (um)           pins, west to east (run shard-s22)
   ===============  =================================================================
   2.03 to 53.29    ``req_valid``, ``req_data``, ``req_credit``, ``cfg_ready``
   55.31 to 56.53   ``ring_in_*``, ``ring_rst_n``, ``xcore_rst_n``, ``ring_clk``,
                    ``scan_in``, ``scan_en``, ``test_mode``
   56.60            ``clk``
   56.67 to 57.68   ``rst_n``, ``xring_rst_n``, ``scan_out``, ``ring_out_*``
   59.70 to 111.25  ``res_credit``, ``res_valid``, ``res_data``
   ===============  =================================================================

Clock structure
---------------

============  ==================================  ==========================================
clock         source                              sinks
============  ==================================  ==========================================
``clk``       south pin, then its clock mux       the eight shard ``clk`` pins and the core
                                                  registers of the top
``ring_clk``  south pin, then its clock mux       the ring head node and the eight shard
                                                  ``ring_clk`` pins
``scan_clk``  south pin                           both clock muxes, in shift mode only
============  ==================================  ==========================================

The clock trees of both levels follow from the insertion that the floorplan
needs (see "Clock insertion" under "Sizes and margins"). The unit's
registers sit up to about 480 um of wire from the clock pins, and at the
slow corner a repeated wire costs about 0.37 ps/um at best, so the wire
alone takes some 180 ps at the top and 95 ps inside a shard. The trunks
are therefore laid by script with strong buffers on the upper layers, and
the tree builder only makes the trees below them.

Top
   Each clock pin has one buffer beside it, and each of the three clocks
   climbs the middle channel of the south row to the centre of the spine
   as a trunk on M6 and M7, with a repeater halfway (272 um in all). Both
   clock muxes stand at the centre of the spine, where the ``scan_clk``
   trunk meets them, so the two trees of shift mode share the whole trunk.
   Each mux drives one buffer, and that buffer drives the root of the
   top's own registers and a driver for each half of the spine. A driver
   stands halfway to the outer tap of its half and serves two taps on the
   centre line, one under each pair of facing shard pins (shards n and
   n + 4 at the same x), and a tap drives those two pins. The outer tap is
   a ``BUFx12f`` and the inner one a ``BUFx4f``, so that the shards behind
   both come level. The muxes are given their LVT cell.

   The clock gates stand at the middle of the registers they gate. The
   tree builder makes the gated branches first and then the trees from
   the root of the top's registers, so that it balances the gated branches
   with their delay. Tree cells at that root then bring the mean arrival
   at the top's registers to that of the shards' registers, which the top
   reads as each pin's arrival plus the insertion that the shard's timing
   view gives at the pin's slew.

   ``ring_clk`` is built the same way from its own mux, with its taps
   beside the ``clk`` taps, and the ring head's registers are clocked level
   with the top's ``clk`` registers, because in shift mode every bit from
   the head node into the core domain would otherwise need the difference
   as hold delay. In shift mode both trees carry ``scan_clk`` from the
   muxes on. The balance brings each shard's two pins to the same arrival,
   midway between early and late, within 5 ps at SS and FF, with the
   ``ring_clk`` pin aimed 4 ps later, because the paths from ``ring_clk``
   into ``clk`` registers see more of the spread than the paths back. The early and
   late arrivals of a pin lie some 50 ps apart at SS, because of the
   derates and because the mux passes ``scan_clk`` on two inputs, so each
   direction between the trees sees up to about half of that. The shard's
   repair constraints carry 10 ps either way and its hold margin 15 ps,
   and flat timing judges the rest in shift mode.

Shard
   The shard's ``clk`` pin is at the middle of its pin edge. Its leaves
   are the clock gates and, for the ungated registers, leaf buffers. A gate
   is copied so that each copy clocks a compact group of at most 16
   registers and stands beside it, and the copies share the gate's enable
   and test enable. The ungated registers get leaf buffers in groups of
   the same size. Region buffers (``BUFx16f``) each drive eight
   neighbouring leaves, and the copies of one gate share as few regions as
   they can, because their registers talk to each other over short paths.
   The tree builder makes the tree from the pin to the region buffers only,
   so gated and ungated registers lie two cells below a region buffer
   alike and no branch is delayed to match a deeper one. The gates keep
   the ``ICGx4`` that they are given. The ``ring_clk`` tree is delayed after
   its pin until its registers are within 8 ps of the ``clk`` registers'
   mean at SS, because in shift mode both pins see ``scan_clk`` together
   and the command word and its acknowledge cross between the two trees.

   The SRAM clock pins are taken off the clock while the tree is built and
   then hang on the register tree, each behind a buffer of its own beside
   its pin. The net they hang on is chosen by timing among the tree's nets
   nearest the pin, so that each SRAM is clocked up to 60 ps before the
   mean arrival at the registers at SS (about 35 ps at FF). A branch longer
   than 60 um gets a buffer every 60 um. The lower three SRAMs come 49 to
   59 ps early, and the upper three, whose branches from the root run 267
   to 280 um, only 14 to 19 ps (run shard-s10). The early clock is on
   purpose. It gives the read path the time that the compare logic needs,
   and it covers most of the hold that the SRAM inputs ask for (see "Hold
   buffers at the SRAM inputs"), while the paths into the SRAMs keep more
   than 300 ps of setup.

   ==============================================  ===================  ===================
   path, slack                                     SRAMs 18 to 52 ps    SRAMs 56 to 66 ps
                                                   late (shard-r8)      early (shard-r9)
   ==============================================  ===================  ===================
   SRAM read to the compare register, SS setup     +29.6 ps             +110.5 ps
   registers to the SRAM inputs, SS setup          +324.1 ps            +313.0 ps
   registers to the SRAM inputs, FF hold           +21.9 ps             +29.7 ps
   hold cells in front of SRAM inputs              543                  9
   SRAM outputs to registers, FF hold              +186.1 ps            +140.7 ps
   ==============================================  ===================  ===================

Views and levels
   Port budgets at both levels count from the mean clock arrival at the
   level's registers, so the chip brings its clock to the unit's pins
   early by the insertion (see the integration note). The timing view of
   the shard gives the insertion delay of its registers from each clock
   pin, the earliest and the latest register over the slew at the pin. The SRAMs and the lockup latches are left out, because the
   top balances its own registers against the shard's. The top's tree
   takes each shard ``clk`` pin as a sink that is that much early, reads
   the figure from the view, and balances its own registers to it, so that
   the port budgets between the levels hold on both sides.

Shift mode
   ``ring_clk`` has its own mux and a small tree to the ring head node and
   to the ``ring_clk`` pin of each shard. At 10 ns its skew matters only for
   hold on the hops between ring nodes. In shift mode both muxes pass
   ``scan_clk``, which then reaches the flops through the two trees. The
   trees are level at the shards' pins and inside the shards, and a scan
   chain that passes from one tree to the other still has a lockup latch
   (``DLLx*``) where it crosses. The shard's
   repair constraints let ``ring_clk`` come up to 10 ps before or after
   ``clk`` in shift mode, and its hold margin of 15 ps covers the rest.
   Sign-off of the shard alone times one clock on both pins, so the flat
   run judges this budget.

Gates and limits
   Clock gates are ``clock_gate`` instances with their test enable on
   ``scan_en``. The slew at the clock pins of registers must be at most
   60 ps at the typical corner. At each level the registers on port paths
   must be clocked within 30 ps of their mean arrival. The sign-off rule for
   ASAP7 allows 5% of the period (45 ps) or 30 ps, and we hold to the
   smaller figure because the port budgets below count on it.

Power grid
----------

Shard
   M1 and M2 rails run along the cell rows. Vertical M5 straps cross the rows,
   and a second set of M5 straps crosses the M4 supply stripes of the SRAMs,
   which repeat at 0.768 um across each SRAM. Horizontal M6 straps over them
   are the supply pins of the shard and its only supply connection. M5 straps
   are 0.12 um and M6 straps 0.288 um wide, with a VDD and a VSS strap of
   each at a pitch of 5.4 um, as in the stock ASAP7 grid.

Top
   The top has a mesh of horizontal M8 and vertical M9 straps, 1.6 um wide,
   with a VDD and a VSS strap of each at a pitch of 6.144 um. Vertical M7
   straps of 0.544 um, a VDD and a VSS strap 0.48 um apart at a pitch of
   13.632 um, stand between the blocked M7 stripes. They carry the mesh down
   through V7 and V6 stacks to the M6 pins of the shards and to the M5 and M6
   straps of the top in the head, spine and tail, which are laid like those
   of the shard. The mesh is fed at the bumps of the chip on M9. We assume one
   bump a rail at a pitch of 50 um in both directions, each a 16 um pad, and
   the integration notes state this. M9 is thin (0.4 ohm a square), and the
   drop analysis takes each bump as the strap points under its pad rather
   than as a single point.

Budget
   The static drop on each rail is at most 3% of the supply, shared as 1% in
   the shard and 2% at the top. At the typical corner (0.70 V) that is 7 mV
   and 14 mV. Each SRAM counts 4 mW, which makes 24 mW for the six in a
   shard. With about 15 mW for its logic and clock (estimate) a shard draws
   about 39 mW (56 mA), or 1.55 W/mm2 over its outline, and the unit draws
   about 0.32 W. A bump then feeds 3.9 mW (5.5 mA) of its 50 by 50 um square.

   ====================================================  ===============
   part of the supply path                               drop (estimate)
   ====================================================  ===============
   spreading from a bump in the M9 and M8 mesh           1.1 mV
   M7 straps and the V7 and V6 stacks into a shard       0.4 mV
   top, total                                            1.5 mV of 14
   M6 pins between the M7 straps, over an SRAM           0.6 mV
   V5 cuts from M6 to M5                                 0.7 mV
   M5 straps, V4 cuts and SRAM supply stripes            0.5 mV
   shard, total                                          1.8 mV of 7
   ====================================================  ===============

   These figures come from the sheet resistance of the layers (M8 and M9
   about 0.4, M7 0.40, M6 0.38 and M5 0.46 ohm a square), 8.2 ohm for each V6
   and V7 cut, 11.8 ohm for each V4 and V5 cut, and the currents above. The
   shard figure is for the denser SRAM area (2.9 W/mm2). Both levels stay
   within their share at three times the estimated power, and the drop check
   at sign-off decides.

Sizes and margins
-----------------

Times are at the slow corner (SS, 0.63 V, 100 C) unless stated otherwise.
Figures that rest on the typical-only SRAM view, on a cell-area estimate or on
the wire delay estimate below are estimates, to be recomputed from the first
placement.

Shard outline
   The outline follows from 52% utilization, which counts cells, taps and
   macros over the core.

   =====================================================  =========
   item                                                   um2
   =====================================================  =========
   six SRAMs of 16.72 by 84.0 um                          8,427
   26,000 instances at 0.159 um2 (estimate)               4,124
   taps and end caps, about 6,000 of 0.029 um2            175
   total                                                  12,726
   core at 52%                                            24,473
   core of 105.46 by 231.93 um (52.03%)                   24,460
   =====================================================  =========

   The average instance area is taken from the cells of the kit's LEF. We
   expect a quarter of the instances to be scan flops (``SDFHx1``,
   0.3645 um2), because the input FIFO, the SRAM pin registers, the read
   registers, the in-flight keys, the engine states and the secrets alone
   hold about 5,200 bits. The rest are gates and buffers at about 0.09 um2
   (``INVx1`` 0.044, ``BUFx2`` 0.073, ``NAND2x1`` 0.088, ``XOR2x2`` 0.160).
   Each 0.01 um2 on the average moves the core height by 4.8 um at this
   width, and at 0.1 um2 the core would be 204 um high. The core has an
   aspect ratio of 2.2. Its height holds the two SRAM rows (168 um) and a
   strip of about 62 um along the pin edge, and its width holds the SRAM
   cluster (52.4 um with its channel), the decide region (36.3 um) and the
   tenant column (16.7 um).

Spine height
   The buses of the spine run east to west on the horizontal layers M2, M4
   and M6. We assume that long wires can use 10% of the M2 tracks (the rest
   serve the cell rows), 60% of the M4 tracks and 50% of the M6 tracks (the
   rest hold the M6 straps, the vias to M7 and local wiring).

   ======  ========================  ==============  ===================
   layer   pitch                     tracks per um   for the buses
   ======  ========================  ==============  ===================
   M2      7 tracks a 0.27 um row    25.9            2.6
   M4      0.048 um                  20.8            12.5
   M6      0.064 um                  15.6            7.8
   total                                             22.9 wires per um
   ======  ========================  ==============  ===================

   The request bus carries the 442-bit dispatch word, 8 valids and 8 credit
   returns (458 wires). The ring hops, scan segments, resets and test signals
   add about 49, and the verdicts that the top sheds (about 97 wires) run
   from the head to the tail beside them, which makes about 604 wires along
   the whole length. Near the east end the streams of pairs 0, 1 and 2 (about
   98 wires each) join them, 898 wires in all. That needs 39.2 um, and the
   spine is 41.58 um (154 rows), which leaves 6% for the vias of the vertical
   pin taps and for the error of the estimate. The west end needs 26 um. Read
   as a channel, 12 um of M4 and M6 would give 437 tracks, too few for the
   request bus alone. Global routing at 41.58 um left 109 gcell edges over
   capacity, all at the spine's edges below the shards' request pins, so the
   spine is 47.25 um (175 rows), with a band of 2.7 um without cells along
   each pin edge.

Top outline
   The width is the core margin (2.16 um), the head column (27.2 um), four
   shards (4 x 113.292 um), three channels (7.67 um each), the tail column
   (27.0 um) and the margin again, 534.7 um in all. The height is the two
   margins, two shards (2 x 246.78 um) and the spine (47.25 um), 545.1 um.
   The top is 0.291 mm2 (run top-t24). The head column holds its cells
   within about 100 um of the centre line of the spine, and rows are laid
   only there, in the spine and in the middle channel of the south row,
   which carries the wires of the south pins. The east merge and its
   verdict output register sit in the spine near its middle, and the tail
   column holds only the verdict pins. Head and tail
   are equally wide, which puts the middle channel at the centre of the die.

Cycle budget
   The latency table gives the edges of a plain verdict. A MAC adds 20 edges
   (the engines' job queue, engine load, 16 SipRounds, the result register
   and the compare), and a second pass of a SYN adds 4 (address register,
   SRAM read, compare register, decide). A pass that waits
   for its slot adds one edge. The second pass keeps the slot parity of the
   first and waits only under contention.

   ====================================  =============  =====
   request                               verdict edge   limit
   ====================================  =============  =====
   no MAC                                12 or 13       14
   ACK verified by cookie                32 or 33       46
   SYN with a MAC and a second pass      36 or 37       46
   ====================================  =============  =====

Wire delay
   We estimate the delay of a buffered wire from a chain of repeaters timed
   at the slow corner with the Liberty of the kit and the layer resistance and
   capacitance of the ASAP7 platform (M4 20.3 ohm and 0.189 fF per um, M6
   11.9 ohm and 0.176 fF per um). Coupling and via resistance are left out.

   ======  ==============================  ================================
   layer   ``BUFx8`` (RVT) every 150 um    ``BUFx12f`` (RVT) every 150 um
   ======  ==============================  ================================
   M4      0.80 ns/mm                      0.65 ns/mm
   M6      0.63 ns/mm                      0.49 ns/mm
   ======  ==============================  ================================

   LVT repeaters are about 20% faster. We budget the long wires at
   0.65 ns/mm, as if they were all on M4 with ``BUFx12f`` repeaters. The
   request bus then needs about 1,500 repeaters (three a wire), and the size
   budget of the top must carry them.

Clock insertion
   The clock has to cross the floorplan before it reaches a register, so
   the floorplan sets a floor under the insertion delay. We time a chain of
   twelve equal LVT buffers at even spacing on one layer, at the slow
   corner with the platform's layer resistance and capacitance (M5 19.3,
   M6 11.9 and M7 12.5 ohm/um, about 0.15 to 0.18 fF/um), and divide the
   delay of the middle six stages by their length.

   ======  =================  =================  =================  =================
   layer   ``BUFx12f``        ``BUFx12f``        ``BUFx12f``        ``BUFx24``
           every 80 um        every 120 um       every 150 um       every 150 um
   ======  =================  =================  =================  =================
   M5      0.50 ps/um         0.48 ps/um         0.49 ps/um         n/a
   M6      0.45 ps/um         0.40 ps/um         0.40 ps/um         0.44 ps/um
   M7      0.42 ps/um         0.38 ps/um         0.37 ps/um         0.41 ps/um
   ======  =================  =================  =================  =================

   Beyond 150 um the figure rises again (0.37 ps/um at 200 um and 0.39 at
   250 on M7), and the slew at 150 um is 28 ps. About 30 ps of each stage is
   the buffer itself, so the trunks use ``BUFx12f`` to ``BUFx24`` repeaters
   about 150 um apart on M6 and M7.

   The farthest shard clock pins are those of shards 0 and 3, 181 um east
   or west of the clock pins and 295 um north of them, and the top's
   farthest registers stand at the west end of the head column, 540 um
   away. Inside the shard the farthest register is 198 um from the ``clk``
   pin (99% lie within 189 um, run shard-r11). The floor of the mean
   arrival at SS is then:

   ===================================================  ===========
   stage (``clk``, SS)                                  ps
   ===================================================  ===========
   pin buffer, driven by the SDC's ``BUFx2``            39
   clock mux (as synthesized, ``OA222x2``)              47
   477 um of trunk to shards 0 and 3 at 0.37 ps/um      176
   at the shard ``clk`` pins                            262
   shard root buffer                                    30
   198 um on M5 to the farthest registers, 0.48 ps/um   95
   leaf buffer                                          30
   clock gate, for gated registers                      35
   inside the shard                                     190
   unit, at the registers                               452
   ===================================================  ===========

   The pin buffer and the mux are figures of run top-r15, and the stages
   inside the shard those of run shard-r11. The head column's registers,
   at 540 um, are reached after 286 ps, so the top's registers are always
   clocked later than the floor of their wire and level with the shards'.
   A balanced tree clocks every register at the arrival of its slowest
   branch, so the floor of the mean is the floor of the slowest branch.
   It lies at the target of 450 ps. Only the pin buffer and the mux (86 ps)
   are not set by the wire, so the trees must take less than 1.0's cells
   there, and every other stage has to come out close to its figure.

   ===================================  ==========  =============  =============
   ``clk``, SS, midway arrival          floor (ps)  1.0 (ps)       1.1 (ps)
   ===================================  ==========  =============  =============
   shard ``clk`` pins                   262         342            270
   inside the shard, from its pin       190         225            208
   the unit's registers                 452         572            490
   ===================================  ==========  =============  =============

   Release 1.0 is runs shard-r11 and top-r15, and release 1.1 runs
   shard-s10 and top-t18. The unit's figure is the mean over all 75,122
   registers in flat timing on the sign-off extraction (run flat-t18), and
   the pins and the shard's tree are the flow's. Release 1.1 misses the
   target by 40 ps. In
   the top the mux output comes at 154 ps, on the floor of the trunk, and
   a buffer behind it that covers no distance takes 31 ps. The shard's
   tree takes 18 ps over its floor, because the fan-out to 8,208 registers
   needs two levels of branching, each slower than a repeater (see
   ``runs/shard_route.rst``).

Shard port budgets
   A port path between the levels takes one cycle. The shard has 500 ps of
   input delay and 450 ps of output delay, counted from the mean clock
   arrival at the registers. The farthest request pin is that of shard 3, at
   about 420 um of wire from the dispatch register at the east edge of the
   head column. A result pin is at most 50 um from its pair FIFO.

   ==================================================  =====
   dispatch register to the input FIFO of shard 3      ps
   ==================================================  =====
   clock to output of the dispatch register            70
   420 um of wire at 0.65 ns/mm                        273
   5% late derate on both                              17
   skew and clock path derates between the levels      60
   kit update, 6.6% on the wire                        18
   outside the shard, against 500                      438
   ==================================================  =====

   This leaves 62 ps spare. The 60 ps cover 30 ps of skew and the 5% derates
   on the two clock paths where they are not common (about 300 ps each).
   Inside the shard, 909 - 500 - 27 = 382 ps remain, and after the setup of
   the flop (42 ps) 340 ps for an input buffer, about 30 um of wire and the
   write select of the FIFO, which we expect to take about 120 ps. The other
   ports follow the same count.

   ==========================================  ============  =========  =========
   path                                        budget (ps)   needed     spare
   ==========================================  ============  =========  =========
   ``res_*`` to the pair FIFO                  450 output    178        272
   ``req_credit`` of shard 3 to the head       450 output    407        43
   ``res_credit`` from the pair FIFO           500 input     170        330
   inside the shard, register to output pin    432           about 110  about 320
   ==========================================  ============  =========  =========

   The credit return from shard 3 crosses the same 420 um. It must land in a
   plain register at the head and reach the credit counter one cycle later. A
   credit then comes back 5 or 6 cycles after its dispatch, while a shard
   takes at most one request every two cycles, and four credits keep a single
   shard busy. The longest path inside the top, from the register of pair 0
   to the verdict output register (385 um), needs about 530 ps of the cycle.

   The least delays count from the same mean, and flat timing proves them
   at every corner in both modes. They follow from the routed levels
   (``make shard-budgets``, ``runs/shard_budgets.rst``): the launching
   register's clock against the shard's register mean, plus clock to
   output and wire at FF, the least over the eight placements.

   ==================================  ==================  ===========
   inputs, FF                          least delay from    least
                                       the top (ps)        delay (ps)
   ==================================  ==================  ===========
   ``req_data``, nearest shard         32.7 to 39.0        40
   ``req_valid``                       39.2                40
   ``res_credit``                      41.2                0
   every other input                   n/a                 0
   ==================================  ==================  ===========

   The request bus reaches the nearest shards (0, 4 and 5) 32.7 to 39.0 ps
   after their mean at FF in run top-t11 and the farther ones later. The
   request inputs take 40 ps, and the shard's hold margin of 15 ps covers
   the difference, which flat timing checks. The bus is built by repair,
   so the figure is that of the routed top and no planned minimum. A least
   delay of 25 ps gave 1,012 hold cells on the shard's ports, against 404
   with 40 ps (runs shard-s10 and its trial), because each 15 ps takes one
   more cell on every request bit. ``res_credit`` keeps 0, because it is one
   bit. The outputs keep a least delay of 0: the pair FIFOs capture
   ``res_data`` up to 25 ps after the shard's mean at FF, which the top's
   own hold repair covers once for each pin.

Read cycle
   The SRAM has a clock to output of 218 ps in its typical-only view, 240 ps
   with the 10% derate. After the setup uncertainty (27 ps) and the setup of
   the flop (42 ps), 600 ps remain for the wire from the read pins, the
   forwarding mux, the four fingerprint compares and the expiry check.

Setup margin for the kit update
   The kit update raises wire capacitance by 10% on M1 to M4 and by 6% on M5
   to M7. In the repeater chains above that slows a stage by 5.0 to 6.6% on
   M4 and by 2.9 to 3.9% on M6, and a gate stage with 20 um of M2 by 3 to 5%.
   We therefore close each path inside a level with at least 30 ps of setup
   slack at the slow corner, which is 3.4% of the 882 ps that the uncertainty
   leaves. The port budgets above already carry 6.6% of their wire delay. The
   cells that the update bans (the smallest drive of each SLVT cell, and AOI
   and OAI cells with more than four inputs) are kept out of synthesis and
   repair from the first run, and the ECO then only has to win back the
   capacitance. Repair in the flow aims at 40 ps, for the difference
   between its estimates and the extracted layout (10 to 15 ps so far).

Utilization for the kit update
   The ECO keeps the outline of the frozen shard, so the cells that it adds
   count against the same 52%. Its additions are bounded from the frozen
   layout's slack. With no setup end within 60 ps of the limit at SS, we
   allow three cells for each of the ends within 90 ps (270 in run
   shard-r9), and one ``HB1xp67`` for each of the ends that meet hold at FF
   by less than 20 ps (408), about 105 um2 or 0.4 points of the core. The
   frozen shard must therefore route at or below 51.6%. The floorplan sizes
   the core for 52% once placed, and routing ends lower, because hold cells
   and the tree are smaller than the growth that it allows (51.45% in run
   shard-r11). The top is not bound this way, because its core is fixed by
   the shards and the channels and its own cells take 2.4% of it (run
   top-r15).

SLVT budget
   At most 25% of the instances of each level may be SLVT, which is 6,500 in
   a shard of 26,000 and 4,250 at the top of 17,000. Synthesis maps with RVT
   and LVT, and repair adds SLVT only where a path needs it (the SipRounds,
   the decide cycle and the mixer). The frozen design stays at or below 20%
   (5,200 and 3,400), which leaves 5 points (1,300 and 850 instances) for the
   swaps of the ECO.

Hold buffers at the SRAM inputs
   Each SRAM has 138 input pins (128 write data, 8 address, ``we_in`` and
   ``ce_in``), and a shard has 828. Their hold of 50 ps becomes 55 ps with
   the 10% derate, and 63 ps with the hold uncertainty. A register beside the
   pin reaches it 35 to 49 ps after the clock at FF (``SDFHx4`` to
   ``SDFHx1`` driving the 5 fF pin). After the 5% early derate each pin is 16
   to 29 ps short if the SRAM is clocked level with the register, and 31 to
   44 ps short of the repair margin below. A ``BUFx2`` adds about 21 ps at FF
   and the hold cell ``HB1xp67`` about 34 ps, so each pin would take one or
   two cells, 830 to 1,660 a shard. The SRAMs are therefore clocked 60 ps
   early at SS, about 35 ps at FF (see "Clock structure"), which covers most
   of the deficit. Run shard-r9 has 9 hold cells in front of 26 SRAM pins,
   where run shard-r8, with the SRAMs clocked late, had 543 in front of 637.

Hold margin
   Hold inside a block reads 4 to 6 ps worse in the flat run than in the
   block alone, so the shard's sign-off keeps at least 6 ps at FF in both
   modes. Repair aims at the placement and global-route estimates, and
   sign-off read 9 ps less than that target in run shard-r8. The shard
   therefore repairs hold to 15 ps. The skew of up to 10 ps between its two
   clock pins in shift mode is in the shift constraints, not in this margin,
   because it concerns only the paths between the two trees.

Throughput
   An engine completes a MAC every 16 cycles and starts the next one at once.
   Each SYN that is not dropped needs one MAC, and an evenly spread flood
   sends each shard one request in eight cycles.

   =======  ====================  ==========================  ============
   ENGINES  MACs a cycle, shard   flood that the unit takes   engine load
   =======  ====================  ==========================  ============
   1        1/16                  0.5 a cycle                 100%
   2        1/8                   1 a cycle                   100%
   3        3/16                  1 a cycle                   67%
   =======  ====================  ==========================  ============

   Each engine adds half a request a cycle of flood throughput, up to the
   limit of one at the top. With two engines a SYN flood also takes half of
   the slots of a shard, because each SYN makes a first and a second pass
   (two of the four slots in eight cycles). The other half remains for ACKs
   and maintenance once the flood runs at its steady rate. Until the engines
   settle, a few of a shard's requests can be shed, because the first pass of
   every SYN or ACK needs a free job buffer while the engines run at full
   load. A single shard makes one pass every two cycles (500 in 1,000
   cycles), but it answers SYNs that need a MAC only at the rate of its
   engines (125 in 1,000 cycles with two engines), and the top sheds the
   rest. A flood of random tuples reaches the shards unevenly. With two
   engines part of it is shed, and the testbench records that rate beside
   the flood figure.

Size and the choice of ENGINES
   The first synthesis of the complete shard with two engines gave 29,297
   cells (9,231 registers), and the one after the last RTL changes 30,000
   cells. Once placed with setup repair and taps (run shard-p2) the shard
   holds 33,283 cells and 3,947 taps, 37,230 instances, before the clock tree
   and the hold buffers. One engine with its message buffer is about 3,800
   cells, so one engine would give about 29,500 placed cells and three about
   37,000. By size alone one engine comes nearest the planned 26,000, but it
   halves the flood that the unit takes (table above), and the requirements
   ask for an evenly spread SYN flood at the full rate of one request a
   cycle. We therefore keep ``ENGINES = 2``, the smallest count that meets
   the flood rate, and accept a shard about 40% over the planned size. It
   stays inside the ceiling of 52,000 instances. The largest parts of the
   shard are the input FIFO (1,840 flops), the in-flight table (2,373 flops)
   and the two engines with their buffers (about 2,900 flops). The top holds
   about 28,800 cells in synthesis (9,582 registers), against 17,000 planned,
   of which the keyed mixer is about 9,600 and the pair FIFOs about 3,000
   flops; it stays inside its ceiling of 34,000.
