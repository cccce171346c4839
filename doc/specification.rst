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
tabulated in the interface specification (doc/interface.rst), and the review
of this plan is in the design review table (doc/design_review.rst).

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
3        cookie  SYN, stateless (over quota with no own entry, set
                 hit, or the decrement queue full)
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
   holds the requests that arrive in the cycle after ``req_ready`` falls.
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
                   or a second pass, 16 entries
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
   the testbench). ``now`` is the tick counter's low eight bits. An entry's
   age is ``now - stamp`` modulo 256, and it is expired when its age is
   greater than the expiry limit (a ring register, at most 127). Every pass
   treats an expired entry as free, so lookups never depend on the aging
   walk. The walk must visit each set within ``256 - limit`` ticks, which it
   does by a wide margin because it is also forced (below). The cookie time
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
   sit beside the SRAM pins.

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
     oldest entry in the set if it has one (count unchanged), else the SYN
     stays stateless.
   - An ACK that hits (valid, not expired, same fingerprint and same tenant)
     is admitted when ``ack - 1`` equals the stored ISN, and the entry is
     freed and its tenant's count decremented in the same pass. An ACK that
     misses, or hits with another ISN, queues for an engine and is admitted
     if its cookie verifies, else dropped. It makes no second pass.
   - Any request whose key matches an in-flight request is dropped at once
     (reason 5). A later request to one key can then never overtake an
     earlier one, and an insert never races the ACK that validates it.
     Requests to one tenant take their passes in order, and the count is
     reserved in the first pass.
   - Evicting or expiring another tenant's entry queues a decrement for that
     tenant. A second pass that would evict while the decrement queue is
     full takes the stateless path and returns its own reservation. A walk
     visit starts only when the queue has room for four more. The count of
     every tenant then always equals its stored entries plus its
     reservations.
   - A request's checks are taken in this order: in-flight key match
     (reason 5), bad flags (8), then the SYN or ACK rules. A SYN that hits
     an entry (valid, not expired, same fingerprint and tenant) still takes a
     token, reserves nothing and is answered with reason 3.
   - Only unexpired entries count as a tenant's own entries, and an expired
     entry is free for an insert. An insert that overwrites another tenant's
     valid entry (expired or not) queues a decrement for that tenant.
   - The secret, generation and time slot of a SYN's cookie are those at the
     start of its MAC. The entry's stamp is ``now`` at its second pass.
   - A full in-flight table stalls the ingress until an entry is freed.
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
   and applies limit writes. An operation that has waited 64 slots makes the
   ingress skip one slot. Second passes take slots ahead of first passes.

Cookie and MAC
   The cookie is the SYN's ISN: time slot bits 1:0 (31:30), secret
   generation (29), MSS index (28:27), sack_ok (26), MAC bits 25:0 (25:0).
   The MSS index chooses the largest of 536, 1220, 1440 and 1460 that is not
   above the SYN's MSS (index 0 when none is). The MAC is SipHash-2-4, keyed
   by the current secret for a SYN, over a 42-byte message: ``src_addr``
   (bytes 0 to 15, least significant byte first), ``dst_addr`` (16 to 31),
   ``src_port`` (32, 33), ``dst_port`` (34, 35), tenant (36, 37), the 16-bit
   time slot (38, 39), proto (40), and ``{4'b0, v6, sack_ok, mss_index}`` (41).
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
   them.

Ring
----

The ring carries bytes with a valid bit on ``ring_clk``. Each node registers
the ring word and forwards it. The head node is hop 0 and shard ``n`` is hop
``n + 1``. A command is a header byte followed by its payload, in consecutive
valid cycles: ``header = {done, broadcast, hop[3:0], op[1:0]}``. A node that
sees a header with ``done = 0`` and either ``broadcast = 1`` or ``hop = 0``
takes the command if the op is one that it takes. Secrets are normally loaded
by broadcast, so that every shard holds the same ones. A node forwards an addressed header with ``hop - 1`` until
it is taken, and the taking node forwards it with ``done = 1``, so the command
returns on ``ring_out`` marked as applied. A broadcast header is forwarded
unchanged, and ``done`` stays 0.

====  ==============  ======================  ===============================
op    command         payload bytes           taken by
====  ==============  ======================  ===============================
0     config write    register (1), value (4)  shard, addressed or broadcast
1     secret load     16, key bit 7:0 first   shard, addressed or broadcast
2     limits write    tenant (2), quota (2),  shard, addressed or broadcast
                      burst (2), rate (2)
3     hash key load   16, key bit 7:0 first   head node, addressed only
====  ==============  ======================  ===============================

Multi-byte fields are sent least significant byte first. The registers of
config write are in the interface specification. A node passes a taken
command to the core through a handshake whose data register is held while
the request toggles. The core applies a config write or a secret load in the
cycle it sees the toggle, and a limits write as a maintenance operation
within 64 slots. Commands to one node must be at least 16 ring cycles apart
from header to header; a command that arrives while the previous one is
still held is ignored.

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
After a ring reset the ring must be idle for 8 ring cycles before the first
header.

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
and ``scan_out`` ports.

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
for its slot. A MAC adds an engine start, 16 rounds and the compare, and a
SYN's second pass adds one more pass; both stay under 40 edges.
