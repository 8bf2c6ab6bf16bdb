-- SIZES
const
  THREADS: 2;
  SLOTS: 2;
  MAX_FILLS: 3;                                  -- fills in flight a slot can count
  BEATS: 4;
  YIELD_DEPTH: 2;
  REQUEST_DEPTH: 2;
  MEMORY_DEPTH: 2;                               -- reads the memory holds before arready drops
  RESETS: 1;
  BISTS: 1;
  STRAYS: 1;
  ERRORS: true;                                  -- fills may end with an error response
  TIMEOUTS: true;                                -- yields may carry a timeout
  ANY: true;                                     -- yields may wake on any slot

  -- 0 as specified, 1 count at issue, 2 memory keeps reads over reset,
  -- 3 yields parked during BIST, 4 no fourth-fill hold,
  -- 5 a queued fetch does not keep its slot from landing
  MUTANT: 0;

  -- An error bit must equal the response of the newest fill, not only cover it.
  STRICT_ERROR: false;

-- TYPES
type
  thread_t: scalarset(THREADS);
  slot_t: 0..SLOTS-1;
  count_t: 0..MAX_FILLS;
  pending_t: 0..MAX_FILLS+YIELD_DEPTH;
  beat_t: 0..BEATS-1;
  mask_t: array [slot_t] of boolean;
  yield_index_t: 0..YIELD_DEPTH-1;
  yield_count_t: 0..YIELD_DEPTH;
  request_index_t: 0..REQUEST_DEPTH-1;
  request_count_t: 0..REQUEST_DEPTH;
  memory_index_t: 0..MEMORY_DEPTH-1;
  memory_count_t: 0..MEMORY_DEPTH;
  mask_code_t: 0..3;

  phase_t: enum { RUNNING, QUEUED, PARKED, READY, OFFERED };
  cause_t: enum { ALL_LANDED, ANY_LANDED, TIMED_OUT, NO_WAIT };
  bist_t: enum { BIST_IDLE, BIST_DRAIN, BIST_MARCH };

  thread_rec: record
    phase: phase_t;
    wait: mask_t;
    all: boolean;
    timed: boolean;
  end;

  -- A parked yield keeps its entry until the head takes its fetches.
  yield_rec: record
    thread: thread_t;
    fetch: mask_t;
    parked: boolean;
  end;

  -- pending, valid and bad are checker state, not design state
  slot_rec: record
    count: count_t;
    beat: beat_t;
    error_bit: boolean;
    pending: pending_t;                          -- fills asked for and not written in full
    valid: boolean;                              -- slot fetched since reset or march
    bad: boolean;                                -- newest fill had an error beat
  end;

  fill_rec: record
    thread: thread_t;
    slot: slot_t;
    stale: boolean;                              -- accepted before the last reset
    sent: beat_t;
  end;

-- STATE
var
  thread: array [thread_t] of thread_rec;
  slot: array [thread_t] of array [slot_t] of slot_rec;
  yield_queue: array [yield_index_t] of yield_rec;
  yield_count: yield_count_t;
  request_queue: array [request_index_t] of fill_rec;
  request_count: request_count_t;
  memory: array [memory_index_t] of fill_rec;
  memory_count: memory_count_t;
  bist: bist_t;
  resets_left: 0..RESETS;
  bists_left: 0..BISTS;
  strays_left: 0..STRAYS;

-- HELPERS
function decode(code: mask_code_t): mask_t;
var
  mask: mask_t;
begin
  for s: slot_t do
    mask[s] := ((code >> s) & 1) = 1;
  end;
  return mask;
end;

function fetched(y: yield_rec): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if y.fetch[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued_fetch(t: thread_t; s: slot_t): boolean;
begin
  return exists i: yield_index_t do
    i < yield_count & yield_queue[i].thread = t & yield_queue[i].fetch[s] end;
end;

function landed(t: thread_t; s: slot_t): boolean;
begin
  return slot[t][s].count = 0 & (MUTANT = 5 | !queued_fetch(t, s));
end;

function fourth_fill_held(): boolean;
begin
  return yield_count > 0
    & exists s: slot_t do
        yield_queue[0].fetch[s] & slot[yield_queue[0].thread][s].count = MAX_FILLS end;
end;

function head_held(): boolean;
begin
  return yield_count > 0
    & (request_count + fetched(yield_queue[0]) > REQUEST_DEPTH
       | MUTANT != 4 & exists s: slot_t do
           yield_queue[0].fetch[s] & slot[yield_queue[0].thread][s].count = MAX_FILLS end);
end;

function condition(t: thread_t): boolean;
begin
  if thread[t].all then
    return forall s: slot_t do !thread[t].wait[s] | landed(t, s) end;
  else
    return exists s: slot_t do thread[t].wait[s] & landed(t, s) end;
  end;
end;

function in_flight(): boolean;
begin
  return exists t: thread_t do exists s: slot_t do slot[t][s].count > 0 end end;
end;

procedure remove_yield(k: yield_index_t);
begin
  for i: yield_index_t do
    if i >= k then
      if i + 1 < yield_count then
        yield_queue[i] := yield_queue[i + 1];
      else
        undefine yield_queue[i];
      end;
    end;
  end;
  yield_count := yield_count - 1;
end;

procedure pop_request();
begin
  for i: request_index_t do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    else
      undefine request_queue[i];
    end;
  end;
  request_count := request_count - 1;
end;

procedure remove_read(k: memory_index_t);
begin
  for i: memory_index_t do
    if i >= k then
      if i + 1 < memory_count then
        memory[i] := memory[i + 1];
      else
        undefine memory[i];
      end;
    end;
  end;
  memory_count := memory_count - 1;
end;

procedure clear_thread(t: thread_t);
begin
  undefine thread[t].wait;
  undefine thread[t].all;
  undefine thread[t].timed;
end;

procedure clear_slot(t: thread_t; s: slot_t);
begin
  slot[t][s].count := 0;
  slot[t][s].beat := 0;
  slot[t][s].error_bit := false;
  slot[t][s].pending := 0;
  slot[t][s].valid := false;
  slot[t][s].bad := false;
end;

-- WAKE WITH CHECKS
-- The landed and error masks are checked where they are taken, because no
-- write can reach a landed slot of a thread before the core takes it back.
procedure make_ready(t: thread_t; cause: cause_t);
var
  taken: boolean;
  error_bit: boolean;
begin
  for s: slot_t do
    alias target: slot[t][s] do
      taken := cause != NO_WAIT & thread[t].wait[s] & landed(t, s);
      error_bit := thread[t].wait[s] & target.error_bit;
      if taken & target.valid then
        assert "landed data" target.pending = 0;
        assert "error missed" !target.bad | error_bit;
        if STRICT_ERROR then
          assert "error stale" error_bit = target.bad;
        end;
        if error_bit & !target.bad then
          cover "stale error reported" true;
        end;
      end;
    end;
  end;
  thread[t].phase := READY;
  clear_thread(t);
end;

procedure wake(t: thread_t);
begin
  if thread[t].all then
    make_ready(t, ALL_LANDED);
  else
    make_ready(t, ANY_LANDED);
  end;
end;

-- BEAT AT THE FILL INPUT
procedure deliver(fill: fill_rec; bad: boolean);
var
  last: boolean;
begin
  last := fill.sent = BEATS - 1;
  alias target: slot[fill.thread][fill.slot] do

    -- drop rule
    if target.count = 0 then
      cover "beat dropped" true;
      return;
    end;

    assert "beat during march" bist != BIST_MARCH;
    assert "beat owner" !fill.stale;
    assert "beat index" fill.sent = target.beat;

    if bad then
      target.error_bit := true;
      if target.pending = 1 then
        target.bad := true;
      end;
    end;

    if last then
      target.count := target.count - 1;
      target.pending := target.pending - 1;
      target.beat := 0;
    else
      target.beat := target.beat + 1;
    end;
  end;
end;

-- START
ruleset r: 0..RESETS do
startstate "start"
begin
  for t: thread_t do
    thread[t].phase := RUNNING;
    clear_thread(t);
    for s: slot_t do
      clear_slot(t, s);
    end;
  end;
  undefine yield_queue;
  yield_count := 0;
  undefine request_queue;
  request_count := 0;
  undefine memory;
  memory_count := 0;
  bist := BIST_IDLE;
  resets_left := r;
  bists_left := BISTS;
  strays_left := STRAYS;
end;
end;

-- CORE YIELDS
-- With one waited slot, all and any are the same, so only all is tried.
ruleset t: thread_t; wait_code: mask_code_t; fetch_code: mask_code_t; all: boolean; timed: boolean do
rule "yield"
  thread[t].phase = RUNNING & yield_count < YIELD_DEPTH & bist = BIST_IDLE
  & (all | ANY & wait_code = 3)
  & (!timed | TIMEOUTS & wait_code != 0)
==>
begin
  thread[t].phase := QUEUED;
  thread[t].wait := decode(wait_code);
  thread[t].all := all;
  thread[t].timed := timed;
  yield_queue[yield_count].thread := t;
  yield_queue[yield_count].fetch := decode(fetch_code);
  yield_queue[yield_count].parked := false;
  yield_count := yield_count + 1;
end;
end;

-- PARK THE OLDEST QUEUED YIELD
-- Parking needs neither request room nor a fill, so only BIST holds it. An
-- entry without fetches leaves at once, the others wait for the head.
ruleset k: yield_index_t do
rule "park"
  k < yield_count & !yield_queue[k].parked
  & forall i: yield_index_t do i >= k | yield_queue[i].parked end
  & (bist = BIST_IDLE | MUTANT = 3)
==>
var
  t: thread_t;
begin
  t := yield_queue[k].thread;
  if k > 0 & fetched(yield_queue[k]) > 0 & head_held() then
    cover "parked with its fetch behind a held head" true;
  end;

  for s: slot_t do
    alias target: slot[t][s] do
      if yield_queue[k].fetch[s] then
        target.pending := target.pending + 1;
        target.valid := true;
        target.bad := false;
      elsif thread[t].wait[s] & (target.count > 0 | queued_fetch(t, s)) then
        cover "wait again on a fill in flight" true;
      end;
    end;
  end;

  yield_queue[k].parked := true;
  if fetched(yield_queue[k]) = 0 then
    remove_yield(k);
  end;

  if forall s: slot_t do !thread[t].wait[s] end then
    make_ready(t, NO_WAIT);
  elsif condition(t) then
    wake(t);
  else
    thread[t].phase := PARKED;
  end;
end;
end;

-- TAKE THE FETCHES OF A PARKED HEAD
-- The head waits while the request queue lacks room for its fetches and
-- while a slot that it fetches has three fills in flight.
rule "take fetches"
  yield_count > 0 & yield_queue[0].parked & !head_held()
==>
var
  t: thread_t;
begin
  t := yield_queue[0].thread;
  for s: slot_t do
    alias target: slot[t][s] do
      if yield_queue[0].fetch[s] then
        if target.count > 0 then
          cover "fetch with fills in flight" true;
        end;
        assert "fill count overflow" target.count < MAX_FILLS;
        if MUTANT != 1 then
          target.count := target.count + 1;
        end;
        target.error_bit := false;
        request_queue[request_count].thread := t;
        request_queue[request_count].slot := s;
        request_queue[request_count].stale := false;
        request_count := request_count + 1;
      end;
    end;
  end;
  remove_yield(0);
end;

-- REQUEST ISSUE
rule "issue"
  request_count > 0 & memory_count < MEMORY_DEPTH
==>
begin
  memory[memory_count].thread := request_queue[0].thread;
  memory[memory_count].slot := request_queue[0].slot;
  memory[memory_count].stale := false;
  memory[memory_count].sent := 0;
  memory_count := memory_count + 1;
  if MUTANT = 1 then
    alias target: slot[request_queue[0].thread][request_queue[0].slot] do
      target.count := target.count + 1;
    end;
  end;
  pop_request();
end;

-- R BEATS
-- The response is drawn once a fill, at its last beat, to keep the state space small.
ruleset k: memory_index_t; bad: boolean do
rule "beat"
  k < memory_count
  & (!bad | ERRORS & memory[k].sent = BEATS - 1)
  & forall j: memory_index_t do
      j >= k | memory[j].thread != memory[k].thread | memory[j].slot != memory[k].slot end
==>
var
  fill: fill_rec;
begin
  fill := memory[k];
  if fill.sent = BEATS - 1 then
    remove_read(k);
  else
    memory[k].sent := fill.sent + 1;
  end;
  deliver(fill, bad);
end;
end;

ruleset t: thread_t; s: slot_t do
rule "stray beat"
  strays_left > 0 & slot[t][s].count = 0
==>
var
  fill: fill_rec;
begin
  strays_left := strays_left - 1;
  fill.thread := t;
  fill.slot := s;
  fill.stale := true;
  fill.sent := BEATS - 1;
  deliver(fill, true);
end;
end;

-- WAKE AND TIMEOUT
ruleset t: thread_t do
rule "wake"
  thread[t].phase = PARKED & condition(t)
==>
begin
  if fourth_fill_held() & yield_queue[0].thread != t
     & exists i: yield_index_t do
         i < yield_count & yield_queue[i].thread = t & fetched(yield_queue[i]) > 0 end then
    cover "wake with its fetch behind a fourth fill" true;
  end;
  wake(t);
end;

rule "timeout"
  thread[t].phase = PARKED & thread[t].timed & !condition(t)
==>
begin
  if exists s: slot_t do slot[t][s].count > 0 end then
    cover "timeout with fills in flight" true;
  end;
  make_ready(t, TIMED_OUT);
end;

-- RESUME LINK
rule "offer"
  thread[t].phase = READY
  & forall u: thread_t do thread[u].phase != OFFERED end
==>
begin
  thread[t].phase := OFFERED;
end;

rule "resume"
  thread[t].phase = OFFERED
==>
begin
  thread[t].phase := RUNNING;
end;
end;

-- BIST
rule "bist start"
  bist = BIST_IDLE & bists_left > 0
==>
begin
  if in_flight() then
    cover "bist with fills in flight" true;
  end;
  bists_left := bists_left - 1;
  bist := BIST_DRAIN;
end;

rule "bist march"
  bist = BIST_DRAIN & request_count = 0 & !in_flight()
  & forall i: yield_index_t do i >= yield_count | !yield_queue[i].parked end
==>
begin
  bist := BIST_MARCH;
  for t: thread_t do
    for s: slot_t do
      slot[t][s].valid := false;
      slot[t][s].bad := false;
    end;
  end;
end;

rule "bist done"
  bist = BIST_MARCH
==>
begin
  bist := BIST_IDLE;
end;

-- RESET
rule "reset"
  resets_left > 0
==>
begin
  if in_flight() then
    cover "reset with fills in flight" true;
  end;
  resets_left := resets_left - 1;
  for t: thread_t do
    thread[t].phase := RUNNING;
    clear_thread(t);
    for s: slot_t do
      clear_slot(t, s);
    end;
  end;
  undefine yield_queue;
  yield_count := 0;
  undefine request_queue;
  request_count := 0;
  if MUTANT = 2 then
    for k: memory_index_t do
      if k < memory_count then
        memory[k].stale := true;
      end;
    end;
  else
    undefine memory;
    memory_count := 0;
  end;
  bist := BIST_IDLE;
end;

-- PROPERTIES
ruleset t: thread_t do
liveness "thread returns" resets_left > 0 | thread[t].phase = RUNNING;
end;

liveness "bist ends" resets_left > 0 | bist = BIST_IDLE;

cover "fourth fill held" fourth_fill_held();

cover "interleaved reads"
  memory_count = 2 & memory[0].sent > 0 & memory[1].sent > 0;
