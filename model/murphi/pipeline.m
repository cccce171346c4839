-- Cycle-level model of the shard table pipeline

const
  SETS: 2;
  TENANTS: 3;
  WORDS: 2;
  KEYS: 3;
  WAYS: 1;
  INFLIGHT: 2;
  DECQ: 3;
  QUOTA_MAX: 3;
  COUNT_MAX: 4;
  MAC_MAX: 2;
  FORCE: 3;
  WAIT_MAX: FORCE + INFLIGHT + 2;

type
  set_t: 0..SETS-1;
  tenant_t: 0..TENANTS-1;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  key_t: 1..KEYS;
  slot_t: 0..INFLIGHT-1;
  job_count_t: 0..INFLIGHT;
  queue_index_t: 0..DECQ-1;
  queue_len_t: 0..DECQ;
  count_t: 0..COUNT_MAX;
  quota_t: 1..QUOTA_MAX;
  mac_age_t: 0..MAC_MAX;
  wait_t: 0..WAIT_MAX;
  stamp_t: 0..1;
  kind_t: enum { SYN, ACK };
  phase_t: enum { ISSUED, WAIT_MAC, WAIT_SECOND, SECOND_RUN };
  op_t: enum { NO_OP, FIRST, SECOND, MAINT };
  maint_t: enum { NO_MAINT, DEC, WALK };
  maint_state_t: enum { WAITING, STOLEN_READ, IN_PIPE };
  group_t: enum { TABLE, TENANT };

  -- One way a set, so a set word is one entry.
  entry_t: record
    valid: boolean;
    key: key_t;
    stamp: stamp_t;
  end;

  half_word_t: record
    count: count_t;
    quota: quota_t;
  end;

  tenant_word_t: array[half_t] of half_word_t;

  flight_t: record
    valid: boolean;
    phase: phase_t;
    kind: kind_t;
    key: key_t;
    second: boolean;
    reserved: boolean;
    mac_age: mac_age_t;
  end;

  -- match holds the in-flight entries that had the first pass's key at issue
  pass_t: record
    op: op_t;
    kind: kind_t;
    key: key_t;
    slot: slot_t;
    match: array[slot_t] of boolean;
  end;

  compare_t: record
    op: op_t;
    kind: kind_t;
    key: key_t;
    slot: slot_t;
    drop: boolean;
    entry: entry_t;
    word: tenant_word_t;
  end;

  write_t: record
    op: op_t;
    set: set_t;
    word_index: word_t;
    pending: boolean;
    table_write: boolean;
    entry: entry_t;
    tenant_write: boolean;
    word: tenant_word_t;
  end;

  maint_op_t: record
    kind: maint_t;
    state: maint_state_t;
    tenant: tenant_t;
    set: set_t;
    wait: wait_t;
    entry: entry_t;
    word: tenant_word_t;
  end;

var
  odd_next: boolean;
  now: stamp_t;

  table: array[set_t] of entry_t;
  tenant_words: array[word_t] of tenant_word_t;

  ingress_valid: boolean;
  ingress_kind: kind_t;
  ingress_key: key_t;

  flight: array[slot_t] of flight_t;
  jobs: array[slot_t] of slot_t;
  job_count: job_count_t;

  read_stage: pass_t;
  compare_stage: compare_t;
  write_stage: write_t;

  decq: array[queue_index_t] of tenant_t;
  decq_len: queue_len_t;

  maint: maint_op_t;
  walk_due: boolean;
  walk_set: set_t;

-- Key 1 (tenant 0) and key 2 (tenant 1) share set 0 and tenant word 0, as
-- the two halves of that word. Key 3 (tenant 2) has set 1 and word 1.
function owner(key: key_t): tenant_t;
begin
  return key - 1;
end;

function set_of(key: key_t): set_t;
begin
  if key = 3 then
    return 1;
  end;
  return 0;
end;

function word_of(tenant: tenant_t): word_t;
begin
  if tenant = 2 then
    return 1;
  end;
  return 0;
end;

-- A walk starts with room for its ways and for the two second passes that
-- can still decide after its check.
function walk_room(queued_now: queue_len_t): boolean;
begin
  return DECQ - queued_now >= WAYS + 2;
end;

-- A second pass with a reservation needs room for its own eviction and for
-- that of the second pass ahead of it, counting the ways of a running walk.
function second_room(): boolean;
var claimed: 0..DECQ + WAYS;
begin
  claimed := decq_len;
  if maint.kind = WALK then
    if maint.state != WAITING then
      claimed := claimed + WAYS;
    end;
  end;
  return claimed + 2 <= DECQ;
end;

function half_of(tenant: tenant_t): half_t;
begin
  if tenant = 1 then
    return 1;
  end;
  return 0;
end;

function live(entry: entry_t): boolean;
begin
  return entry.valid & entry.stamp = now;
end;

function maint_group(): group_t;
begin
  if maint.kind = WALK then
    return TABLE;
  end;
  return TENANT;
end;

function maint_index(): 0..1;
begin
  if maint.kind = WALK then
    return maint.set;
  end;
  return word_of(maint.tenant);
end;

function read_addresses(group: group_t; index: 0..1): boolean;
begin
  if read_stage.op = FIRST | read_stage.op = SECOND then
    if group = TABLE then
      return set_of(read_stage.key) = index;
    end;
    return word_of(owner(read_stage.key)) = index;
  end;
  return false;
end;

function write_addresses(group: group_t; index: 0..1): boolean;
begin
  if write_stage.op = FIRST | write_stage.op = SECOND then
    if group = TABLE then
      return write_stage.set = index;
    end;
    return write_stage.word_index = index;
  end;
  return false;
end;

function forward_table(s: set_t): boolean;
begin
  return write_stage.pending & write_stage.table_write & write_stage.set = s;
end;

function forward_word(w: word_t): boolean;
begin
  return write_stage.pending & write_stage.tenant_write & write_stage.word_index = w;
end;

function view_entry(s: set_t): entry_t;
begin
  if forward_table(s) then
    return write_stage.entry;
  end;
  return table[s];
end;

function view_count(tenant: tenant_t): count_t;
begin
  if forward_word(word_of(tenant)) then
    return write_stage.word[half_of(tenant)].count;
  end;
  return tenant_words[word_of(tenant)][half_of(tenant)].count;
end;

function stored(tenant: tenant_t): count_t;
var total: count_t;
var entry: entry_t;
begin
  total := 0;
  for s: set_t do
    entry := view_entry(s);
    if entry.valid then
      if owner(entry.key) = tenant then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function reserved(tenant: tenant_t): count_t;
var total: count_t;
begin
  total := 0;
  for i: slot_t do
    if flight[i].valid then
      if flight[i].reserved & owner(flight[i].key) = tenant then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function queued(tenant: tenant_t): count_t;
var total: count_t;
begin
  total := 0;
  for q: queue_index_t do
    if q < decq_len then
      if decq[q] = tenant then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- An entry past its first pass's decide
function decided(i: slot_t): boolean;
begin
  if flight[i].valid then
    return flight[i].phase != ISSUED;
  end;
  return false;
end;

function held_by_other(key: key_t; own: slot_t): boolean;
begin
  return exists j: slot_t do j != own & flight[j].valid & flight[j].key = key endexists;
end;

-- Position in the job order, which is the order of the MAC results
function job_ahead(a: slot_t; b: slot_t): boolean;
begin
  for n: slot_t do
    if n < job_count then
      if jobs[n] = b then
        return false;
      end;
      if jobs[n] = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function stored_live(key: key_t): boolean;
var entry: entry_t;
begin
  entry := view_entry(set_of(key));
  if live(entry) then
    return entry.key = key;
  end;
  return false;
end;

function expired_entry(entry: entry_t): boolean;
begin
  if entry.valid then
    return entry.stamp != now;
  end;
  return false;
end;

function expired_anywhere(): boolean;
begin
  if exists s: set_t do expired_entry(table[s]) endexists then
    return true;
  end;
  if compare_stage.op = FIRST | compare_stage.op = SECOND then
    if expired_entry(compare_stage.entry) then
      return true;
    end;
  end;
  if write_stage.pending then
    if write_stage.table_write then
      return expired_entry(write_stage.entry);
    end;
  end;
  return false;
end;

function quiescent(): boolean;
begin
  return !write_stage.pending & decq_len = 0 & maint.kind = NO_MAINT
         & forall i: slot_t do !flight[i].valid endforall;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.stamp;
end;

procedure clear_pass(var pass: pass_t);
begin
  pass.op := NO_OP;
  undefine pass.kind;
  undefine pass.key;
  undefine pass.slot;
  undefine pass.match;
end;

procedure clear_compare();
begin
  compare_stage.op := NO_OP;
  undefine compare_stage.kind;
  undefine compare_stage.key;
  undefine compare_stage.slot;
  undefine compare_stage.drop;
  undefine compare_stage.entry;
  undefine compare_stage.word;
end;

procedure clear_write();
begin
  write_stage.op := NO_OP;
  write_stage.pending := false;
  undefine write_stage.set;
  undefine write_stage.word_index;
  undefine write_stage.table_write;
  undefine write_stage.entry;
  undefine write_stage.tenant_write;
  undefine write_stage.word;
end;

procedure clear_maint();
begin
  maint.kind := NO_MAINT;
  undefine maint.state;
  undefine maint.tenant;
  undefine maint.set;
  undefine maint.wait;
  undefine maint.entry;
  undefine maint.word;
end;

procedure free_flight(i: slot_t);
var found: boolean;
begin
  found := false;
  for n: slot_t do
    if n < job_count then
      if jobs[n] = i then
        found := true;
      end;
      if found & n + 1 < job_count then
        jobs[n] := jobs[n + 1];
      end;
    end;
  end;
  if found then
    job_count := job_count - 1;
    undefine jobs[job_count];
  end;
  flight[i].valid := false;
  undefine flight[i].phase;
  undefine flight[i].kind;
  undefine flight[i].key;
  undefine flight[i].second;
  undefine flight[i].reserved;
  undefine flight[i].mac_age;
end;

procedure push_decrement(tenant: tenant_t);
begin
  if decq_len = DECQ then
    error "decrement pushed onto a full queue";
  end;
  decq[decq_len] := tenant;
  decq_len := decq_len + 1;
end;

procedure pop_decrement();
begin
  if decq_len = 0 then
    error "pop from an empty decrement queue";
  end;
  for q: queue_index_t do
    if q + 1 < decq_len then
      decq[q] := decq[q + 1];
    end;
  end;
  decq_len := decq_len - 1;
  undefine decq[decq_len];
end;

procedure count_down(var half: half_word_t);
begin
  if half.count = 0 then
    error "decrement of a zero count";
  end;
  half.count := half.count - 1;
end;

procedure count_up(var half: half_word_t);
begin
  if half.count = COUNT_MAX then
    error "count overflow";
  end;
  half.count := half.count + 1;
end;

-- Maintenance write data, from the read data of the operation itself
procedure apply_maint(var entry: entry_t; var word: tenant_word_t);
begin
  switch maint.kind
  case WALK:
    if entry.valid & entry.stamp != now then
      push_decrement(owner(entry.key));
      clear_entry(entry);
    end;
  case DEC:
    count_down(word[half_of(maint.tenant)]);
    pop_decrement();
  else
    error "maintenance write without an operation";
  end;
end;

-- Compare stage, odd edge
-- A first pass is dropped as in flight when an entry that had its key at
-- issue is still held. Entries are only freed between the two edges, and the
-- only one taken then is the pass's own.
procedure compare(pass: pass_t);
var tenant: tenant_t;
begin
  if pass.op = NO_OP then
    clear_compare();
    return;
  end;
  clear_compare();
  compare_stage.op := pass.op;

  if pass.op = MAINT then
    if maint_group() = TABLE then
      if forward_table(maint.set) then
        compare_stage.entry := write_stage.entry;
      else
        compare_stage.entry := table[maint.set];
      end;
    else
      if forward_word(word_of(maint.tenant)) then
        compare_stage.word := write_stage.word;
      else
        compare_stage.word := tenant_words[word_of(maint.tenant)];
      end;
    end;
    return;
  end;

  compare_stage.kind := pass.kind;
  compare_stage.key := pass.key;
  compare_stage.slot := pass.slot;
  tenant := owner(pass.key);
  if forward_table(set_of(pass.key)) then
    compare_stage.entry := write_stage.entry;
  else
    compare_stage.entry := table[set_of(pass.key)];
  end;
  if forward_word(word_of(tenant)) then
    compare_stage.word := write_stage.word;
  else
    compare_stage.word := tenant_words[word_of(tenant)];
  end;

  if pass.op = FIRST then
    compare_stage.drop := exists j: slot_t do pass.match[j] & flight[j].valid endexists;
    if compare_stage.drop & !held_by_other(pass.key, pass.slot) then
      error "a request is dropped although no other request holds its key";
    end;
  else
    compare_stage.drop := false;
  end;
end;

-- Decide stage, even edge
procedure decide(has_token: boolean; isn_equal: boolean);
var tenant: tenant_t;
var half: half_t;
var entry: entry_t;
var word: tenant_word_t;
var hit: boolean;
var placed: boolean;
var i: slot_t;
begin
  clear_write();
  if compare_stage.op = NO_OP then
    return;
  end;

  entry := compare_stage.entry;
  word := compare_stage.word;
  write_stage.op := compare_stage.op;
  write_stage.table_write := false;
  write_stage.tenant_write := false;

  if compare_stage.op = MAINT then
    if maint_group() = TABLE then
      write_stage.set := maint.set;
      apply_maint(entry, word);
      write_stage.table_write := true;
      write_stage.entry := entry;
    else
      write_stage.word_index := word_of(maint.tenant);
      apply_maint(entry, word);
      write_stage.tenant_write := true;
      write_stage.word := word;
    end;
    write_stage.pending := true;
    clear_maint();
    clear_compare();
    return;
  end;

  tenant := owner(compare_stage.key);
  write_stage.set := set_of(compare_stage.key);
  write_stage.word_index := word_of(tenant);
  half := half_of(tenant);
  i := compare_stage.slot;
  hit := false;
  if entry.valid then
    hit := entry.stamp = now & entry.key = compare_stage.key;
  end;

  if compare_stage.op = FIRST then
    if !flight[i].valid then
      error "first pass without its in-flight entry";
    end;
    if flight[i].phase != ISSUED | flight[i].key != compare_stage.key then
      error "first pass with another request's in-flight entry";
    end;
    if compare_stage.drop then
      -- in-flight drop, entry given back, nothing written
      free_flight(i);
    elsif compare_stage.kind = SYN & !has_token then
      -- token drop, nothing written
      free_flight(i);
    elsif compare_stage.kind = ACK & hit & isn_equal then
      clear_entry(entry);
      count_down(word[half]);
      write_stage.table_write := true;
      write_stage.tenant_write := true;
      free_flight(i);
    else
      if exists j: slot_t do
           j != i & decided(j) & flight[j].key = compare_stage.key
         endexists then
        error "a later request overtakes an earlier one to the same key";
      end;
      flight[i].phase := WAIT_MAC;
      flight[i].mac_age := 0;
      flight[i].second := compare_stage.kind = SYN & !hit;
      flight[i].reserved := flight[i].second & word[half].count < word[half].quota;
      if flight[i].reserved then
        count_up(word[half]);
      end;
      if compare_stage.kind = SYN then
        write_stage.tenant_write := true;
      end;
      jobs[job_count] := i;
      job_count := job_count + 1;
    end;
  else
    if !flight[i].valid then
      error "second pass for a free in-flight entry";
    end;
    if flight[i].phase != SECOND_RUN | flight[i].key != compare_stage.key then
      error "second pass for an entry that did not schedule it";
    end;
    if hit then
      error "second pass finds its own key stored";
    end;
    placed := false;
    if flight[i].reserved then
      if entry.valid then
        if owner(entry.key) != tenant then
          if decq_len = DECQ then
            error "a reserved second pass meets a full decrement queue";
          end;
          push_decrement(owner(entry.key));
        else
          count_down(word[half]);
          write_stage.tenant_write := true;
        end;
      end;
      placed := true;
    elsif entry.valid then
      placed := owner(entry.key) = tenant;
    end;
    if placed then
      entry.valid := true;
      entry.key := compare_stage.key;
      entry.stamp := now;
      write_stage.table_write := true;
    end;
    free_flight(i);
  end;

  write_stage.pending := write_stage.table_write | write_stage.tenant_write;
  if write_stage.table_write then
    write_stage.entry := entry;
  else
    undefine write_stage.entry;
  end;
  if write_stage.tenant_write then
    write_stage.word := word;
  else
    undefine write_stage.word;
  end;
  clear_compare();
end;

function group_written(group: group_t): boolean;
begin
  if write_stage.pending then
    if group = TABLE then
      return write_stage.table_write;
    end;
    return write_stage.tenant_write;
  end;
  return false;
end;

procedure stolen_read();
begin
  maint.state := STOLEN_READ;
  if maint_group() = TABLE then
    maint.entry := table[maint.set];
  else
    maint.word := tenant_words[word_of(maint.tenant)];
  end;
end;

-- Maintenance write in a stolen write cycle, odd edge
-- A cancelled operation reads again at once in the same write cycle when no
-- pass writes its group then, and a walk does so without a new room check,
-- because its claim on the queue has stood since its first read.
procedure stolen_commit();
var entry: entry_t;
var word: tenant_word_t;
var cancel: boolean;
var group: group_t;
var index: 0..1;
begin
  group := maint_group();
  index := maint_index();
  if maint.kind = WALK then
    if !expired_entry(maint.entry) then
      clear_maint();
      return;
    end;
  end;

  cancel := group_written(group)
            | write_addresses(group, index) | read_addresses(group, index);
  if cancel then
    undefine maint.entry;
    undefine maint.word;
    if !group_written(group) & maint.wait < FORCE then
      stolen_read();
    else
      maint.state := WAITING;
    end;
    return;
  end;

  entry := maint.entry;
  word := maint.word;
  apply_maint(entry, word);
  if group = TABLE then
    table[maint.set] := entry;
  else
    tenant_words[word_of(maint.tenant)] := word;
  end;
  clear_maint();
end;

procedure select_maint();
begin
  if maint.kind != NO_MAINT then
    return;
  end;
  if decq_len > 0 then
    maint.kind := DEC;
    maint.tenant := decq[0];
  elsif walk_due & walk_room(decq_len) then
    maint.kind := WALK;
    maint.set := walk_set;
    walk_due := false;
    walk_set := 1 - walk_set;
  else
    return;
  end;
  maint.state := WAITING;
  maint.wait := 0;
end;

-- A walk that finds no room when it would start goes back to waiting for
-- its period, so that it never holds the unit that drains the queue.
procedure return_walk();
begin
  walk_due := true;
  walk_set := maint.set;
  clear_maint();
end;

-- Stolen maintenance read, decided at an even edge for the next write cycle
-- The room check of a walk sees the queue before the push of the pass that
-- decides at the same edge. An operation that has waited FORCE slots is left
-- to the slot that it forces, since passes on its word could cancel every
-- read.
procedure steal_start(queued_before: queue_len_t);
begin
  if maint.kind = NO_MAINT then
    return;
  end;
  if maint.state != WAITING | maint.wait >= FORCE then
    return;
  end;
  if maint.kind = WALK & !walk_room(queued_before) then
    return_walk();
  elsif !group_written(maint_group()) then
    stolen_read();
  end;
end;

startstate "reset"
begin
  odd_next := true;
  now := 0;
  for s: set_t do
    clear_entry(table[s]);
  end;
  for w: word_t do
    for h: half_t do
      tenant_words[w][h].count := 0;
      tenant_words[w][h].quota := 1;
    end;
  end;
  tenant_words[0][0].quota := 3;
  tenant_words[0][1].quota := 3;
  undefine tenant_words[1][1];
  ingress_valid := false;
  undefine ingress_kind;
  undefine ingress_key;
  undefine jobs;
  job_count := 0;
  for i: slot_t do
    free_flight(i);
  end;
  clear_pass(read_stage);
  clear_compare();
  clear_write();
  undefine decq;
  decq_len := 0;
  clear_maint();
  walk_due := false;
  walk_set := 0;
end;

-- The token and the ACK's number are free choices of the pass that decides,
-- and only the one that it reads varies.
function edge_choice(has_token: boolean; isn_equal: boolean): boolean;
begin
  if !odd_next & compare_stage.op = FIRST then
    if !compare_stage.drop then
      if compare_stage.kind = SYN then
        return !isn_equal;
      end;
      return !has_token;
    end;
  end;
  return !has_token & !isn_equal;
end;

-- Clock edge
ruleset has_token: boolean; isn_equal: boolean do
  rule "clock edge"
    edge_choice(has_token, isn_equal)
    & forall i: slot_t do
        !(flight[i].valid & flight[i].phase = WAIT_MAC & flight[i].mac_age = MAC_MAX)
      endforall
  ==>
  var previous_read: pass_t;
  var queued_before: queue_len_t;
  var second_ready: boolean;
  var second_slot: slot_t;
  var target: slot_t;
  begin
    for i: slot_t do
      if flight[i].valid & flight[i].phase = WAIT_MAC then
        flight[i].mac_age := flight[i].mac_age + 1;
      end;
    end;

    if !odd_next then
      queued_before := decq_len;
      decide(has_token, isn_equal);
      steal_start(queued_before);
      odd_next := true;
      return;
    end;

    -- Compare, then the SRAM writes of this write cycle
    previous_read := read_stage;
    compare(previous_read);
    if maint.kind != NO_MAINT then
      if maint.state = STOLEN_READ then
        stolen_commit();
      end;
    end;
    if write_stage.pending then
      if write_stage.table_write then
        table[write_stage.set] := write_stage.entry;
      end;
      if write_stage.tenant_write then
        tenant_words[write_stage.word_index] := write_stage.word;
      end;
    end;

    -- Slot schedule
    select_maint();
    if maint.kind != NO_MAINT then
      if maint.state != IN_PIPE then
        if maint.wait < WAIT_MAX then
          maint.wait := maint.wait + 1;
        end;
      end;
    end;

    -- Second passes in the order of their MAC results
    second_ready := false;
    for n: slot_t do
      if !second_ready & n < job_count then
        if flight[jobs[n]].phase = WAIT_SECOND then
          second_ready := true;
          second_slot := jobs[n];
        end;
      end;
    end;

    clear_pass(read_stage);
    if second_ready then
      if exists j: slot_t do
           job_ahead(j, second_slot) & flight[j].valid & flight[j].second
           & (flight[j].phase = WAIT_MAC | flight[j].phase = WAIT_SECOND)
         endexists then
        error "a second pass overtakes that of an earlier first pass";
      end;
      if !flight[second_slot].reserved | second_room() then
        flight[second_slot].phase := SECOND_RUN;
        read_stage.op := SECOND;
        read_stage.kind := SYN;
        read_stage.key := flight[second_slot].key;
        read_stage.slot := second_slot;
      end;
    elsif ingress_valid & exists j: slot_t do !flight[j].valid endexists
          & !(maint.kind != NO_MAINT & maint.state = WAITING & maint.wait >= FORCE) then
      for j: slot_t do
        read_stage.match[j] := flight[j].valid & flight[j].key = ingress_key;
      end;
      target := 0;
      while flight[target].valid do
        target := target + 1;
      end;
      flight[target].valid := true;
      flight[target].phase := ISSUED;
      flight[target].kind := ingress_kind;
      flight[target].key := ingress_key;
      flight[target].second := false;
      flight[target].reserved := false;
      read_stage.op := FIRST;
      read_stage.kind := ingress_kind;
      read_stage.key := ingress_key;
      read_stage.slot := target;
      ingress_valid := false;
      undefine ingress_kind;
      undefine ingress_key;
    end;
    if read_stage.op = NO_OP & maint.kind != NO_MAINT then
      if maint.state = WAITING then
        if maint.kind = WALK & !walk_room(decq_len) then
          return_walk();
        else
          maint.state := IN_PIPE;
          read_stage.op := MAINT;
        end;
      end;
    end;

    clear_write();
    odd_next := false;
  end;
endruleset;

-- Requests from the top
-- Inputs change only before odd edges, to keep the state space small. A
-- tick therefore never falls between a pass's compare and its decide.
ruleset kind: kind_t; key: key_t do
  rule "request arrives"
    odd_next & !ingress_valid
  ==>
  begin
    ingress_valid := true;
    ingress_kind := kind;
    ingress_key := key;
  end;
endruleset;

-- Cookie engines
-- Every job takes the same number of rounds, so MACs finish in job order.
ruleset i: slot_t do
  rule "MAC finishes"
    flight[i].valid & flight[i].phase = WAIT_MAC & flight[i].mac_age >= 1
    & !exists j: slot_t do
         job_ahead(j, i) & flight[j].valid & flight[j].phase = WAIT_MAC
       endexists
  ==>
  begin
    if flight[i].second then
      flight[i].phase := WAIT_SECOND;
      undefine flight[i].mac_age;
    else
      free_flight(i);
    end;
  end;
endruleset;

-- The tick may only advance once the walk has freed every expired entry,
-- which stands for the walk deadline of 256 minus the expiry limit.
rule "tick"
  odd_next & !expired_anywhere()
==>
begin
  now := 1 - now;
end;

rule "walk period ends"
  odd_next & !walk_due & maint.kind != WALK
==>
begin
  walk_due := true;
end;

-- Properties
invariant "count equals entries, reservations and queued decrements"
  forall t: tenant_t do view_count(t) = stored(t) + reserved(t) + queued(t) endforall;

invariant "count equals entries at a quiescent point"
  quiescent() -> forall t: tenant_t do view_count(t) = stored(t) endforall;

invariant "a key is held at most once past its first pass's decide"
  forall a: slot_t do forall b: slot_t do
    (a < b & decided(a) & decided(b)) -> flight[a].key != flight[b].key
  endforall endforall;

invariant "a SYN that waits to insert has no live entry"
  forall i: slot_t do
    (flight[i].valid & flight[i].second) -> !stored_live(flight[i].key)
  endforall;

invariant "the job order holds every entry past its decide once"
  forall i: slot_t do
    decided(i) -> exists n: slot_t do n < job_count & jobs[n] = i endexists
  endforall
  & forall n: slot_t do
      n < job_count -> decided(jobs[n])
    endforall
  & forall m: slot_t do forall n: slot_t do
      (m < n & n < job_count) -> jobs[m] != jobs[n]
    endforall endforall;

invariant "a maintenance pass stays in the pipeline"
  (maint.kind != NO_MAINT & maint.state = IN_PIPE)
  -> (read_stage.op = MAINT | compare_stage.op = MAINT);

invariant "a maintenance operation waits a bounded number of slots"
  maint.kind = NO_MAINT | maint.wait < WAIT_MAX;

liveness "every in-flight request gets its verdict"
  forall i: slot_t do !flight[i].valid endforall;

liveness "the ingress drains"
  !ingress_valid;

liveness "the decrement queue drains"
  decq_len = 0;

liveness "the walk visits"
  !walk_due & maint.kind != WALK;
