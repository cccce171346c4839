-- Message-level model of one shard's ordering protocol

const
  WAYS: 2;
  TENANTS: 2;
  KEYS: 3;
  INFLIGHT: 2;
  DECQ: 2;
  QUOTA_MAX: 2;
  COUNT_MAX: 7;

type
  way_t: 0..WAYS-1;
  tenant_t: 0..TENANTS-1;
  key_t: 1..KEYS;
  slot_t: scalarset(INFLIGHT);
  queue_index_t: 0..DECQ-1;
  queue_len_t: 0..DECQ;
  count_t: 0..COUNT_MAX;
  quota_t: 1..QUOTA_MAX;
  kind_t: enum { SYN, ACK };
  phase_t: enum { WAIT_MAC, WAIT_SECOND };

  entry_t: record
    valid: boolean;
    expired: boolean;
    key: key_t;
    tenant: tenant_t;
  end;

  flight_t: record
    valid: boolean;
    phase: phase_t;
    kind: kind_t;
    key: key_t;
    second: boolean;
    reserved: boolean;
  end;

var
  table: array[way_t] of entry_t;
  count: array[tenant_t] of count_t;
  quota: array[tenant_t] of quota_t;

  flight: array[slot_t] of flight_t;
  engine_job: array[slot_t] of boolean;

  decq: array[queue_index_t] of tenant_t;
  decq_len: queue_len_t;

-- Keys 1 and 2 belong to tenant 0 and key 3 to tenant 1, so one tenant
-- competes with itself for its quota and the other evicts across tenants.
function owner(key: key_t): tenant_t;
begin
  if key = 3 then
    return 1;
  end;
  return 0;
end;

function stored(tenant: tenant_t): count_t;
var total: count_t;
begin
  total := 0;
  for w: way_t do
    if table[w].valid & table[w].tenant = tenant then
      total := total + 1;
    end;
  end;
  return total;
end;

function reserved(tenant: tenant_t): count_t;
var total: count_t;
begin
  total := 0;
  for i: slot_t do
    if flight[i].valid & flight[i].reserved & owner(flight[i].key) = tenant then
      total := total + 1;
    end;
  end;
  return total;
end;

function queued(tenant: tenant_t): count_t;
var total: count_t;
begin
  total := 0;
  for q: queue_index_t do
    if q < decq_len & decq[q] = tenant then
      total := total + 1;
    end;
  end;
  return total;
end;

function in_flight(key: key_t): boolean;
begin
  return exists i: slot_t do flight[i].valid & flight[i].key = key endexists;
end;

function live(w: way_t): boolean;
begin
  return table[w].valid & !table[w].expired;
end;

function hit_way(key: key_t; tenant: tenant_t): boolean;
begin
  return exists w: way_t do live(w) & table[w].key = key & table[w].tenant = tenant endexists;
end;

function free_way_exists(): boolean;
begin
  return exists w: way_t do !live(w) endexists;
end;

function lowest_free_way(): way_t;
begin
  for w: way_t do
    if !live(w) then
      return w;
    end;
  end;
  error "no free way";
end;

function has_own_entry(tenant: tenant_t): boolean;
begin
  return exists w: way_t do table[w].valid & table[w].tenant = tenant endexists;
end;

function full_invariant(): boolean;
begin
  return forall t: tenant_t do count[t] = stored(t) + reserved(t) + queued(t) endforall;
end;

procedure clear_entry(w: way_t);
begin
  table[w].valid := false;
  table[w].expired := false;
  undefine table[w].key;
  undefine table[w].tenant;
end;

procedure free_flight(i: slot_t);
begin
  flight[i].valid := false;
  undefine flight[i].phase;
  undefine flight[i].kind;
  undefine flight[i].key;
  undefine flight[i].second;
  undefine flight[i].reserved;
end;

procedure push_decrement(tenant: tenant_t);
begin
  if decq_len = DECQ then
    error "decrement pushed onto a full queue";
  end;
  decq[decq_len] := tenant;
  decq_len := decq_len + 1;
end;

procedure decrement(tenant: tenant_t);
begin
  if count[tenant] = 0 then
    error "decrement of a zero count";
  end;
  count[tenant] := count[tenant] - 1;
end;

procedure increment(tenant: tenant_t);
begin
  if count[tenant] = COUNT_MAX then
    error "count overflow";
  end;
  count[tenant] := count[tenant] + 1;
end;

-- Every other tenant's entry that a second pass overwrites must be counted
-- down through the queue, and an own entry by the pass itself.
procedure write_entry(w: way_t; i: slot_t);
var tenant: tenant_t;
begin
  tenant := owner(flight[i].key);
  if table[w].valid then
    if table[w].tenant != tenant then
      push_decrement(table[w].tenant);
    elsif flight[i].reserved then
      decrement(tenant);
    end;
  end;
  table[w].valid := true;
  table[w].expired := false;
  table[w].key := flight[i].key;
  table[w].tenant := tenant;
end;

startstate "reset"
begin
  for w: way_t do
    clear_entry(w);
  end;
  for t: tenant_t do
    count[t] := 0;
    quota[t] := 1;
  end;
  for i: slot_t do
    free_flight(i);
    engine_job[i] := false;
  end;
  undefine decq;
  decq_len := 0;
end;

-- Request and first pass
-- The ingress holds a request while the in-flight table is full, because
-- there is no verdict for a request that can find no entry. The ACK's
-- acknowledgment number either equals the stored ISN plus one or not.
ruleset kind: kind_t; key: key_t; i: slot_t; has_token: boolean; isn_equal: boolean do
  rule "request and first pass"
    !flight[i].valid
  ==>
  var tenant: tenant_t;
  var answered: boolean;
  begin
    tenant := owner(key);
    answered := false;

    if in_flight(key) then
      answered := true;
    elsif kind = SYN & !has_token then
      answered := true;
    elsif kind = ACK & isn_equal then
      for w: way_t do
        if live(w) & table[w].key = key & table[w].tenant = tenant then
          clear_entry(w);
          decrement(tenant);
          answered := true;
        end;
      end;
    end;

    if !answered then
      flight[i].valid := true;
      flight[i].phase := WAIT_MAC;
      flight[i].kind := kind;
      flight[i].key := key;
      flight[i].second := kind = SYN & !hit_way(key, tenant);
      flight[i].reserved := flight[i].second & count[tenant] < quota[tenant];
      if flight[i].reserved then
        increment(tenant);
      end;
      engine_job[i] := true;
    end;
  end;
endruleset;

-- Engine completion and MAC compare
ruleset i: slot_t do
  rule "engine completes"
    engine_job[i]
  ==>
  begin
    engine_job[i] := false;
    if !flight[i].valid then
      error "completion for a free in-flight entry";
    end;
    if flight[i].phase != WAIT_MAC then
      error "completion for an entry that does not wait for a MAC";
    end;
    if flight[i].second then
      flight[i].phase := WAIT_SECOND;
    else
      free_flight(i);
    end;
  end;
endruleset;

-- Second pass
-- A pass with a reservation waits until the decrement queue has room for
-- the eviction that it may make, and then always inserts. Passes are atomic
-- here, so no other second pass can still push ahead of it.
ruleset i: slot_t; victim: way_t do
  rule "second pass"
    flight[i].valid & flight[i].phase = WAIT_SECOND
    & (!flight[i].reserved | decq_len < DECQ)
  ==>
  var tenant: tenant_t;
  var target: way_t;
  begin
    if !flight[i].second | engine_job[i] then
      error "second pass for an entry that is not a finished SYN";
    end;
    tenant := owner(flight[i].key);

    if hit_way(flight[i].key, tenant) then
      error "second pass finds its own key stored";
    elsif flight[i].reserved then
      if free_way_exists() then
        target := lowest_free_way();
      else
        target := victim;
      end;
      if table[target].valid & table[target].tenant != tenant & decq_len = DECQ then
        error "a reserved second pass meets a full decrement queue";
      end;
      write_entry(target, i);
      free_flight(i);
    elsif !has_own_entry(tenant) then
      free_flight(i);
    elsif table[victim].valid & table[victim].tenant = tenant then
      write_entry(victim, i);
      free_flight(i);
    end;
  end;
endruleset;

-- Time and aging walk
ruleset w: way_t do
  rule "entry expires"
    table[w].valid & !table[w].expired
  ==>
  begin
    table[w].expired := true;
  end;
endruleset;

rule "walk visit"
  DECQ - decq_len >= WAYS
==>
begin
  for w: way_t do
    if table[w].valid & table[w].expired then
      push_decrement(table[w].tenant);
      clear_entry(w);
    end;
  end;
end;

-- Decrement queue
rule "decrement pop"
  decq_len > 0
==>
begin
  decrement(decq[0]);
  for q: queue_index_t do
    if q + 1 < decq_len then
      decq[q] := decq[q + 1];
    end;
  end;
  decq_len := decq_len - 1;
  undefine decq[decq_len];
end;

-- Ring limits write
ruleset tenant: tenant_t; value: quota_t do
  rule "limits write"
    quota[tenant] != value
  ==>
  begin
    quota[tenant] := value;
  end;
endruleset;

-- Properties
invariant "count equals entries, reservations and queued decrements"
  full_invariant();

invariant "count equals entries at a quiescent point"
  (decq_len = 0 & forall i: slot_t do !flight[i].valid endforall)
  -> forall t: tenant_t do count[t] = stored(t) endforall;

invariant "an entry holds its own tenant"
  forall w: way_t do table[w].valid -> table[w].tenant = owner(table[w].key) endforall;

invariant "a key is stored live at most once"
  forall a: way_t do forall b: way_t do
    (a < b & live(a) & live(b)) -> table[a].key != table[b].key
  endforall endforall;

invariant "a key is in flight at most once"
  forall a: slot_t do forall b: slot_t do
    (a != b & flight[a].valid & flight[b].valid) -> flight[a].key != flight[b].key
  endforall endforall;

invariant "a SYN that waits to insert has no live entry"
  forall i: slot_t do
    (flight[i].valid & flight[i].second) -> !hit_way(flight[i].key, owner(flight[i].key))
  endforall;

invariant "an engine job belongs to an entry waiting for its MAC"
  forall i: slot_t do
    engine_job[i] -> (flight[i].valid & flight[i].phase = WAIT_MAC)
  endforall;

liveness "every in-flight request gets its verdict"
  forall i: slot_t do !flight[i].valid endforall;

liveness "the decrement queue drains"
  decq_len = 0;

liveness "the walk can start"
  DECQ - decq_len >= WAYS;
