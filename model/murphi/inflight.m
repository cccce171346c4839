-- Cycle-level model of the in-flight table, the job buffers, the engines and
-- the verdict queue of one shard

const
  ENGINES: 2;
  BOUND: 2 * ENGINES + 6;
  ENTRIES: BOUND - 1;
  UNLIMITED: 16;
  BUFFERS: 2;
  JOBS: 2;
  DEPTH: 4;

type
  size_t: ENTRIES..UNLIMITED;
  count_t: 0..UNLIMITED;
  engine_index_t: 0..ENGINES-1;
  buffer_count_t: 0..BUFFERS;
  job_count_t: 0..JOBS;
  verdict_count_t: 0..DEPTH;

  -- A slot that starts no pass, or only a maintenance pass, is IDLE. PLAIN
  -- is a bad-flags first pass, which takes no in-flight entry. ENTRY is a
  -- SYN or ACK first pass. It takes an entry and a job buffer at issue, also
  -- when its key turns out to be in flight, and a pass dropped in its compare
  -- cycle gives both back at decide like any other answered pass.
  pass_t: enum { IDLE, PLAIN, ENTRY, SECOND };

  engine_t: record
    running: boolean;
    last: boolean;
    finished: boolean;
  end;

var
  size: size_t;
  write_phase: boolean;
  issue_stage: pass_t;
  compare_stage: pass_t;
  waiting: buffer_count_t;
  jobs: job_count_t;
  engine: array[engine_index_t] of engine_t;
  loaded_before: array[engine_index_t] of array[engine_index_t] of boolean;
  result_full: boolean;
  ready: count_t;
  verdicts: verdict_count_t;
  valid: count_t;

function holds_entry(pass: pass_t): 0..1;
begin
  if pass = ENTRY | pass = SECOND then
    return 1;
  end;
  return 0;
end;

function holds_buffer(pass: pass_t): 0..1;
begin
  if pass = ENTRY then
    return 1;
  end;
  return 0;
end;

function claims(pass: pass_t): 0..1;
begin
  if pass = IDLE then
    return 0;
  end;
  return 1;
end;

function busy(): 0..BUFFERS + 2;
begin
  return holds_buffer(issue_stage) + holds_buffer(compare_stage) + waiting;
end;

function committed(): 0..DEPTH + 2;
begin
  return verdicts + claims(issue_stage) + claims(compare_stage);
end;

function engine_entries(): 0..2 * ENGINES;
var total: 0..2 * ENGINES;
begin
  total := 0;
  for e: engine_index_t do
    if engine[e].running then
      total := total + 1;
    end;
    if engine[e].finished then
      total := total + 1;
    end;
  end;
  return total;
end;

function located(): 0..UNLIMITED + 2 * ENGINES + 8;
var total: 0..UNLIMITED + 2 * ENGINES + 8;
begin
  total := holds_entry(issue_stage) + holds_entry(compare_stage) + waiting + jobs
           + engine_entries() + ready;
  if result_full then
    total := total + 1;
  end;
  return total;
end;

-- Every rule but the table's own lets a first pass with an entry issue
function others_admit(): boolean;
begin
  return !write_phase & ready = 0 & committed() < DEPTH & busy() < BUFFERS;
end;

-- The table has ENTRIES entries, or UNLIMITED, which the occupancy never
-- fills and which stands for a table without a limit.
ruleset limited: boolean do
  startstate "reset"
  begin
    if limited then
      size := ENTRIES;
    else
      size := UNLIMITED;
    end;
    write_phase := false;
    issue_stage := IDLE;
    compare_stage := IDLE;
    waiting := 0;
    jobs := 0;
    for e: engine_index_t do
      engine[e].running := false;
      engine[e].last := false;
      engine[e].finished := false;
    end;
    for e: engine_index_t do
      for f: engine_index_t do
        loaded_before[e][f] := false;
      end;
    end;
    result_full := false;
    ready := 0;
    verdicts := 0;
    valid := 0;
  end;
endruleset;

-- Clock edge
-- head is the request at the head of the input FIFO (IDLE for none, or for
-- a slot that a forced maintenance operation takes), answered whether a
-- first pass is answered at decide (in-flight drops included), store whether
-- a result starts a second pass, credit whether the verdict output has a
-- credit, and queue_room whether the decrement queue has room for the second
-- pass at the head of the second-pass queue.
ruleset head: pass_t; answered: boolean; store: boolean; credit: boolean;
        queue_room: boolean do
  rule "clock edge"
    head != SECOND
  ==>
  var room: boolean;
  var room_for_two: boolean;
  var result_ready: boolean;
  var result_take: boolean;
  var output_free: boolean;
  var granted: boolean;
  var grant: engine_index_t;
  var taken: array[engine_index_t] of boolean;
  var mac_free: array[engine_index_t] of boolean;
  var load: array[engine_index_t] of boolean;
  var loaded: boolean;
  var complete: boolean;
  var accept: 0..1;
  var job_made: 0..1;
  var decide_push: 0..1;
  var result_push: 0..1;
  var pushes: 0..2;
  var pop: 0..1;
  var freed: 0..2;
  var allocated: 0..1;
  var stored: 0..1;
  var second_taken: 0..1;
  var next_issue: pass_t;
  begin
    room := committed() < DEPTH;
    room_for_two := committed() < DEPTH - 1;
    freed := 0;
    allocated := 0;
    stored := 0;
    second_taken := 0;
    job_made := 0;
    decide_push := 0;
    result_push := 0;

    -- Result register into the in-flight table
    -- One read port serves the second-pass pick in issue cycles.
    if write_phase then
      result_ready := room;
    else
      result_ready := ready = 0 & room_for_two;
    end;
    result_take := result_full & result_ready;
    if result_take then
      if store then
        stored := 1;
      else
        freed := freed + 1;
        result_push := 1;
      end;
    end;

    -- Engines to the result register, the oldest finished job first
    output_free := !result_full | result_take;
    granted := false;
    for e: engine_index_t do
      taken[e] := false;
    end;
    if output_free then
      for e: engine_index_t do
        if !granted & engine[e].finished
           & !exists f: engine_index_t do
                f != e & engine[f].finished & loaded_before[f][e]
              endexists then
          granted := true;
          grant := e;
        end;
      end;
      if granted then
        taken[grant] := true;
      end;
    end;

    -- Job queue to the lowest engine that can load
    loaded := false;
    for e: engine_index_t do
      mac_free[e] := !engine[e].finished | taken[e];
      load[e] := false;
      if !loaded & jobs > 0 & (!engine[e].running | engine[e].last) & mac_free[e] then
        load[e] := true;
        loaded := true;
      end;
    end;

    -- Job buffers to the queue
    accept := 0;
    if waiting > 0 & jobs < JOBS then
      accept := 1;
    end;

    -- Slot
    -- A second pass that waits for room in the decrement queue holds the
    -- first passes back and leaves the slot to maintenance.
    next_issue := issue_stage;
    if !write_phase then
      if ready > 0 then
        if room & queue_room then
          next_issue := SECOND;
          second_taken := 1;
        else
          next_issue := IDLE;
        end;
      elsif head != IDLE & room
            & (head = PLAIN | (valid < size & busy() < BUFFERS)) then
        next_issue := head;
        if head = ENTRY then
          allocated := 1;
        end;
      else
        next_issue := IDLE;
      end;
    else
      switch compare_stage
      case ENTRY:
        if answered then
          freed := freed + 1;
          decide_push := 1;
        else
          job_made := 1;
        end;
      case PLAIN:
        decide_push := 1;
      case SECOND:
        freed := freed + 1;
        decide_push := 1;
      else
      end;
    end;

    -- Verdict queue
    -- A verdict goes straight to the output register when the queue is
    -- empty and a credit is left.
    pushes := decide_push + result_push;
    pop := 0;
    if credit then
      if verdicts > 0 then
        pop := 1;
      elsif pushes > 0 then
        pushes := pushes - 1;
      end;
    end;
    if verdicts + pushes - pop > DEPTH then
      error "verdict queue overflows";
    end;
    verdicts := verdicts + pushes - pop;

    -- Registers
    if !write_phase then
      compare_stage := issue_stage;
      issue_stage := next_issue;
    else
      compare_stage := IDLE;
    end;
    if waiting + job_made - accept > BUFFERS then
      error "job buffers overflow";
    end;
    waiting := waiting + job_made - accept;
    if loaded then
      jobs := jobs + accept - 1;
    else
      jobs := jobs + accept;
    end;
    for e: engine_index_t do
      complete := engine[e].running & engine[e].last & mac_free[e];
      engine[e].finished := complete | (engine[e].finished & !taken[e]);
      if load[e] then
        engine[e].last := false;
      elsif !(engine[e].running & !complete) then
        engine[e].last := false;
      end;
      engine[e].running := load[e] | (engine[e].running & !complete);
    end;
    for e: engine_index_t do
      if load[e] then
        for f: engine_index_t do
          if f != e then
            loaded_before[f][e] := true;
            loaded_before[e][f] := false;
          end;
        end;
      end;
    end;
    if output_free then
      result_full := granted;
    end;
    ready := ready + stored - second_taken;
    if valid + allocated > size then
      error "allocation in a full in-flight table";
    end;
    valid := valid + allocated - freed;
    write_phase := !write_phase;
  end;
endruleset;

-- The engine's round count reaches its last round, after at least one cycle.
-- Every job takes the same number of rounds, so an engine never gets there
-- before an engine that loaded ahead of it.
ruleset e: engine_index_t do
  rule "last round"
    engine[e].running & !engine[e].last
    & !exists f: engine_index_t do
         f != e & engine[f].running & !engine[f].last & loaded_before[f][e]
       endexists
  ==>
  begin
    engine[e].last := true;
  end;
endruleset;

-- Properties
invariant "every in-flight entry is in exactly one place"
  valid = located();

invariant "the job buffers hold the first passes and the jobs"
  busy() <= BUFFERS;

invariant "in-flight occupancy is within the bound"
  valid <= BOUND;

invariant "a first pass that every other rule admits finds an entry free below the bound"
  others_admit() -> valid < BOUND;

cover "the occupancy reaches the bound"
  valid = BOUND;

cover "the full table alone holds a first pass"
  size = ENTRIES & others_admit() & valid = size;

liveness "every in-flight entry gets its verdict"
  valid = 0;
