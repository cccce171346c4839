Ordering model of the shard
===========================

The table pipeline of a shard, its in-flight match, the decrement queue and
the aging walk together keep two promises: requests to one key take effect in
order, and every tenant's count equals its stored entries plus its
reservations. We check both, and the occupancy of the in-flight table, with
three small Murphi models. The models are in ``model/murphi`` and are run
with Rumur (Debian package ``rumur``) by ``model/murphi/run.sh``, which
generates each verifier, compiles it with ``cc -O2 -mcx16`` and fails unless
the checker completes without an error within five minutes. Section names
below refer to the plan of record, "SYN-flood admission unit:
specification".

Models
------

``messages.m`` treats each unit of the shard as an agent that exchanges
messages. A request arrives at the in-flight match and makes its first pass,
which either answers it at once or keeps an in-flight entry and sends an
engine job. An engine completion goes back to the entry, and a SYN that
missed then makes its second pass. The aging walk frees expired entries and
queues decrements, the queue is popped by decrement operations, and limits
writes change a quota. Every pass is atomic, so this model checks the table
and tenant rules of "Request handling" against every interleaving of the
units. A second pass with a reservation waits until the queue has room for
its eviction and then always inserts. Completions and second passes come in
any order, which includes the job order that the engines keep. A completion
or a second pass for an entry that does not wait for it is an explicit error,
as are a push onto a full queue, a reserved second pass that meets a full
queue, a decrement of a zero count and a count overflow.

``pipeline.m`` steps the table pipeline one clock edge at a time with the
slot schedule of "Slot schedule": a pass issues at an odd edge, reads at the
next even edge ``E``, registers its compare data at ``E+1`` after forwarding
from the write data register, decides at ``E+2`` and writes at ``E+3``. The
tenant SRAM word holds two tenants and is written whole. A SYN or ACK first
pass takes an in-flight entry at issue and keeps the set of entries that held
its key then. At ``E+1`` it is dropped if one of them is still held, and a
dropped pass gives its entry back at ``E+2``. MACs finish in job order, and
second passes issue in that order. A second pass with a reservation issues
only while the queue, plus the ways of a running walk, leaves room for two
decrements, and while it waits the first passes wait behind it and
maintenance takes the slots. The model also contains the decrement queue,
decrement operations and walk visits both as full passes and in stolen write
cycles with the cancel rule of "Maintenance operations", and the forcing
rule with a shorter wait. A stolen read is decided at an even edge, as in the
RTL, so a walk's room check there does not yet see the decrement that the
pass deciding at the same edge pushes. Engines finish one or two cycles after
their job. Requests, ticks and walk periods can arrive before any slot.

``inflight.m`` counts the in-flight entries of one shard cycle by cycle:
the first passes in the job buffers, the jobs queued for the two engines,
the engines and their finished results, the passes between issue and
decide, the SYNs that wait for their second pass and the verdict queue. A
SYN or ACK first pass takes an entry and a job buffer at issue, and an
in-flight drop is one of the passes answered at decide. Bad-flags passes
take neither. The result register serves the oldest finished job, and a job
never ends before one that was loaded ahead of it. A second pass at the head
of the queue may wait for room in the decrement queue, which holds the first
passes back. The model checks that every entry is in exactly one of these
places and that the occupancy never exceeds ten with an unlimited table, and
it covers both a state with ten entries and one in which a table of nine is
full while every other rule would let a first pass issue.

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
decrement queue        2                               3
quota                  1, limits writes set 1 or 2     3 for tenants 0 and 1, 1 for
                                                       tenant 2
MAC latency            any                             1 or 2 cycles
forcing wait           not modelled                    3 slots
=====================  ==============================  ==============================

In ``pipeline.m`` a walk needs room for its one way and two more decrements,
so the queue must hold three before a walk can start at all. Two reserved
second passes in consecutive slots can meet a queue that already holds two
decrements only if tenants 0 and 1 have a quota of three and a decrement
operation can wait three slots before it forces one. With a quota of two for
tenant 0, or a forcing wait of two slots, a room check for one decrement
shows no error.

Properties
----------

Both models check the following as invariants at every step.

* Data. For every tenant, count equals stored entries plus reservations plus
  queued decrements. In ``pipeline.m`` the stored view is the SRAM contents
  with the pending write data applied. At a quiescent point (no in-flight
  entry, empty queue, no maintenance operation) count equals stored entries.
* Ownership. A key is held at most once by a request past its first pass's
  decide, and a SYN that waits to insert has no live entry. In
  ``messages.m`` a stored entry also holds the tenant of its key, and a key
  is stored live at most once.
* Order. A first pass that is not dropped finds no entry of an earlier
  request to its key when it decides, so a later request never overtakes an
  earlier one and an insert never races the ACK that validates it.
* Queue room. A second pass with a reservation never meets a full decrement
  queue when it decides, and nothing is pushed onto a full queue.

``pipeline.m`` also checks these.

* A first pass is dropped only while another request holds its key. A
  request one slot behind a pass to the same key that was answered at its
  decide edge is therefore judged on its own.
* A second pass never issues while an earlier first pass still owes its
  second pass, and the job order holds every entry past its decide once.
* Bounded wait. A maintenance operation is placed within the forcing wait
  plus one slot for each in-flight entry plus one. The extra slot goes to a
  stolen read that restarts just before the operation is forced and is then
  cancelled. The RTL loses the same slot.

Progress is checked with Rumur liveness properties (from every reachable state
a state can be reached in which the property holds): every in-flight entry
gets its verdict, the ingress drains, the decrement queue drains and the walk
visits. Deadlock detection is on.

Results
-------

The figures come from one run of ``make model`` (four threads) at commit
``07b5ee0``, whose models are those of commit ``1bd5709``. An earlier run of
the same models gave the same state and rule counts; the times vary.

===============  ==========  ============  =======  ====================
model            states      rules fired   time     result
===============  ==========  ============  =======  ====================
``messages.m``   56,216      620,216       1 s      no error
``pipeline.m``   6,818,578   16,575,308    137 s    no error
``inflight.m``   108,892     5,286,348     31 s     no error
===============  ==========  ============  =======  ====================

The in-flight occupancy reaches ten and never more, so with the nine entries
of "Request handling" the full table alone holds a first pass back in some
states.

To see that the checks are not vacuous we also ran altered copies of the
models. Each change below was made alone.

=======================================================  ====================================
change                                                   result
=======================================================  ====================================
rule change F1 undone (both models)                      count invariant fails
rule change F2 undone (forwarding of the pass's own      count invariant fails
tenant half only)
no forwarding of the tenant word, or of the set          count invariant fails
second pass room for one decrement                       reserved second pass meets a full
                                                         queue
no second-pass room check (both models)                  reserved second pass meets a full
                                                         queue
second-pass room check without a running walk's ways     no error (see F3)
walk room for the ways and one more                      no error (see F3)
walk room for the ways alone (rule change F3 undone)     push onto a full queue
walk without the room check (``messages.m``)             push onto a full queue
in-flight drop from the match at issue alone             request dropped with no other
                                                         request holding its key
no in-flight drop                                        order check fails (``pipeline.m``),
                                                         key in flight twice (``messages.m``)
second passes by entry number, MACs in any order         second pass overtakes that of an
                                                         earlier first pass
cancel rule without the pass after the read              count invariant fails
cancel rule without the pass before the read             no error (the clause is redundant)
no forcing                                               bounded wait fails
bounded wait one slot shorter                            bounded wait fails
second passes without priority                           no error
first passes while a second pass waits for room          no error
in-flight bound of nine (``inflight.m``)                 free-entry invariant fails
=======================================================  ====================================

Second passes without priority do not starve. A dropped or answered first
pass holds its entry until its decide edge, so with both entries taken the
next first pass cannot issue and the waiting second pass gets the slot.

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

F3. Room in the decrement queue
   Two passes can still push a decrement after a room check has been made.
   A reserved second pass checks the queue at issue, while the second pass
   one slot ahead of it has not decided yet. With room for one decrement the
   model finds this trace: tenants 0 and 1 have two decrements queued, the
   second passes of keys 2 and 1 issue in consecutive slots with the same
   count, key 2 evicts the expired entry of key 1 and fills the queue, and
   key 1 then meets the full queue when it evicts key 2. A second pass
   therefore needs room for two.

   A walk that starts in a stolen read is decided at the edge at which a
   pass decides, and that pass's decrement is not yet in the count. The
   pass after it decides in the walk's write cycle, and if it is a second
   pass it writes the table and cancels the walk. A walk that starts as a
   full pass has one second pass ahead of it. In every case one decrement
   besides the walk's own can land after the check, and the model finds no
   error with room for the ways and one more. With room for the ways alone
   the second pass one slot ahead of a walk that starts as a full pass fills
   the queue, and the walk pushes onto it.

   Rule change: a second pass with a reservation issues only while the queue
   has room for two decrements, counting the ways of a running walk, and
   then always inserts. While it waits, first passes wait behind it and
   maintenance drains the queue. A walk visit starts only when the queue has
   room for six (the ways plus two), so it carries one decrement of margin
   over what the model needs. A walk that finds no room when it would start
   goes back to waiting and does not hold the maintenance unit, because
   decrements could otherwise never run.

   The second pass's count of a running walk's ways and the walk's margin
   cover the same case. With one way a set the model cannot show that
   either is needed, because the walk's single decrement fits in the room
   that the check leaves for the pass ahead. With four ways a walk can free
   four entries after a second pass has issued, so one of the two is needed
   there.

   Testbench case: a shard-level test with six queued decrements and a
   stream of SYNs that evict other tenants' entries, in which every reserved
   SYN must be inserted and the queue never overflows. A walk due on a set
   with four expired entries while second passes evict in other sets is a
   second case. The decrement queue should also carry an assertion that a
   push never finds it full.

F4. In-flight match in the compare cycle
   A match made only when the slot is scheduled sees the entry of the first
   pass one slot ahead, because that pass takes its entry at issue, but not
   whether that pass is answered at its decide edge ``E+2``, which is the
   later pass's read edge. Dropping on the match at issue drops a
   retransmitted SYN behind an answered one, and without the drop the later
   copy overtakes the earlier one. Each pass therefore takes an entry at
   issue, keeps the entries that matched its key then, and is dropped at
   ``E+1`` only if one of them is still held. No entry but its own is taken
   between the two edges, so a held match always has the same key.

   Testbench case: the same SYN twice in consecutive slots of one shard,
   where the second must get reason 5 and exactly one entry and one count
   result, and the same pair with a token drop for the first, where the
   second must be judged on its own.

The cancel rule's clause for the pass before the maintenance read is
redundant. That pass writes in the maintenance write cycle, so it already
cancels the operation if it writes the group, and its read alone does no
harm. We keep the clause because it keeps the cancel decision off the
pass's write enable.

Decisions
---------

The models use these rules, which the specification does not state.

* A SYN or ACK first pass issues only when an in-flight entry is free. There
  is no verdict for a full in-flight table, so the ingress holds the request.
* A SYN that hits (valid, not expired, same fingerprint and tenant) still
  needs its MAC but makes no second pass. Its entry is freed at the MAC
  compare.
* The first pass stores whether it reserved in the in-flight entry, and the
  second pass does not check the quota again.
* Under quota, a free way is an invalid or expired one, lowest numbered.
* At quota, the models count the tenant's expired entries among its own, so
  such a SYN can replace one. The specification counts only unexpired
  entries, which leaves an expired own entry for the walk. Both keep the
  count equal to the entries and reservations, but the specification's rule
  is not the one that was model-checked here. With no own entry in the set
  the SYN stays stateless and writes nothing.
* A token drop, an in-flight drop and an ACK sent to an engine write
  nothing. A SYN first pass writes its tenant word. An ACK admit writes the
  set and the tenant word. A second pass writes the set when it places the
  entry and the tenant word when it returns a reservation. The cancel rule
  looks at these writes.
* A pass queues its decrement at its decide edge. A maintenance operation
  queues and pops only when its write is committed, so a cancelled walk
  queues nothing.
* A cancelled stolen operation reads again in the same write cycle if no
  pass writes its group then, and a walk does so without a new room check.
* One maintenance operation runs at a time, with decrements ahead of limits
  writes and limits writes ahead of the walk.
* In a forced slot only first passes skip. A second pass that can issue
  still takes the slot.

What the models leave out
-------------------------

The token bucket, the MAC, the cookie, the secrets and the time slots are
free choices (a token is there or not, a cookie verifies or not). The
verdict queue never fills, engines always take a job, and the reset sweep and
the ring crossing are not modelled. ``pipeline.m`` has no limits writes,
because they take the same path as decrements, so their priority is checked
only in ``messages.m``. It has no bad-flags requests either, which take no
entry and are dropped like the others. The walk's decrements go straight
into the queue instead of through a drain register, and a walk that has not
pushed them counts its ways against a second pass. Ages are not modelled:
``messages.m`` lets any entry be the victim, and ``pipeline.m`` has one way
in each set. Expiry is a one-bit stamp, and time advances only after the walk
has freed every expired entry, which stands for the walk deadline of "Time".
The visits that the tick owes the walk, and the slots that a walk more than
eight visits behind takes, are not modelled. In ``pipeline.m`` requests,
ticks and walk periods change only before odd edges, so a tick never falls
between a pass's compare and its decide. Fingerprint collisions between
tenants are left out, because the tenant is hashed into the fingerprint. The
full sizes (four ways, nine in-flight entries, a queue of eight, a forcing
wait of 64 slots and 16 MAC rounds) are not checked.
