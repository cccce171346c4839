"""Transaction-level model of one syn_shard.

The caller chooses the order of events: first passes, MAC completions, second
passes, maintenance operations, ring commands and ticks. Each event applies
the shard's rules at once, so we get the verdict of every request for that
order without modelling cycles, forwarding or slot stealing.
"""

from collections import Counter, deque
from dataclasses import dataclass

from model import cookie
from model.formats import (ACTION_OF_REASON, MASK32, Entry, Kind, Reason,
                           TenantWord, Verdict)

SETS = 256
WAYS = 4
TENANTS = 1024
ENGINES = 2
INFLIGHT_ENTRIES = 2 * ENGINES + 5
DECREMENT_ENTRIES = 8
WALK_ROOM = 4
REFILL_LIMIT = 15

TICK_PERIOD = 0
EXPIRY = 1
SLOT_TICKS = 2
WALK_PERIOD = 3
CONFIG_WIDTHS = {TICK_PERIOD: 24, EXPIRY: 7, SLOT_TICKS: 8, WALK_PERIOD: 16}
CONFIG_RESET = {TICK_PERIOD: 0, EXPIRY: 64, SLOT_TICKS: 1, WALK_PERIOD: 256}


class InFlightFull(RuntimeError):
    pass


@dataclass
class Pending:
    request: object
    reserved: bool = False
    hit: bool = False
    cookie: int | None = None


class Shard:
    def __init__(self, number=0):
        self.number = number
        self.reset()

    def reset(self):
        """Core reset: the sweep has cleared both SRAM groups and every register is at reset."""
        self.table = [[Entry() for _ in range(WAYS)] for _ in range(SETS)]
        self.tenants = [TenantWord() for _ in range(TENANTS)]
        self.config = dict(CONFIG_RESET)
        self.secrets = cookie.Secrets()
        self.ticks = 0
        self.slot = 0
        self.slot_phase = 0
        self.cycle_phase = 0
        self.inflight = {}
        self.next_handle = 0
        self.decrements = deque()
        self.waiting_pass = None
        self.walk_pointer = 0

    # ring commands

    def config_write(self, register, value):
        if register in CONFIG_WIDTHS:
            self.config[register] = value & ((1 << CONFIG_WIDTHS[register]) - 1)

    def secret_load(self, secret):
        self.secrets.load(secret)

    def limits_write(self, tenant, quota, burst, rate):
        word = self.tenants[tenant & (TENANTS - 1)]
        word.quota = quota & 0x3FF
        word.burst = burst & 0x1FFF
        word.rate = rate & 0x3FF
        word.tokens = word.burst

    # time

    @property
    def now(self):
        return self.ticks & 0xFF

    def tick(self, count=1):
        for _ in range(count):
            self.ticks += 1
            self.slot_phase += 1
            slot_ticks = self.config[SLOT_TICKS]
            if slot_ticks and self.slot_phase >= slot_ticks:
                self.slot = (self.slot + 1) & 0xFFFF
                self.slot_phase = 0

    def run_cycles(self, cycles):
        period = self.config[TICK_PERIOD]
        if period == 0:
            return
        self.cycle_phase += cycles
        self.tick(self.cycle_phase // period)
        self.cycle_phase %= period

    def age(self, entry):
        return (self.now - entry.stamp) & 0xFF

    def expired(self, entry):
        return self.age(entry) > self.config[EXPIRY]

    def live(self, entry):
        return entry.valid and not self.expired(entry)

    # verdicts

    def _verdict(self, request, reason, isn=0, options=None):
        mss, wscale, sack_ok = options if options else (request.mss, request.wscale, request.sack_ok)
        return Verdict(
            tag=request.tag,
            action=int(ACTION_OF_REASON[reason]),
            reason=int(reason),
            isn=isn,
            mss=mss,
            wscale=wscale,
            sack_ok=sack_ok,
            tenant=request.tenant,
            shard=self.number,
            set=request.set,
        )

    # first pass

    def in_flight(self, request):
        return any(pending.request.key == request.key for pending in self.inflight.values())

    def _hit_way(self, request):
        for way, entry in enumerate(self.table[request.set]):
            if self.live(entry) and entry.fp == request.fp and entry.tenant == request.tenant:
                return way
        return None

    def _hold(self, pending):
        handle = self.next_handle
        self.next_handle += 1
        self.inflight[handle] = pending
        return handle

    def _need_room(self):
        if len(self.inflight) >= INFLIGHT_ENTRIES:
            raise InFlightFull("all in-flight entries are in use")

    def first_pass(self, request):
        """A verdict when the request is answered at once, else the handle of its in-flight entry."""
        if self.in_flight(request):
            return self._verdict(request, Reason.IN_FLIGHT)
        if request.kind == Kind.SYN:
            return self._syn_first_pass(request)
        if request.kind == Kind.ACK:
            return self._ack_first_pass(request)
        return self._verdict(request, Reason.BAD_FLAGS)

    def _syn_first_pass(self, request):
        word = self.tenants[request.tenant]
        elapsed = min((self.now - word.last) & 0xFF, REFILL_LIMIT)
        tokens = min(word.burst, word.tokens + word.rate * elapsed)
        if tokens == 0:
            return self._verdict(request, Reason.NO_TOKENS)

        self._need_room()
        word.tokens = tokens - 1
        word.last = self.now
        pending = Pending(request)
        if self._hit_way(request) is not None:
            pending.hit = True
        elif word.count < word.quota:
            word.count += 1
            pending.reserved = True
        return self._hold(pending)

    def _ack_first_pass(self, request):
        way = self._hit_way(request)
        if way is not None:
            entry = self.table[request.set][way]
            if entry.isn == (request.ack - 1) & MASK32:
                self.table[request.set][way] = Entry()
                self.tenants[request.tenant].count -= 1
                return self._verdict(request, Reason.TABLE_ADMIT, entry.isn,
                                     (entry.mss, entry.wscale, entry.sack_ok))
        self._need_room()
        return self._hold(Pending(request))

    # MAC and second pass

    def waiting_for_mac(self):
        return [handle for handle, pending in self.inflight.items() if pending.cookie is None]

    def waiting_for_second_pass(self):
        return [handle for handle, pending in self.inflight.items() if pending.cookie is not None]

    def mac(self, handle):
        """MAC of an in-flight request under the secrets and slot of this moment.

        A SYN keeps its cookie for the second pass and returns None. An ACK
        gets its verdict here and frees its in-flight entry.
        """
        pending = self.inflight[handle]
        request = pending.request
        if request.kind == Kind.SYN:
            if pending.cookie is not None:
                raise ValueError(f"SYN {handle} already has its MAC")
            pending.cookie = cookie.encode(self.secrets.current, self.secrets.generation,
                                           self.slot, request, request.mss, request.sack_ok)
            return None

        del self.inflight[handle]
        isn = (request.ack - 1) & MASK32
        check = cookie.verify(isn, request, self.secrets, self.slot)
        if not check.ok:
            return self._verdict(request, Reason.COOKIE_FAILED)
        return self._verdict(request, Reason.COOKIE_ADMIT, isn, (check.mss, 0, check.sack_ok))

    def second_pass(self, handle):
        """The verdict of a SYN with its MAC, or None while its second pass waits.

        A reserved pass waits when it must evict another tenant's entry and
        the decrement queue is full. It writes nothing, keeps its reservation
        in flight and holds back every other second pass, because the
        shard's passes keep their order. Called again after a decrement has
        been applied, it inserts.
        """
        pending = self.inflight[handle]
        if pending.request.kind != Kind.SYN or pending.cookie is None:
            raise ValueError(f"request {handle} is not a SYN with its MAC")
        if self.waiting_pass not in (None, handle):
            return None

        if pending.hit:
            reason = Reason.STATELESS
        elif pending.reserved:
            reason = self._insert(pending)
        else:
            reason = self._replace_own(pending)
        if reason is None:
            self.waiting_pass = handle
            return None

        del self.inflight[handle]
        self.waiting_pass = None
        return self._verdict(pending.request, reason, pending.cookie)

    def finish(self, handle):
        """The remaining steps of an in-flight request, without waiting in between.

        When the second pass waits, the oldest queued decrement is applied so
        that it can insert. The result is None only for a second pass held
        back by another waiting pass.
        """
        if self.inflight[handle].cookie is None:
            verdict = self.mac(handle)
            if verdict is not None:
                return verdict
        verdict = self.second_pass(handle)
        if verdict is None and self.waiting_pass == handle:
            self.apply_decrement()
            verdict = self.second_pass(handle)
        return verdict

    def process(self, request):
        """First pass, MAC and second pass back to back, as in finish().

        A SYN whose second pass is held back by a waiting pass stays in
        flight, and the result is its handle, as from first_pass().
        """
        result = self.first_pass(request)
        if isinstance(result, Verdict):
            return result
        verdict = self.finish(result)
        return result if verdict is None else verdict

    def _new_entry(self, pending):
        request = pending.request
        return Entry(valid=1, fp=request.fp, tenant=request.tenant, isn=pending.cookie,
                     stamp=self.now, mss=request.mss, wscale=request.wscale, sack_ok=request.sack_ok)

    def _oldest(self, row, ways):
        return max(ways, key=lambda way: (self.age(row[way]), -way))

    def _insert(self, pending):
        """INSERTED, or None when another tenant's entry must go and the decrement queue is full."""
        tenant = pending.request.tenant
        row = self.table[pending.request.set]
        free = [way for way in range(WAYS) if not self.live(row[way])]
        way = free[0] if free else self._oldest(row, range(WAYS))
        victim = row[way]

        # Overwriting an own entry hands the reservation back in this pass
        # instead of queueing a decrement, so a full queue does not block it.
        if victim.valid and victim.tenant == tenant:
            self.tenants[tenant].count -= 1
        elif victim.valid:
            if len(self.decrements) >= DECREMENT_ENTRIES:
                return None
            self.decrements.append(victim.tenant)

        row[way] = self._new_entry(pending)
        return Reason.INSERTED

    def _replace_own(self, pending):
        tenant = pending.request.tenant
        row = self.table[pending.request.set]
        own = [way for way in range(WAYS) if self.live(row[way]) and row[way].tenant == tenant]
        if not own:
            return Reason.STATELESS
        row[self._oldest(row, own)] = self._new_entry(pending)
        return Reason.INSERTED

    # maintenance operations

    def apply_decrement(self):
        if not self.decrements:
            return False
        word = self.tenants[self.decrements.popleft()]
        if word.count == 0:
            raise AssertionError("decrement of a tenant whose count is zero")
        word.count -= 1
        return True

    def walk_visit(self, set=None):
        """Visit the walk's next set, or the given one, unless the queue lacks room for four."""
        if DECREMENT_ENTRIES - len(self.decrements) < WALK_ROOM:
            return False
        if set is None:
            set = self.walk_pointer
            self.walk_pointer = (self.walk_pointer + 1) % SETS
        row = self.table[set]
        for way in range(WAYS):
            if row[way].valid and self.expired(row[way]):
                self.decrements.append(row[way].tenant)
                row[way] = Entry()
        return True

    def drain(self):
        while self.apply_decrement():
            pass

    # bookkeeping checks

    def stored_entries(self):
        return Counter(entry.tenant for row in self.table for entry in row if entry.valid)

    def reservations(self):
        return Counter(pending.request.tenant for pending in self.inflight.values() if pending.reserved)

    def count_mismatches(self, with_queue=True):
        """Tenants whose count differs from stored entries plus reservations (plus queued decrements)."""
        stored = self.stored_entries()
        reserved = self.reservations()
        queued = Counter(self.decrements) if with_queue else Counter()
        mismatches = {}
        tenants = set(stored) | set(reserved) | set(queued)
        tenants.update(tenant for tenant, word in enumerate(self.tenants) if word.count)
        for tenant in sorted(tenants):
            count = self.tenants[tenant].count
            expected = stored[tenant] + reserved[tenant] + queued[tenant]
            if count != expected:
                mismatches[tenant] = (count, stored[tenant], reserved[tenant], queued[tenant])
        return mismatches
