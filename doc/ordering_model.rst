Ordering model of the shard
===========================

The table pipeline of a shard, its in-flight match, the decrement queue and
the aging walk together keep two promises: requests to one key take effect in
order, and every tenant's count equals its stored entries plus its
reservations. We check both with two small Murphi models before the table
pipeline RTL is written. The models are in ``model/murphi`` and are run with
Rumur (Debian package ``rumur``) by ``model/murphi/run.sh``, which generates
each verifier, compiles it with ``cc -O2 -mcx16`` and fails unless the
checker completes without an error within five minutes. Section names below
refer to the plan of record, "SYN-flood admission unit: specification".

Models
------

``messages.m`` treats each unit of the shard as an agent that exchanges
messages. A request arrives at the in-flight match and makes its first pass,
which either answers it at once or creates an in-flight entry and sends an
engine job. An engine completion goes back to the entry, and a SYN that
missed then makes its second pass. The aging walk frees expired entries and
queues decrements, the queue is popped by decrement operations, and limits
writes change a quota. Every pass is atomic, so this model checks the table
and tenant rules of "Request handling" against every interleaving of the
units. A completion or a second pass for an entry that does not wait for it
is an explicit error, as are a push onto a full queue, a decrement of a zero
count and a count overflow.

``pipeline.m`` steps the table pipeline one clock edge at a time with the
slot schedule of "Slot schedule": a pass is scheduled at an odd edge, reads
at the next even edge ``E``, registers its compare data at ``E+1`` after
forwarding from the write data register, decides at ``E+2`` and writes at
``E+3``. The tenant SRAM word holds two tenants and is written whole. The
model contains the in-flight table, second-pass priority, the decrement
queue, decrement operations and walk visits both as full passes and in
stolen write cycles with the cancel rule of "Maintenance operations", and the
forcing rule with a shorter wait. Engines finish one or two cycles after
their job. Requests, ticks and walk periods can arrive before any slot.

``inflight.m`` counts the in-flight entries of one shard cycle by cycle:
the first passes in the job buffers, the jobs queued for the two engines,
the engines and their finished results, the passes between issue and
decide, the SYNs that wait for their second pass and the verdict queue. It
checks that every entry is in exactly one of these places, that the
occupancy never exceeds ten with an unlimited table, and it covers both a
state with ten entries and one in which a table of nine is full while
every other rule would let a first pass issue. Seen failing once: with the
bound set to nine, the model finds a state in which every other rule
admits a first pass and nine entries are held, and stops there with its
trace.

Sizes
-----

Each size is the smallest at which the requests of interest collide.

=====================  ==============================  ==============================
item                   ``messages.m``                  ``pipeline.m``
=====================  ==============================  ==============================
sets x ways            1 x 2                           2 x 1
tenants                2                               3, tenants 0 and 1 in one
                                                       tenant word
keys                   3 (two of tenant 0)             3 (keys 1 and 2 share set 0
                                                       and tenant word 0)
in-flight entries      2                               2
decrement queue        2                               2
quota                  1, limits writes set 1 or 2     2 for tenant 0, else 1
MAC latency            any                             1 or 2 cycles
forcing wait           not modelled                    2 slots
=====================  ==============================  ==============================

Properties
----------

Both models check the following as invariants at every step.

* Data. For every tenant, count equals stored entries plus reservations plus
  queued decrements. In ``pipeline.m`` the stored view is the SRAM contents
  with the pending write data applied. At a quiescent point (no in-flight
  entry, empty queue, no maintenance operation) count equals stored entries.
* Ownership. A key is in flight at most once, and a SYN that waits to insert
  has no live entry. In ``messages.m`` a stored entry also holds the tenant
  of its key, and a key is stored live at most once.
* Order. A first pass that is not dropped finds no in-flight entry for its
  key when it decides, so a later request never overtakes an earlier one and
  an insert never races the ACK that validates it.
* Bounded wait. In ``pipeline.m`` a maintenance operation is placed within
  the forcing wait plus one slot for each in-flight entry.

Progress is checked with Rumur liveness properties (from every reachable state
a state can be reached in which the property holds): every in-flight entry
gets its verdict, the ingress drains, the decrement queue drains and the walk
visits. Deadlock detection is on.

Results
-------

Runs with four threads:

===============  ==========  ============  =======  ====================
model            states      rules fired   time     result
===============  ==========  ============  =======  ====================
``messages.m``   56,328      625,016       3 s      no error
``pipeline.m``   1,877,358   8,151,922     69 s     no error
===============  ==========  ============  =======  ====================

To see that the checks are not vacuous we also ran altered copies of the
models. Each change below was made alone.

===================================================  ================================
change                                               result
===================================================  ================================
rule change F1 undone                                count invariant fails
rule change F2 undone                                count invariant fails
rule change F3 undone                                push onto a full queue
in-flight match when the slot is scheduled           order check fails
no forwarding of the tenant word, or of the set      count invariant fails
cancel rule without the pass after the read          count invariant fails
cancel rule without the pass before the read         no error (the clause is redundant)
no forcing                                           bounded wait fails
second passes without priority                       liveness fails
no in-flight drop (``messages.m``)                   key in flight twice
walk without the room check (``messages.m``)         push onto a full queue
===================================================  ================================

Findings
--------

F1. Own entry overwritten with a reservation
   The rule for evictions only counts down another tenant's entry. When a
   second pass that holds a reservation writes over its own tenant's entry
   (an expired one, or the oldest in a full set), the reservation becomes the
   new entry and the old one is never counted down. The shortest trace:

   1. A SYN of tenant 0 misses, reserves (count 1) and is inserted.
   2. The entry expires before the walk visits its set.
   3. A limits write raises the quota to 2. The count stays 1.
   4. The same SYN again misses, because an expired entry counts as free, and
      reserves (count 2).
   5. Its second pass writes over its own expired entry. One entry is stored
      and the count is 2.

   Rule change: a second pass with a reservation that overwrites a valid
   entry of its own tenant returns the reservation in the same pass (count
   minus one in its own tenant word) and queues nothing.

   Testbench case: with quota 2, insert a tuple, let it expire before the
   walk visits, send its SYN again, drain, and check that the tenant can
   insert exactly two new entries. A second case fills a set with one own
   entry (the oldest) and three entries of other tenants before a SYN of a
   new tuple of the same tenant.

F2. Forwarding on the SRAM word
   Tenants ``2k`` and ``2k+1`` share one 128-bit tenant SRAM word, and
   ``sram_256x128`` has no write mask, so every tenant write rewrites both
   halves. If forwarding compares only the tenant number, the other half
   comes from a stale read and the previous pass's update of the neighbouring
   tenant is lost.

   ====  ==========================================================
   edge  event
   ====  ==========================================================
   1     SYN A (tenant 1) is scheduled
   2     A reads tenant word 0, counts {0, 0}
   3     A compares, SYN B (tenant 0) is scheduled
   4     A reserves, write data {0, 1}; B reads word 0, {0, 0}
   5     A's write lands; B compares without forwarding (other tenant)
   6     B reserves, write data {1, 0}; tenant 1 has lost its count
   ====  ==========================================================

   Rule change: forwarding, and the "same word" compare of the cancel rule,
   use the SRAM word address (SRAM ``t[9]``, word ``t[8:1]``) and replace the
   whole 128-bit read word.

   Testbench case: SYNs of tenants ``2k`` and ``2k+1`` to one shard in
   consecutive slots, both inserted, then each tenant must insert exactly its
   quota. A token-taking SYN right after a reservation of the neighbouring
   tenant is a second case.

F3. Room for the walk
   The walk's room check is made when its slot is scheduled. The second pass
   in the slot ahead decides one edge later and can still queue a decrement,
   after which the walk frees up to four entries. With four free entries the
   queue overflows by one. In the model trace a second pass queues the
   decrement that fills the queue while the walk is already scheduled, and
   the walk then frees one expired entry onto the full queue. A walk in
   stolen write cycles is safe, because the only pass that can queue before
   its write also writes the table in that cycle and cancels it.

   Rule change: a walk visit starts only when the queue has room for five
   (the ways plus one). A walk that finds no room when it would start goes
   back to waiting for its period and does not hold the maintenance unit,
   because decrements could otherwise never run.

   Testbench case: a shard-level test with four queued decrements, a walk due
   on a set with four expired entries and an evicting second pass in the slot
   ahead of the walk. The decrement queue should also carry an assertion that
   a push never finds it full.

In-flight match in the compare cycle
   If the in-flight match is made when the slot is scheduled, it misses the
   entry that the previous first pass registers at the edge of the new read.
   A retransmitted SYN in the next slot is then not dropped, and both copies
   reserve. The match must be registered at ``E+1`` against the in-flight
   table after edge ``E``, which already holds the previous pass's entry, so
   no bypass is needed. Testbench case: the same SYN twice in consecutive
   slots of one shard, where the second must get reason 5 and exactly one
   entry and one count result.

The cancel rule's clause for the pass before the maintenance read is
redundant. That pass writes in the maintenance write cycle, so it already
cancels the operation if it writes the group, and its read alone does no
harm. We keep the clause because it keeps the cancel decision off the
pass's write enable.

Decisions
---------

The models use these rules, which the specification does not state.

* A first pass is scheduled only when an in-flight entry is free, counting
  the first pass in the slot ahead. There is no verdict for a full in-flight
  table, so the ingress holds the request.
* A SYN that hits (valid, not expired, same fingerprint and tenant) still
  needs its MAC but makes no second pass. Its entry is freed at the MAC
  compare.
* The first pass stores whether it reserved in the in-flight entry, and the
  second pass does not check the quota again.
* Under quota, a free way is an invalid or expired one, lowest numbered. If
  it holds another tenant's entry and the queue is full, the SYN goes
  stateless and returns its reservation.
* At quota, the models count the tenant's expired entries among its own, so
  such a SYN can replace one. The specification counts only unexpired
  entries, which leaves an expired own entry for the walk. Both keep the
  count equal to the entries and reservations, but the specification's rule
  is not the one that was model-checked here. With no own entry in the set
  the SYN stays stateless and writes nothing.
* The in-flight entry is written at the first pass's decide edge and freed
  with the verdict.
* A token drop, an in-flight drop and an ACK sent to an engine write
  nothing. A SYN first pass writes its tenant word. An ACK admit writes the
  set and the tenant word. A second pass writes the set when it places the
  entry and the tenant word when it returns a reservation. The cancel rule
  looks at these writes.
* A pass queues its decrement at its decide edge. A maintenance operation
  queues and pops only when its write is committed, so a cancelled walk
  queues nothing. A second pass judges the queue full by its count at the
  decide edge.
* One maintenance operation runs at a time, with decrements ahead of limits
  writes and limits writes ahead of the walk.
* In a forced slot only first passes skip. A waiting second pass still takes
  the slot.

What the models leave out
-------------------------

The token bucket, the MAC, the cookie, the secrets and the time slots are
free choices (a token is there or not, a cookie verifies or not). The
verdict queue never fills, engines always take a job, and the reset sweep and
the ring crossing are not modelled. ``pipeline.m`` has no limits writes,
because they take the same path as decrements, so their priority is checked
only in ``messages.m``. Ages are not modelled: ``messages.m`` lets any entry
be the victim, and ``pipeline.m`` has one way in each set. Expiry is a one-bit
stamp, and time advances only after the walk has freed every expired entry,
which stands for the walk deadline of "Time". In ``pipeline.m`` requests,
ticks and walk periods change only before odd edges, so a tick never falls
between a pass's compare and its decide. Fingerprint collisions between
tenants are left out, because the tenant is hashed into the fingerprint. The
full sizes (four ways, 16 in-flight entries, a queue of eight, a forcing wait
of 64 slots and 16 MAC rounds) are not checked.
