-- SIZES
const
  THREADS: 2;
  SLOTS: 2;                                      -- slots 0 and 1 share bank pair 0
  MAX_FILLS: 2;
  BEATS: 4;
  TAGS: 3;
  REQUEST_DEPTH: 2;
  MEMORY_DEPTH: 2;
  ACCESS_DEPTH: 2;                               -- load/store queue
  YIELDS: 3;                                     -- yields in one run
  FILLS: 4;                                      -- fetches in one run
  ACCESSES: 2;                                   -- loads and stores in one run
  STRAYS: 0;                                     -- beats with fill_last for slot 0 of thread 0
  KINDS: 5;                                      -- yield kinds, see wait_of and fetch_of
  BOUND: 6;                                      -- last beat at fill_* to core_resume_valid

  -- 0 as planned, 1 load/store ignores the pair buffer, 2 wake only at a landing
  -- write or at accept with the registered counts, 3 no store hold on requests,
  -- 4 drop judged on the registered count
  MUTANT: 0;

-- TYPES
type
  thread_t: 0..THREADS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..MAX_FILLS;
  beat_t: 0..BEATS-1;
  tag_t: 0..TAGS-1;
  mask_t: array [slot_t] of boolean;
  counts_t: array [slot_t] of count_t;
  mask_code_t: 0..3;
  request_count_t: 0..REQUEST_DEPTH;
  memory_count_t: 0..MEMORY_DEPTH;
  access_count_t: 0..ACCESS_DEPTH;
  timer_t: 0..BOUND;
  yield_code_t: 0..THREADS*KINDS;
  access_code_t: 0..THREADS*2;
  kind_t: 0..KINDS-1;

  -- phase holds the wait table, wake register and ready bits of one thread, one-hot
  phase_t: enum { RUNNING, YIELDING, PARKED, WOKEN, READY, OFFERED };

  beat_rec: record
    valid: boolean;
    thread: thread_t;
    slot: slot_t;
    last: boolean;
    tag: tag_t;                                  -- checker only
    stray: boolean;                              -- checker only: no read sent it
  end;

  fill_rec: record
    thread: thread_t;
    slot: slot_t;
    tag: tag_t;                                  -- checker only
    sent: beat_t;
  end;

  yield_rec: record
    valid: boolean;
    thread: thread_t;
    wait: mask_t;
    fetch: mask_t;
    all: boolean;
  end;

  access_rec: record
    valid: boolean;
    thread: thread_t;
    slot: slot_t;
    write: boolean;
    fence: tag_t;                                -- checker only: first fill accepted after it
  end;

  thread_rec: record
    phase: phase_t;
    wait: mask_t;
    all: boolean;
    timer: timer_t;                              -- checker only: cycles since the last beat
  end;

  slot_rec: record
    count: count_t;
    beat: beat_t;
    tag: tag_t;                                  -- checker only: next fill's tag
  end;

-- STATE
var
  thread: array [thread_t] of thread_rec;
  slot: array [thread_t] of array [slot_t] of slot_rec;
  fill_input: beat_rec;
  pair_buffer: beat_rec;
  yield_head: yield_rec;                         -- yield queue, two entries
  yield_next: yield_rec;
  request_queue: array [0..REQUEST_DEPTH-1] of fill_rec;
  request_count: request_count_t;
  memory: array [0..MEMORY_DEPTH-1] of fill_rec;
  memory_count: memory_count_t;
  access_queue: array [0..ACCESS_DEPTH-1] of access_rec;
  access_count: access_count_t;
  ready_order: array [0..THREADS-1] of thread_t; -- age matrix of two threads
  ready_count: 0..THREADS;
  resume: beat_rec;                              -- only valid and thread are used
  yields_left: 0..YIELDS;
  fills_left: 0..FILLS;
  accesses_left: 0..ACCESSES;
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

function bits(code: mask_code_t): 0..SLOTS;
begin
  return code % 2 + code / 2;
end;

-- Yield kinds: fetch and wait slot 0, fetch slot 0 only, wait again on slot 0,
-- fetch and wait both, fetch slot 1 and wait on slot 0. All wake on all.
function wait_of(kind: kind_t): mask_code_t;
begin
  switch kind
    case 0: return 1;
    case 1: return 0;
    case 2: return 1;
    case 3: return 3;
  else
    return 1;
  end;
end;

function fetch_of(kind: kind_t): mask_code_t;
begin
  switch kind
    case 0: return 1;
    case 1: return 1;
    case 2: return 0;
    case 3: return 3;
  else
    return 2;
  end;
end;

function holds(wait: mask_t; all: boolean; count: counts_t): boolean;
begin
  if all then
    return forall s: slot_t do !wait[s] | count[s] = 0 end;
  else
    return exists s: slot_t do wait[s] & count[s] = 0 end;
  end;
end;

-- The invariant repeats the wait condition because rumur 2025.02.02 emits C that
-- does not compile for a property that calls a function returning an array.
function stuck(t: thread_t): boolean;
begin
  if thread[t].phase != PARKED then
    return false;
  elsif thread[t].all then
    return forall s: slot_t do !thread[t].wait[s] | slot[t][s].count = 0 end;
  else
    return exists s: slot_t do thread[t].wait[s] & slot[t][s].count = 0 end;
  end;
end;

function accessed(t: thread_t; s: slot_t): boolean;
begin
  return exists i: 0..ACCESS_DEPTH-1 do
        i < access_count & access_queue[i].thread = t & access_queue[i].slot = s end;
end;

-- A stray beat is sent only while no fill of slot 0 of thread 0 can still send
-- a beat or be taken in this cycle, so the drop rule must drop it.
function owed(): boolean;
begin
  return (exists i: 0..MEMORY_DEPTH-1 do
            i < memory_count & memory[i].thread = 0 & memory[i].slot = 0 end)
    | (exists i: 0..REQUEST_DEPTH-1 do
         i < request_count & request_queue[i].thread = 0 & request_queue[i].slot = 0 end)
    | (yield_head.valid & yield_head.thread = 0 & yield_head.fetch[0]);
end;

function resuming(t: thread_t): boolean;
begin
  return thread[t].phase = WOKEN | thread[t].phase = READY | thread[t].phase = OFFERED;
end;

procedure clear_beat(var b: beat_rec);
begin
  b.valid := false;
  undefine b.thread;
  undefine b.slot;
  undefine b.last;
  undefine b.tag;
  undefine b.stray;
end;

procedure clear_yield(var y: yield_rec);
begin
  y.valid := false;
  undefine y.thread;
  undefine y.wait;
  undefine y.fetch;
  undefine y.all;
end;

procedure clear_access(var a: access_rec);
begin
  a.valid := false;
  undefine a.thread;
  undefine a.slot;
  undefine a.write;
  undefine a.fence;
end;

-- BANK WRITE OF A FILL BEAT
procedure write_beat(b: beat_rec; var decrement: array [thread_t] of array [slot_t] of boolean);
begin
  alias target: slot[b.thread][b.slot] do
    assert "stray written" !b.stray;
    assert "beat owner" target.count > 0 & b.tag = (target.tag + TAGS - target.count) % TAGS;

    -- A load or store accepted before the yield that fetched this line must
    -- reach the bank before the line's first beat.
    assert "access overtaken by new line"
      !exists i: 0..ACCESS_DEPTH-1 do
         i < access_count & access_queue[i].thread = b.thread & access_queue[i].slot = b.slot
         & !isundefined(access_queue[i].fence) & access_queue[i].fence = b.tag end;

    if b.last then
      assert "fill length" target.beat = BEATS - 1;
      target.beat := 0;
      decrement[b.thread][b.slot] := true;
    else
      assert "fill length" target.beat < BEATS - 1;
      target.beat := target.beat + 1;
    end;
  end;
end;

-- START
startstate "start"
begin
  for t: thread_t do
    thread[t].phase := RUNNING;
    undefine thread[t].wait;
    undefine thread[t].all;
    undefine thread[t].timer;
    for s: slot_t do
      slot[t][s].count := 0;
      slot[t][s].beat := 0;
      slot[t][s].tag := 0;
    end;
  end;
  clear_beat(fill_input);
  clear_beat(pair_buffer);
  clear_yield(yield_head);
  clear_yield(yield_next);
  undefine request_queue;
  request_count := 0;
  undefine memory;
  memory_count := 0;
  undefine access_queue;
  access_count := 0;
  undefine ready_order;
  ready_count := 0;
  clear_beat(resume);
  yields_left := YIELDS;
  fills_left := FILLS;
  accesses_left := ACCESSES;
  strays_left := STRAYS;
end;

-- ONE CLOCK CYCLE
-- read: index of the memory read that presents a beat (MEMORY_DEPTH for none,
-- MEMORY_DEPTH + 1 for a stray beat)
-- yield_code: 0 none, else thread and kind of a yield presented
-- access_code: 0 none, else thread and direction of a load or store to slot 0
procedure clock(read: 0..MEMORY_DEPTH+1; yield_code: yield_code_t; access_code: access_code_t;
                resume_ready: boolean);

var
  old_slot: array [thread_t] of array [slot_t] of slot_rec;
  old_thread: array [thread_t] of thread_rec;
  count_next: array [thread_t] of counts_t;
  increment: array [thread_t] of array [slot_t] of boolean;
  decrement: array [thread_t] of array [slot_t] of boolean;
  landed_write: array [thread_t] of boolean;
  arriving: beat_rec;
  incoming: beat_rec;
  busy: boolean;
  head: access_rec;
  granted: boolean;
  accepted: boolean;
  held: boolean;
  picked: boolean;
  found: boolean;
  pick: thread_t;
  t: thread_t;
  kind: kind_t;
  fetched: 0..SLOTS;
  c: counts_t;
begin
  old_slot := slot;
  old_thread := thread;
  for u: thread_t do
    landed_write[u] := false;
    for s: slot_t do
      increment[u][s] := false;
      decrement[u][s] := false;
    end;
  end;

  -- R beat presented at fill_*
  clear_beat(arriving);
  if read = MEMORY_DEPTH + 1 then
    strays_left := strays_left - 1;
    arriving.valid := true;
    arriving.thread := 0;
    arriving.slot := 0;
    arriving.last := true;
    arriving.stray := true;
  elsif read < MEMORY_DEPTH then
    arriving.valid := true;
    arriving.thread := memory[read].thread;
    arriving.slot := memory[read].slot;
    arriving.tag := memory[read].tag;
    arriving.last := memory[read].sent = BEATS - 1;
    arriving.stray := false;
    if arriving.last then
      for i: 0..MEMORY_DEPTH-1 do
        if i >= read then
          if i + 1 < memory_count then
            memory[i] := memory[i + 1];
          else
            undefine memory[i];
          end;
        end;
      end;
      memory_count := memory_count - 1;
    else
      memory[read].sent := memory[read].sent + 1;
    end;
  end;

  -- The request hold reads the load/store queue as registered.
  held := request_count > 0 & accessed(request_queue[0].thread, request_queue[0].slot);

  -- BANK PAIR PORT
  granted := false;
  if access_count > 0 then
    head := access_queue[0];
  else
    clear_access(head);
  end;
  busy := pair_buffer.valid;
  if busy then
    write_beat(pair_buffer, decrement);
    clear_beat(pair_buffer);
  end;

  -- drop rule
  -- A last beat written from the buffer in this cycle was seen a cycle ago,
  -- so its fill no longer counts when the next beat is judged.
  incoming := fill_input;
  if incoming.valid then
    alias target: old_slot[incoming.thread][incoming.slot] do
      if target.count = 0
         | MUTANT != 4 & target.count = 1 & decrement[incoming.thread][incoming.slot] then
        assert "real beat dropped" incoming.stray;
        clear_beat(incoming);
      end;
    end;
  end;

  if busy then
    if MUTANT = 1 & head.valid then
      granted := true;
    end;
    if incoming.valid then
      assert "beat lost" !granted;
      pair_buffer := incoming;
    end;
  elsif head.valid then
    granted := true;
    if incoming.valid then
      pair_buffer := incoming;
    end;
  elsif incoming.valid then
    write_beat(incoming, decrement);
  end;
  if granted then
    for i: 0..ACCESS_DEPTH-1 do
      if i + 1 < access_count then
        access_queue[i] := access_queue[i + 1];
      else
        undefine access_queue[i];
      end;
    end;
    access_count := access_count - 1;
  end;

  -- YIELD ACCEPT AT THE HEAD
  accepted := false;
  if yield_head.valid then
    t := yield_head.thread;
    fetched := 0;
    for s: slot_t do
      if yield_head.fetch[s] then
        fetched := fetched + 1;
      end;
    end;
    accepted := request_count + fetched <= REQUEST_DEPTH
      & forall s: slot_t do !yield_head.fetch[s] | old_slot[t][s].count < MAX_FILLS end;
  end;

  -- REQUEST ISSUE
  -- The head waits while a load or store to its slot is queued.
  if request_count > 0 & memory_count < MEMORY_DEPTH then
    if MUTANT = 3 | !held then
      memory[memory_count].thread := request_queue[0].thread;
      memory[memory_count].slot := request_queue[0].slot;
      memory[memory_count].tag := request_queue[0].tag;
      memory[memory_count].sent := 0;
      memory_count := memory_count + 1;
      for i: 0..REQUEST_DEPTH-1 do
        if i + 1 < request_count then
          request_queue[i] := request_queue[i + 1];
        else
          undefine request_queue[i];
        end;
      end;
      request_count := request_count - 1;
    end;
  end;

  if accepted then
    for s: slot_t do
      if yield_head.fetch[s] then
        increment[t][s] := true;
        request_queue[request_count].thread := t;
        request_queue[request_count].slot := s;
        request_queue[request_count].tag := slot[t][s].tag;
        request_count := request_count + 1;

        -- fence accesses accepted before this yield
        for i: 0..ACCESS_DEPTH-1 do
          if i < access_count & access_queue[i].thread = t & access_queue[i].slot = s
             & isundefined(access_queue[i].fence) then
            access_queue[i].fence := slot[t][s].tag;
          end;
        end;

        slot[t][s].tag := (slot[t][s].tag + 1) % TAGS;
      end;
    end;
  end;

  -- SLOT COUNTS
  -- Increment and decrement of one slot in one cycle are both applied.
  for u: thread_t do
    for s: slot_t do
      count_next[u][s] := old_slot[u][s].count;
      if increment[u][s] then
        count_next[u][s] := count_next[u][s] + 1;
      end;
      if decrement[u][s] then
        count_next[u][s] := count_next[u][s] - 1;
        landed_write[u] := true;
      end;
      slot[u][s].count := count_next[u][s];
    end;
  end;

  -- WAKE
  for u: thread_t do
    if old_thread[u].phase = PARKED & (MUTANT != 2 | landed_write[u]) then
      if holds(thread[u].wait, thread[u].all, count_next[u]) then
        thread[u].phase := WOKEN;
        undefine thread[u].wait;
        undefine thread[u].all;
      end;
    end;
  end;
  if accepted then
    if MUTANT = 2 then
      for s: slot_t do
        c[s] := old_slot[t][s].count;
        if increment[t][s] then
          c[s] := c[s] + 1;
        end;
      end;
    else
      c := count_next[t];
    end;
    if forall s: slot_t do !yield_head.wait[s] end | holds(yield_head.wait, yield_head.all, c) then
      thread[t].phase := WOKEN;
    else
      thread[t].phase := PARKED;
      thread[t].wait := yield_head.wait;
      thread[t].all := yield_head.all;
    end;
  end;

  -- READY QUEUE AND RESUME REGISTER
  -- The offered thread stays in the queue until the core takes it, and the
  -- pick excludes it.
  picked := false;
  for i: 0..THREADS-1 do
    if !picked & i < ready_count then
      if !(resume.valid & ready_order[i] = resume.thread) then
        picked := true;
        pick := ready_order[i];
      end;
    end;
  end;
  if resume.valid & resume_ready then
    thread[resume.thread].phase := RUNNING;
    found := false;
    for i: 0..THREADS-1 do
      if i < ready_count then
        if ready_order[i] = resume.thread then
          found := true;
        end;
        if found then
          if i + 1 < ready_count then
            ready_order[i] := ready_order[i + 1];
          else
            undefine ready_order[i];
          end;
        end;
      end;
    end;
    ready_count := ready_count - 1;
    clear_beat(resume);
  end;
  if !resume.valid & picked then
    resume.valid := true;
    resume.thread := pick;
    thread[pick].phase := OFFERED;
  end;

  -- Woken threads enter together, lower thread number first.
  for u: thread_t do
    if old_thread[u].phase = WOKEN then
      thread[u].phase := READY;
      ready_order[ready_count] := u;
      ready_count := ready_count + 1;
    end;
  end;

  -- YIELD LINK
  if accepted then
    if yield_next.valid then
      yield_head := yield_next;
    else
      clear_yield(yield_head);
    end;
    clear_yield(yield_next);
  end;
  if yield_code > 0 then
    t := (yield_code - 1) / KINDS;
    kind := (yield_code - 1) % KINDS;
    yields_left := yields_left - 1;
    fills_left := fills_left - bits(fetch_of(kind));
    thread[t].phase := YIELDING;
    if yield_head.valid then
      yield_next.valid := true;
      yield_next.thread := t;
      yield_next.wait := decode(wait_of(kind));
      yield_next.fetch := decode(fetch_of(kind));
      yield_next.all := true;
    else
      yield_head.valid := true;
      yield_head.thread := t;
      yield_head.wait := decode(wait_of(kind));
      yield_head.fetch := decode(fetch_of(kind));
      yield_head.all := true;
    end;
  end;

  -- LOAD AND STORE LINK
  if access_code > 0 then
    accesses_left := accesses_left - 1;
    access_queue[access_count].valid := true;
    access_queue[access_count].thread := (access_code - 1) / 2;
    access_queue[access_count].slot := 0;
    access_queue[access_count].write := (access_code - 1) % 2 = 1;
    undefine access_queue[access_count].fence;
    access_count := access_count + 1;
  end;

  -- FILL INPUT REGISTER
  fill_input := arriving;

  -- RESUME BOUND
  for u: thread_t do
    if !isundefined(thread[u].timer) then
      if resume.valid & resume.thread = u then
        undefine thread[u].timer;
      elsif exists v: thread_t do v != u & resuming(v) end then
        undefine thread[u].timer;
      else
        thread[u].timer := thread[u].timer + 1;
        assert "resume late" thread[u].timer + 1 < BOUND;
      end;
    end;
  end;
  if arriving.valid & arriving.last & !arriving.stray then
    t := arriving.thread;
    if old_thread[t].phase = PARKED & thread[t].phase = PARKED
       & old_slot[t][arriving.slot].count = 1
       & forall v: thread_t do v = t | !resuming(v) end then
      c := count_next[t];
      c[arriving.slot] := 0;
      if holds(thread[t].wait, thread[t].all, c) then
        thread[t].timer := 0;
      end;
    end;
  end;
end;

-- INPUTS
ruleset read: 0..MEMORY_DEPTH+1; yield_code: yield_code_t; access_code: access_code_t;
        resume_ready: boolean do
rule "cycle"
  (read = MEMORY_DEPTH
   | read = MEMORY_DEPTH + 1 & strays_left > 0 & !owed()
   | read < memory_count
     & forall j: 0..MEMORY_DEPTH-1 do
         j >= read | memory[j].thread != memory[read].thread | memory[j].slot != memory[read].slot end)
  & (yield_code = 0
     | yields_left > 0 & !yield_next.valid & thread[(yield_code - 1) / KINDS].phase = RUNNING
       & bits(fetch_of((yield_code - 1) % KINDS)) <= fills_left)
  & (access_code = 0 | accesses_left > 0 & access_count < ACCESS_DEPTH)
  & (resume_ready | resume.valid)
==>
begin
  clock(read, yield_code, access_code, resume_ready);
end;
end;

-- PROPERTIES
invariant "wake lost"
  forall t: thread_t do !stuck(t) end;

cover "store held before a fetch"
  request_count > 0 & accessed(request_queue[0].thread, request_queue[0].slot)
  & exists i: 0..ACCESS_DEPTH-1 do i < access_count & access_queue[i].write end;

cover "beat buffered behind a load or store"
  pair_buffer.valid & fill_input.valid;
