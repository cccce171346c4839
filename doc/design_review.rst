SYN-flood admission unit: design review
=======================================

This table keeps the result of the review of the plan, one row for each fault
with its failing case, its severity, the fix that the specification now
carries and the run that covers it. Rows 12 to 15 are cases that the
specification already answered. Rows 16 and 17 were found by tests of the
first full pass, rows 18 and 19 by its sign-off and flat timing, and rows 20 and 21 by the mutant check.
Rows 22 to 28 come from the review of the clock distribution plan of the
second release, which read only the requirements and the plan. Row 29
was found by flat timing of the second release's ECO levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Tenant F at its quota of 4 sends a SYN into a full set that holds no
       entry of F. The old rule evicted an entry of tenant G, so F held 5
       entries against a count of 4, and the count underflowed when they
       expired.
     - serious
     - Only a SYN under quota reserves a count and inserts (free way, else
       the oldest entry of the set). A SYN at or over quota only replaces
       the oldest entry of its tenant in the set, with the count
       unchanged, and otherwise stays stateless. A tenant's count then
       equals its stored entries plus its reservations.
     - quota (one set flooded by a tenant at quota, counts checked after the
       traffic drains), the message and pipeline models of the ordering
       model
   * - 2
     - A 4-entry decrement queue holds 3 when the walk visits a set with
       four expired entries of four tenants. Three decrements are lost, and
       a second pass that evicts into the full queue loses one more. Each
       loss is a phantom count that can lock a tenant out until the next
       core reset.
     - serious
     - Decrements take idle slots ahead of the walk, a walk visit starts
       only when the queue (eight entries) has room for six, and a second
       pass with a reservation issues only when the queue has room for its
       eviction, so it waits while maintenance drains the queue.
     - aging (counts checked after aging-heavy traffic), the pipeline model
       at its smallest queue size
   * - 3
     - With 7 bits of age advanced by walk visits (one visit a set every
       256 idle slots) an entry lived about 60 us. A client's ACK at 20 ms
       always missed, and each handshake cost two MACs.
     - serious
     - Each entry carries an insertion stamp on a coarse tick whose period
       is a ring register. Expiry goes by the age of the stamp, each pass
       treats an expired entry as free, and the walk only returns counts.
     - aging (short tick, an entry found just before its expiry age and
       free just after)
   * - 4
     - After an odd number of commands the ring-to-core toggle and its
       acknowledge are both 1. A ring reset alone clears the toggle, and the
       core sees a change and replays the last command (a secret load moves
       the current secret to previous again) or applies an all-zero one. A
       core reset alone replays after the sweep.
     - serious
     - Both halves of the crossing are held in reset while either domain is
       in reset, and each reset is synchronized into the other domain. A
       command caught in the crossing is lost, as the specification states.
     - resets (each domain reset alone after an odd number of commands, in
       each cycle of a crossing, checked for no command applied twice or
       empty), ring
   * - 5
     - With two engines a shard completes one MAC in 8 cycles, its whole
       share of a flood of one request a cycle. Random tuples reach the
       shards unevenly, one input FIFO fills, and the single dispatch
       stalled all eight shards (an estimated 0.85 to 0.92 request a cycle).
       A flood aimed at one shard cut the unit to an eighth.
     - serious
     - The top answers a request whose shard has no credit with a drop
       (reason 6, shard busy). Throughput is measured as the requirements
       state it, with an evenly spread flood that visits the shards in turn,
       and the rate of a random-tuple flood is recorded beside it.
       ``ENGINES`` stays the sizing parameter (1 to 3).
     - workload (``flood_per_kcycle``), random_flood (records its rate),
       one_shard (the other shards keep their rate)
   * - 6
     - Nine separate synchronizers of ``rst_n`` release a cycle apart. A
       receiver grants credits to a shard still in reset, the grant is lost
       and the unit hangs. A ring node released a cycle late drops the first
       byte of a command.
     - serious
     - Each reset is synchronized once at the top and reaches each level
       through the same number of pipeline flops, and all levels leave reset
       in the same cycle. After a ring reset the ring must stay idle for 8
       ring cycles.
     - resets (a request and a ring command in the first cycle allowed after
       each reset), flat timing across the levels (times the reset pipeline)
   * - 7
     - The shard bits were public linear equations, and a flood could be
       aimed at shard 0. With IPv6 about 80 free source bits stood against
       67 hash bits, so an attacker built a tuple with the set and
       fingerprint of a victim's entry, and the old rule answered its SYN
       with the victim's stored ISN.
     - serious
     - Shedding at the top (row 5). The ISN of each SYN is its own cookie,
       and a hit never returns the stored ISN. An ACK that hits with another
       ISN falls back to cookie verification.
     - handshake (a tuple that collides with a stored entry under the loaded
       key, whose verdicts do not carry that entry's ISN), one_shard
   * - 8
     - The spine between the rows, read as a channel, breaks the 12 um
       target, and a 12 um spine cannot carry the request broadcast (437 M4
       and M6 tracks against about 490 wires).
     - serious
     - The floorplan names the spine apart from the channels. The 12 um
       limit holds for the channels between neighbouring shards in a row,
       and the spine is the logic and bus region of the top, whose height
       (41.58 um) is derived in the specification. Facing shards merge their
       verdicts in the spine, which leaves the request bus and three pair
       streams at the east end.
     - top floorplan check (each channel in a row against 12 um, the spine
       against its derivation), top global route (overflow)
   * - 9
     - With scan flops in the second stage a synchronized reset asserts only
       at the next clock edge. The only SLVT asynchronous-reset flop of the
       kit is also banned by the kit update.
     - minor
     - Both stages are ``DFFASRHQNx1`` in RVT or LVT behind ``reset_sync``,
       off the scan chains and forced inactive by ``test_mode``. Each clock
       must run for the minimum reset length.
     - resets (each reset at its minimum length, alone and together), the
       crossing check of sign-off
   * - 10
     - The decide cycle held forwarding, the four-way compare, the tenant
       check and the way choice, while the read cycle held only the SRAM
       access (about 240 ps with its derate).
     - minor
     - Forwarding and the compares move into the read cycle, and the hit
       vector is registered with the read data. The decide cycle keeps only
       the tenant check and the way choice.
     - latency (edge 12 for a plain verdict), the pipeline model (forwarding
       between passes), the shard sign-off timing
   * - 11
     - The hold of the SRAM inputs (50 ps, 55 ps derated) against about
       36 ps of clock to output at FF leaves each of the 828 SRAM input pins
       of a shard 20 to 27 ps short. The 1,000 to 1,600 buffers that fix it
       were missing from the size budget.
     - minor
     - The size budget of the shard carries them, and the address and write
       data registers sit beside the SRAM pins.
     - the shard sign-off (hold at FF, and the size check against the
       planned instances)
   * - 12
     - A spoofed ACK that collides with the attacker's own entry was
       admitted without a cookie check. With a public linear hash the
       attacker stores an entry with ISN X from an address it owns, solves 67
       linear equations over 144 free source bits, and sends an ACK with
       X + 1 from the spoofed tuple.
     - serious
     - Answered by the specification. The shard, set and fingerprint come
       from a keyed mixer under a random 128-bit hash key that is loaded
       over the ring before traffic, and ``req_ready`` stays low until it
       is. A hit also compares the stored tenant. A weakness remains, since
       the mixer is a reduced and unanalysed use of HalfSipHash rounds.
     - handshake (a tuple of another tenant that collides under the loaded
       key is not a hit), ring (hash key load), resets (``req_ready`` low
       until the key is loaded)
   * - 13
     - After a core reset, cookies were verified under secrets that had
       not been loaded (the previous secret held its reset value of zero).
     - serious
     - Answered by the specification. Each secret has a valid bit that a
       core reset clears, and a cookie whose generation names an invalid
       secret fails (reason 7). ``req_ready`` stays low until each shard has
       a valid current secret. A ring reset keeps the secrets.
     - resets (a cookie under the cleared previous secret fails after a core
       reset, secrets kept over a ring reset), ring (secret loads)
   * - 14
     - A shard saturated with requests had no slot left for decrements, walk
       visits or limit writes, and a later ring command could overwrite one
       that still waited.
     - serious
     - Answered by the specification. Maintenance operations run in idle
       slots and in write cycles that passes leave free, with a cancel rule,
       and one that has waited 64 slots makes the ingress skip a slot. A
       ring node holds a taken command until the core acknowledges it, a
       command that arrives meanwhile is ignored, and a command to a node
       must start at least 32 ring cycles after the last byte of the
       previous one that it took.
     - maintenance (a shard flooded with token and in-flight drops still
       returns counts and applies limit writes), ring (commands at the
       minimum spacing), the pipeline model (the cancel rule)
   * - 15
     - The synchronizer that brings the ring reset into ``clk`` asserts
       asynchronously. The seen flop and the toggle flop of the core could
       take the reset in different cycles and replay a ring command.
     - serious
     - Answered by the specification. Each cross-domain reset passes two
       more ordinary flops on the destination clock, and that half of the
       crossing is reset only from the last one, which makes the assertion
       synchronous there too.
     - resets (each reset alone in each cycle of a crossing, at random phase
       between the clocks), the crossing check of sign-off
   * - 16
     - A flood of token drops on one tenant word cancels every stolen read
       of a tenant operation on that word. The RTL started the read again
       at once, so the operation never became idle, never took the slot
       that its 64-slot wait forced, and a limits write took over 200
       cycles while the walk took the forced slots.
     - serious
     - An operation that has waited 64 slots is no longer stolen and runs
       as a full pass in the slot that it forces. The pipeline model takes
       the same rule.
     - word_flood (counts come back and a limits write takes effect under a
       flood of one tenant word), the pipeline model
   * - 17
     - The in-flight table has 16 entries, but a first pass allocates only
       while no SYN waits for its second pass, and the other live entries
       (two message buffers, two queued jobs, two engines, the result
       register and one second pass) bound the occupancy at ten. Entries 11
       to 15 were never used, and a full table never stalled the ingress.
     - minor
     - The table has nine entries, one below the bound, so that a full
       table stalls a first pass that every other rule would let issue.
       Every in-flight id takes its width from the size. A full table then
       showed a fault that sixteen entries had hidden: the head request's
       key was loaded into entry 0, the fall-back of the free pick, over a
       live entry. An entry now loads only while one is free. The bench's
       figures are unchanged.
     - the ordering model (the bound and the reachable full-table stall),
       the backpressure run (a shard driven into the full-table stall)
   * - 18
     - The ingress slots' clock gates took their enable from ``req_valid``.
       The port's budget of 500 ps ends at the gate, which the tree clocks
       about 170 ps before the registers, so the shard signed off at
       +6.9 ps against the 30 ps that the kit update needs.
     - serious
     - The free slot under the write pointer loads every cycle and the key
       register loads while the FIFO is empty, so neither gate reads a
       port.
     - sign-off setup of the shard (+60 ps at SS in run shard-r11), the
       bench
   * - 19
     - In shift mode each shard's ``clk`` pin got ``scan_clk`` 36 to 43 ps
       at FF after its ``ring_clk`` pin, through the top's two trees. The
       shard alone times one clock on both pins and cannot see it, and the
       flat run missed hold by 21.4 ps inside two shards.
     - serious
     - The top puts tree buffers in front of each ``ring_clk`` pin until
       the two pins are within about 10 ps, and the shard's repair
       constraints carry 10 ps either way between them.
     - flat timing in shift mode at every corner
   * - 20
     - The shard's mutant draw of the first pass left eight survivors: an
       address bit of a table way stuck (sets 8 apart alias), the way pick
       of an at-quota replacement inverted, bit 14 of the previous slot
       stuck, the walk's done flag stuck, and equivalents and unused
       entries. At the top, a tenant operation that never steals a read
       was not caught, because no test timed tenant operations.
     - minor
     - Tests, with the design and the draw unchanged: sets that differ in
       one address bit, replacement at quota in every way and cookies at
       high slot numbers (handshake run), tenant operations in free write
       cycles and the walk under table writes (quota run), and the full
       rate without a skipped slot (maintenance run). The survivors left
       are equivalent or need traffic that the specification does not
       order (see the test plan).
     - the steps named, the mutant check at both levels
   * - 21
     - The top's mutant that reads in-flight entry 8's reserved flag as 1
       survived the full-table step. Every SYN of that step was under
       quota and reserved in its first pass, and the step ran on one
       shard, so the flag read back its true value.
     - minor
     - The full-table step runs on every shard, and the ninth SYN, which
       always takes entry 8, belongs to a tenant at quota 0, so its
       second pass must leave it stateless. A hand-made copy of the mutant
       fails the backpressure run in each shard.
     - the backpressure run's full-table step, the mutant check at the top
   * - 22
     - Counted from the edge at the ``clk`` pin, a verdict output register
       clocked at the planned 446 ps leaves 27 ps of the 409 ps output
       budget for clock to output and wire, and fails by 13 to 47 ps
       (a flop of the kit timed at SS); the request inputs fail hold by
       97 ps the same way.
     - minor
     - The plan did not say where budgets count from. Port budgets at
       both levels count from the mean clock arrival at the level's
       registers, as sign-off's port check reads them, and the chip
       brings its clock early by the insertion (integration note). The
       plan now says so under "Views and levels".
     - sign-off's port budget check at the top (whole run top-r17)
   * - 23
     - In shift mode ``clk`` and ``ring_clk`` part at the ``scan_clk`` pin
       buffer, so about 240 ps of each path to a shard is not common.
       With 5% derates two equal branches put 34.7 ps (SS) and 22.3 ps
       (FF) between one pin's late and the other's early arrival, so both
       pins cannot meet within 10 ps either way.
     - serious
     - The plan first let the top bound only the direction that the
       shard's repair constraints carry. With the shard's ``ring_clk``
       registers level with its ``clk`` registers, that missed hold by
       34.5 ps on the way back (run top-t11), so the top now brings the
       two pins' midway arrivals together (``ring_clk`` 4 ps later), and
       each direction sees half the spread. The plan states it.
     - the top's shift pin report (run top-t18), flat timing in shift
       mode at every corner (run flat-t18)
   * - 24
     - The insertion floor took 0.45 ps/um for a shard trunk on M5, where
       the plan's own table gives 0.48 to 0.50, and took the trunk and
       register distances from tables of earlier runs, which gave 489 um
       to shard 0 and 256 um to the address registers.
     - minor
     - The floor is recomputed at 0.48 ps/um (452 ps, at the target).
       The distances are those of the routed layouts (477 um to the
       shard pins of shards 0 and 3, 198 um to the farthest shard
       register), and the floorplan text now places the address
       registers where they are.
     - the insertion figure of flat timing at SS (run flat-t18)
   * - 25
     - The SRAM table placed the tenant SRAMs to x 114.59 um and the
       upper row to y 250.80 um, outside the shard's core of 111.94 by
       244.89 um.
     - minor
     - The table was that of an earlier outline. The SRAM, region and
       pin tables now give the positions of the routed shard and top.
     - the shard's floorplan check (run shard-s10)
   * - 26
     - The plan said that no channel holds cells, so the clock pin
       buffers, muxes and trunk repeaters below the spine had no legal
       site, and it put the muxes in the spine, 252 um from the pins.
     - minor
     - The floorplan keeps rows in the middle channel of the south row,
       where the pin buffers and trunk repeaters stand. The plan now says
       so, and the muxes stand at the centre of the spine, where the
       three trunks end.
     - the top's floorplan check and its channel target (run top-t18)
   * - 27
     - A leaf that meets 60 ps of clock slew at TT reads 82 ps at SS, and
       the plan bounds only register clock pins, not the tree's own
       cells.
     - none
     - No change. The SDC sets no slew limit on clock paths, the 60 ps at
       TT is the sign-off rule for register clock pins, and the tree
       builder keeps every clock pin within Liberty's limits at SS.
     - sign-off's clock and electrical checks (whole runs shard-r13 and
       top-r17)
   * - 28
     - The plan said that the upper SRAMs' clock pins lie more than 90 um
       from any net of the register tree, which a trunk tap at the upper
       SRAM row makes false.
     - minor
     - Each SRAM hangs on the tree net nearest its pin that gives it the
       planned arrival, and a branch longer than 60 um gets a buffer every
       60 um. The upper three SRAMs come only 14 to 19 ps early.
     - the shard's SRAM clock report of the tree stage (run shard-s10)
   * - 29
     - In shift mode the plan brings a shard's two clock pins within 10 ps
       of each other, midway between early and late, and the shard's
       repair allows 10 ps between them. Flat timing takes the ``clk``
       pin's late arrival against the ``ring_clk`` pin's early one, with
       5% on each of the top's branches: up to 42 ps at FF. The ECO levels
       then missed hold by 0.4 ps on the ring node's command word into the
       ring crossing, and the frozen levels met it by only 1.3 ps.
     - serious
     - None in release 1.1, whose layouts and sign-off would all have to
       be made again. A trial shard whose shift repair allows 30 ps
       either way (10 ps midway and about 19 ps of the top's OCV) met the
       paths by +7.1 ps (frozen) and +8.0 ps (ECO), for 134 more hold
       cells; the miss is listed as pending.
     - flat timing runs flat-e6 (the miss), flat-r19 and flat-e7 (the
       trial shard-s17 with top-t20)
