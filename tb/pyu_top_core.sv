module pyu_top_core
  import pyu_top_tb_pkg::*;
(
  input  logic [2:0]    partition,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          checking,

  // TRAFFIC SETTINGS
  input  logic          traffic,
  input  int            pick_order,          // 0 random thread, 1 lowest idle thread, 2 highest
  input  int            thread_base,         // random yields use threads thread_base to thread_base + thread_window - 1
  input  int            thread_window,
  input  int            max_parked,
  input  int            fetch_max,
  input  int            fill_limit,          // fills in flight a new fetch may find in its slot
  input  int            nowait_permille,
  input  int            rewait_permille,
  input  int            refetch_permille,    // fetch again the slots that have fills in flight
  input  int            timeout_permille,
  input  int            timeout_min,
  input  int            timeout_max,
  input  int            slow_permille,
  input  int            loads_per_resume,
  input  int            stores_per_resume,
  input  int            ready_mode,          // 0 always, 1 random, 2 held low
  input  int            fixed_prio,          // class of every random yield, -1 random, -2 thread mod 4, -3 the reverse
  input  int            fixed_timeout,       // timeout of every random yield on a slow line, or 0
  input  int            tick_period,         // clk cycles, 0 when no ticks, negative while unknown
  input  int            tick_epoch,          // changes whenever the tick period may be in flux
  input  logic          scratch_lost,
  input  logic          quiet,               // no beats reach this partition, so loads return in exactly three cycles
  input  logic          sweep,               // traffic fetches every slot of every thread four times in a row
  input  int            pressure_thread,     // loads of this thread keep the port busy, or -1
  input  int            pressure_slot,
  input  logic          hold_offers,         // a yield and a store stay on the core links, also through a reset

  // DIRECTED YIELD
  input  int            directed_requests,
  input  logic [4:0]    directed_thread,
  input  logic [3:0]    directed_mask,
  input  logic [3:0]    directed_fetch,
  input  logic          directed_all,
  input  logic [1:0]    directed_prio,
  input  logic [15:0]   directed_timeout,
  input  logic          directed_slow,
  output int            directed_resumed,
  output logic [1:0]    directed_cause,
  output logic [3:0]    directed_landed,
  output logic [3:0]    directed_error,
  output longint        directed_accept_cycle,
  output longint        directed_resume_cycle,
  output int            directed_delay,      // last beat at the R port to the offer, or -1

  // CORE LINK
  output logic          yield_valid,
  input  logic          yield_ready,
  output logic [4:0]    yield_thread,
  output logic [3:0]    yield_mask,
  output logic [3:0]    yield_fetch,
  output logic [135:0]  yield_lines,
  output logic          yield_all,
  output logic [1:0]    yield_prio,
  output logic [15:0]   yield_timeout,
  input  logic          resume_valid,
  output logic          resume_ready,
  input  logic [4:0]    resume_thread,
  input  logic [1:0]    resume_cause,
  input  logic [3:0]    resume_landed,
  input  logic [3:0]    resume_error,
  output logic          ls_valid,
  input  logic          ls_ready,
  output logic          ls_write,
  output logic [9:0]    ls_addr,
  output logic [63:0]   ls_wdata,
  input  logic          ls_rvalid,
  input  logic [63:0]   ls_rdata,

  // MEMORY PORT MONITOR
  input  logic          ar_valid,
  input  logic          ar_ready,
  input  logic [9:0]    ar_id,
  input  logic [39:0]   ar_addr,
  input  logic          r_valid,
  input  logic          r_ready,
  input  logic [9:0]    r_id,
  input  logic [1:0]    r_resp,
  input  logic          r_last,

  // STATISTICS
  output int            parked,
  output int            fills_in_flight,
  output int            ls_pending,
  output int            yields,
  output int            resumes,
  output int            timeouts,
  output int            nowaits,
  output int            loads_checked,
  output int            error_slots_slverr,
  output int            error_slots_decerr,
  output int            stray_beats,
  output int            fourth_waits,        // yields that found three fills in flight in a fetched slot
  output int            fourth_slots,        // slots in which some yield found three fills in flight
  output int            bound_max,
  output int            bound_samples,
  output int            failures
);

  typedef enum logic [1:0] {IDLE, PARKED, WORKING} thread_state_t;

  typedef struct {
    logic [33:0] line;
    logic        error;
    int          serial;
  } fill_t;

  typedef struct {
    int          thread;
    int          slot;
    logic [33:0] line;
    int          serial;
    longint      cycle;
  } request_t;

  typedef struct {
    int          serial;
    int          thread;
    logic        fetches;
    logic        holdable;                  // could wait at the head of the yield queue
  } pending_t;

  typedef struct {
    logic        write;
    logic [9:0]  addr;
    logic [63:0] data;
    int          thread;
  } access_t;

  typedef struct {
    logic        known;
    logic [63:0] data;
    longint      cycle;
    logic [9:0]  addr;
  } load_t;

  // THREAD STATE
  thread_state_t state          [THREADS];
  logic [3:0]    wait_mask      [THREADS];
  logic          wait_all       [THREADS];
  logic [15:0]   wait_timeout   [THREADS];
  longint        accept_cycle   [THREADS];
  int            accept_epoch   [THREADS];
  logic          directed       [THREADS];
  longint        eligible_cycle [THREADS];   // R beat that met the wake condition, or -1
  longint        offer_cycle    [THREADS];   // first cycle of the current resume offer
  int            resumes_since  [THREADS];   // resumes of other threads while this one was parked
  int            accesses_left  [THREADS];
  int            yield_serial   [THREADS];
  logic          fetched        [THREADS];   // the thread's last yield fetched a slot
  longint        processed_by   [THREADS];   // a cycle by which the partition had taken the yield from its queue, or -1

  // SLOT STATE
  fill_t         fills          [THREADS][SLOTS][$];
  request_t      requests [$];              // in the order of taking, ascending slot within a yield
  logic          error_bit      [THREADS][SLOTS];
  logic          error_unsure   [THREADS][SLOTS];
  logic          seen_slverr    [THREADS][SLOTS];
  logic          seen_decerr    [THREADS][SLOTS];
  longint        error_cycle    [THREADS][SLOTS];
  longint        clear_cycle    [THREADS][SLOTS];
  longint        landed_cycle   [THREADS][SLOTS];   // R beat that ended the slot's last fill
  logic          loadable       [THREADS][SLOTS];
  logic [63:0]   expect_data    [THREADS][SLOTS][8];
  logic          met_fourth     [THREADS][SLOTS];
  logic          expect_known   [THREADS][SLOTS][8];

  pending_t      unbounded [$];             // yields with no bound yet on when they left the queue
  int            serial_next;
  int            sweep_group;                // slot * THREADS + thread of the slot being swept
  int            sweep_count;                // its fetches so far
  access_t       accesses [$];
  load_t         loads [$];
  logic          access_on_port;
  logic          yield_on_port;
  int            directed_done;
  longint        cycle;
  longint        last_offer_cycle;           // last cycle with a resume offered
  longint        last_stall_cycle;           // last cycle with a resume offered and not taken
  int            thread_count = THREADS;     // a variable bound keeps the simulator from unrolling thread loops

  // SAMPLED AT THE EDGE
  // Known before the first edge, because a gate-level run starts from random states and can
  // see a clk edge at time 0.
  logic          s_rst_n = 1'b0;
  logic          s_checking = 1'b0;
  logic          s_yield_valid, s_yield_ready;
  logic          s_resume_valid, s_resume_ready;
  logic [4:0]    s_resume_thread;
  logic [1:0]    s_resume_cause;
  logic [3:0]    s_resume_landed, s_resume_error;
  logic          s_ls_valid, s_ls_ready, s_ls_rvalid;
  logic [63:0]   s_ls_rdata;
  logic          s_ar_fire, s_r_fire;
  logic [9:0]    s_ar_id, s_r_id;
  logic [39:0]   s_ar_addr;
  logic [1:0]    s_r_resp;
  logic          s_r_last;
  logic          held_offer;
  logic [4:0]    held_thread;
  logic [1:0]    held_cause;
  logic [3:0]    held_landed, held_error;

  always @(posedge clk) begin
    cycle           <= cycle + 1;
    s_rst_n         <= rst_n;
    s_checking      <= checking;
    s_yield_valid   <= yield_valid;
    s_yield_ready   <= yield_ready;
    s_resume_valid  <= resume_valid;
    s_resume_ready  <= resume_ready;
    s_resume_thread <= resume_thread;
    s_resume_cause  <= resume_cause;
    s_resume_landed <= resume_landed;
    s_resume_error  <= resume_error;
    s_ls_valid      <= ls_valid;
    s_ls_ready      <= ls_ready;
    s_ls_rvalid     <= ls_rvalid;
    s_ls_rdata      <= ls_rdata;
    s_ar_fire       <= ar_valid && ar_ready && ar_id[9:7] == partition;
    s_ar_id         <= ar_id;
    s_ar_addr       <= ar_addr;
    s_r_fire        <= r_valid && r_ready && r_id[9:7] == partition;
    s_r_id          <= r_id;
    s_r_resp        <= r_resp;
    s_r_last        <= r_last;
  end

  task automatic report(string message);
    failures++;
    $display("BENCH FAIL core %0d: %s at cycle %0d", partition, message, cycle);
    $error("core %0d: %s", partition, message);
  endtask

  // SCOREBOARD RESET
  task automatic forget();
    for (int t = 0; t < thread_count; t++) begin
      state[t]          = IDLE;
      directed[t]       = 1'b0;
      eligible_cycle[t] = -1;
      offer_cycle[t]    = -1;
      accesses_left[t]  = 0;
      yield_serial[t]   = -1;
      processed_by[t]   = -1;
      for (int s = 0; s < SLOTS; s++) begin
        fills[t][s].delete();
        error_bit[t][s]    = 1'b0;
        error_unsure[t][s] = 1'b0;
        seen_slverr[t][s]  = 1'b0;
        seen_decerr[t][s]  = 1'b0;
        error_cycle[t][s]  = -100;
        clear_cycle[t][s]  = -100;
        landed_cycle[t][s] = -100;
        loadable[t][s]     = 1'b0;
        for (int w = 0; w < 8; w++) begin
          expect_known[t][s][w] = 1'b0;
          expect_data[t][s][w]  = '0;
        end
      end
    end
    // A store kept on the port through a reset is taken after it, and its read-back then checks it.
    if (!(hold_offers && accesses.size() != 0 && accesses[0].write)) begin
      accesses.delete();
      access_on_port = 1'b0;
    end
    foreach (accesses[k]) accesses_left[accesses[k].thread]++;
    loads.delete();
    unbounded.delete();
    requests.delete();
    held_offer       = 1'b0;
    last_offer_cycle = -1;
    last_stall_cycle = -1;
    sweep_group      = 0;
    sweep_count      = 0;
  endtask

  initial begin
    cycle                 = 0;
    failures              = 0;
    yields                = 0;
    resumes               = 0;
    timeouts              = 0;
    nowaits               = 0;
    loads_checked         = 0;
    error_slots_slverr    = 0;
    error_slots_decerr    = 0;
    stray_beats           = 0;
    fourth_waits          = 0;
    fourth_slots          = 0;
    for (int t = 0; t < THREADS; t++) begin
      for (int s = 0; s < SLOTS; s++) met_fourth[t][s] = 1'b0;
    end
    bound_max             = 0;
    bound_samples         = 0;
    directed_done         = 0;
    serial_next           = 0;
    directed_resumed      = 0;
    directed_cause        = '0;
    directed_landed       = '0;
    directed_error        = '0;
    directed_accept_cycle = 0;
    directed_resume_cycle = 0;
    directed_delay        = -1;
    yield_on_port         = 1'b0;
    yield_valid           = 1'b0;
    yield_thread          = '0;
    yield_mask            = '0;
    yield_fetch           = '0;
    yield_lines           = '0;
    yield_all             = 1'b0;
    yield_prio            = '0;
    yield_timeout         = '0;
    resume_ready          = 1'b0;
    ls_valid              = 1'b0;
    ls_write              = 1'b0;
    ls_addr               = '0;
    ls_wdata              = '0;
    forget();
  end

  function automatic logic landed_now(int thread, int slot);
    return fills[thread][slot].size() == 0;
  endfunction

  function automatic logic wake_holds(int thread);
    logic [3:0] done;
    for (int s = 0; s < SLOTS; s++) begin
      done[s] = landed_now(thread, s);
    end
    if (wait_mask[thread] == 4'd0) begin
      return 1'b1;
    end
    if (wait_all[thread]) begin
      return (done & wait_mask[thread]) == wait_mask[thread];
    end
    return (done & wait_mask[thread]) != 4'd0;
  endfunction

  // R BEATS
  task automatic take_beat();
    int thread;
    int slot;
    fill_t done;
    thread = int'(s_r_id[6:2]);
    slot   = int'(s_r_id[1:0]);
    if (fills[thread][slot].size() == 0) begin
      stray_beats++;
      return;
    end
    if (s_r_resp != 2'b00) begin
      fills[thread][slot][0].error = 1'b1;
      error_bit[thread][slot]   = 1'b1;
      error_cycle[thread][slot] = cycle;
      if (s_r_resp == 2'b10) seen_slverr[thread][slot] = 1'b1;
      if (s_r_resp == 2'b11) seen_decerr[thread][slot] = 1'b1;
      if (cycle - clear_cycle[thread][slot] <= 8) begin
        error_unsure[thread][slot] = 1'b1;
      end
    end
    if (!s_r_last) begin
      return;
    end
    done = fills[thread][slot].pop_front();
    if (fills[thread][slot].size() == 0) begin
      landed_cycle[thread][slot] = cycle;
      for (int w = 0; w < 8; w++) begin
        expect_known[thread][slot][w] = !done.error && !scratch_lost;
        expect_data[thread][slot][w]  = line_word(done.line, w / 2, w % 2);
      end
      if (state[thread] == PARKED && eligible_cycle[thread] < 0 && wait_mask[thread][slot] &&
          wake_holds(thread)) begin
        eligible_cycle[thread] = cycle;
      end
    end
  endtask

  // AR REQUESTS
  task automatic take_request();
    int thread;
    int slot;
    request_t request;
    thread = int'(s_ar_id[6:2]);
    slot   = int'(s_ar_id[1:0]);
    if (requests.size() == 0) begin
      report($sformatf("AR for thread %0d slot %0d that no yield fetched", thread, slot));
      return;
    end
    request = requests.pop_front();
    if (thread != request.thread || slot != request.slot || s_ar_addr[39:6] !== request.line) begin
      report($sformatf("AR for thread %0d slot %0d line %h, expected thread %0d slot %0d line %h", thread, slot,
                       s_ar_addr[39:6], request.thread, request.slot, request.line));
    end
    // A yield that would need a fourth fill is taken only after the slot's oldest fill has landed
    foreach (fills[thread][slot][k]) begin
      if (fills[thread][slot][k].serial == request.serial && k > 2) begin
        report($sformatf("AR for thread %0d slot %0d with %0d older fills still to come", thread, slot, k));
      end
    end
    // Taking, the partition's request register and the tree take at least seven cycles
    if (cycle < request.cycle + 7) begin
      report($sformatf("AR for thread %0d slot %0d only %0d cycles after the yield", thread, slot, cycle - request.cycle));
    end
    bound_taken(request.serial, 1'b1);
  endtask

  // A yield that fetches is taken only at the head of the queue, so its request or resume bounds
  // every yield before it. One that fetches nothing may have been taken past a held head. Its
  // resume then bounds the yields before the first one that could be held, and every older
  // yield that fetches nothing, since those are taken in order among themselves.
  task automatic bound_taken(int serial, logic at_head);
    logic passed;
    int k;
    passed = 1'b0;
    k = 0;
    while (k < unbounded.size() && unbounded[k].serial <= serial) begin
      pending_t entry;
      entry = unbounded[k];
      if (!at_head && entry.holdable) passed = 1'b1;
      if (at_head || !passed || !entry.fetches) begin
        if (yield_serial[entry.thread] == entry.serial) processed_by[entry.thread] = cycle;
        unbounded.delete(k);
      end else begin
        k++;
      end
    end
  endtask

  // YIELD ACCEPTED
  task automatic take_yield();
    int thread;
    thread = int'(yield_thread);
    if (state[thread] != IDLE) begin
      report($sformatf("bench offered thread %0d while it was not running (state %0d)", thread, state[thread]));
    end
    state[thread]          = PARKED;
    wait_mask[thread]      = yield_mask;
    wait_all[thread]       = yield_all;
    wait_timeout[thread]   = yield_timeout;
    accept_cycle[thread]   = cycle;
    accept_epoch[thread]   = tick_epoch;
    eligible_cycle[thread] = -1;
    offer_cycle[thread]    = -1;
    resumes_since[thread]  = 0;
    yield_serial[thread]   = serial_next;
    fetched[thread]        = yield_fetch != 4'd0;
    processed_by[thread]   = -1;
    // The partition counts a fill until its last beat is written, a few cycles after the R
    // port, so a slot with two fills here may still have three there.
    begin
      pending_t entry;
      entry.serial   = serial_next;
      entry.thread   = thread;
      entry.fetches  = yield_fetch != 4'd0;
      entry.holdable = requests.size() + count_ones4(yield_fetch) > REQ_DEPTH;
      for (int s = 0; s < SLOTS; s++) begin
        if (yield_fetch[s] && fills[thread][s].size() >= 2) entry.holdable = 1'b1;
      end
      unbounded.push_back(entry);
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (yield_fetch[s] && fills[thread][s].size() >= 3) begin
        fourth_waits++;
        if (!met_fourth[thread][s]) fourth_slots++;
        met_fourth[thread][s] = 1'b1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (yield_fetch[s]) begin
        fill_t entry;
        request_t request;
        entry.line     = yield_lines[34*s +: 34];
        entry.error    = 1'b0;
        entry.serial   = serial_next;
        request.thread = thread;
        request.slot   = s;
        request.line   = entry.line;
        request.serial = serial_next;
        request.cycle  = cycle;
        // Beats of older fills can meet the clear in either order, and so can a beat just seen
        error_unsure[thread][s] = fills[thread][s].size() != 0 || cycle - error_cycle[thread][s] <= 8;
        fills[thread][s].push_back(entry);
        requests.push_back(request);
        error_bit[thread][s]    = 1'b0;
        seen_slverr[thread][s]  = 1'b0;
        seen_decerr[thread][s]  = 1'b0;
        clear_cycle[thread][s]  = cycle;
        loadable[thread][s]     = 1'b0;
        for (int w = 0; w < 8; w++) begin
          expect_known[thread][s][w] = 1'b0;
        end
      end
    end
    serial_next++;
    yields++;
    if (directed[thread]) directed_accept_cycle = cycle;
  endtask

  // RESUME ACCEPTED
  task automatic take_resume();
    int thread;
    logic [3:0] mask;
    logic [3:0] landed;
    logic [3:0] error;
    longint first;
    thread = int'(s_resume_thread);
    mask   = wait_mask[thread];
    landed = s_resume_landed;
    error  = s_resume_error;
    first  = offer_cycle[thread];
    if (state[thread] != PARKED) begin
      report($sformatf("resume of thread %0d, which is not parked", thread));
      return;
    end
    bound_taken(yield_serial[thread], fetched[thread]);

    case (s_resume_cause)
      CAUSE_NOWAIT: begin
        if (mask != 4'd0) report($sformatf("thread %0d resumed as no wait with mask %b", thread, mask));
        if (landed != 4'd0) report($sformatf("thread %0d no wait with landed %b", thread, landed));
        nowaits++;
      end
      CAUSE_ALL: begin
        if (mask == 4'd0 || !wait_all[thread]) begin
          report($sformatf("thread %0d resumed as all landed, mask %b all %0d", thread, mask, wait_all[thread]));
        end
        if (landed != mask) report($sformatf("thread %0d all landed with landed %b mask %b", thread, landed, mask));
      end
      CAUSE_ANY: begin
        if (mask == 4'd0 || wait_all[thread]) begin
          report($sformatf("thread %0d resumed as any landed, mask %b all %0d", thread, mask, wait_all[thread]));
        end
        if (landed == 4'd0 || (landed & ~mask) != 4'd0) begin
          report($sformatf("thread %0d any landed with landed %b mask %b", thread, landed, mask));
        end
      end
      default: begin
        timeouts++;
        if (wait_timeout[thread] == 16'd0 || mask == 4'd0) begin
          report($sformatf("thread %0d timed out with timeout %0d mask %b", thread, wait_timeout[thread], mask));
        end
        if ((landed & ~mask) != 4'd0) report($sformatf("thread %0d timed out with landed %b mask %b", thread, landed, mask));
        if (wait_all[thread] && landed == mask) report($sformatf("thread %0d timed out with every slot landed", thread));
        if (!wait_all[thread] && landed != 4'd0) report($sformatf("thread %0d timed out in any mode with landed %b", thread, landed));
        if (accept_epoch[thread] == tick_epoch && tick_period >= 0) begin
          longint ticks;
          ticks = longint'(wait_timeout[thread]);
          if (tick_period == 0) begin
            report($sformatf("thread %0d timed out while ticks are off", thread));
          end else if (first < accept_cycle[thread] + (ticks - 1) * tick_period + 5) begin
            report($sformatf("thread %0d timed out at %0d, before %0d ticks of %0d from %0d", thread, first,
                             ticks, tick_period, accept_cycle[thread]));
          end else if (last_stall_cycle < accept_cycle[thread] && processed_by[thread] >= 0 && processed_by[thread] < first &&
                       first > processed_by[thread] + ticks * tick_period + 10 + resumes_since[thread]) begin
            report($sformatf("thread %0d timed out at %0d, late for %0d ticks of %0d, taken by %0d", thread, first,
                             ticks, tick_period, processed_by[thread]));
          end
          // A slot written before the earliest possible timeout must be in the landed mask
          for (int s = 0; s < SLOTS; s++) begin
            if (tick_period != 0 && mask[s] && !landed[s] && landed_now(thread, s) &&
                landed_cycle[thread][s] + SPINE_CYCLES + 4 < accept_cycle[thread] + (ticks - 1) * tick_period + 1) begin
              report($sformatf("thread %0d timed out without slot %0d, which landed at %0d", thread, s,
                               landed_cycle[thread][s]));
            end
          end
        end
      end
    endcase

    // Landed and error masks
    for (int s = 0; s < SLOTS; s++) begin
      if (landed[s] && !landed_now(thread, s)) begin
        report($sformatf("thread %0d slot %0d reported landed with %0d fills still to come", thread, s,
                         fills[thread][s].size()));
      end
      if (!mask[s] && error[s]) begin
        report($sformatf("thread %0d error bit %0d outside mask %b", thread, s, mask));
      end
      if (mask[s] && !error_unsure[thread][s]) begin
        if (landed[s] && error[s] != error_bit[thread][s]) begin
          report($sformatf("thread %0d slot %0d error %0d, expected %0d", thread, s, error[s], error_bit[thread][s]));
        end
        if (!landed[s] && error[s] && !error_bit[thread][s]) begin
          report($sformatf("thread %0d slot %0d error set without an error response", thread, s));
        end
      end
      if (landed[s] && error[s] && seen_slverr[thread][s]) error_slots_slverr++;
      if (landed[s] && error[s] && seen_decerr[thread][s]) error_slots_decerr++;
    end

    // Last beat to resume, counted only when the port was idle since that beat
    if ((s_resume_cause == CAUSE_ALL || s_resume_cause == CAUSE_ANY) && eligible_cycle[thread] >= 0 &&
        processed_by[thread] >= 0 && processed_by[thread] <= eligible_cycle[thread] &&
        last_stall_cycle < eligible_cycle[thread] && last_offer_cycle <= eligible_cycle[thread] &&
        first > eligible_cycle[thread]) begin
      int delay;
      delay = int'(first - eligible_cycle[thread]);
      bound_samples++;
      if (delay > bound_max) bound_max = delay;
      // The design offers six cycles after the beat, or seven when an access held the pair
      if (delay > SPINE_CYCLES + PART_BOUND || delay < SPINE_CYCLES + 4 || delay > SPINE_CYCLES + 5) begin
        report($sformatf("thread %0d resumed %0d cycles after its last beat at the R port", thread, delay));
      end
    end

    // Hand the thread back to the firmware model
    for (int s = 0; s < SLOTS; s++) begin
      if (landed[s]) loadable[thread][s] = 1'b1;
    end
    for (int t = 0; t < thread_count; t++) begin
      if (t != thread && state[t] == PARKED) resumes_since[t]++;
    end
    resumes++;
    if (directed[thread]) begin
      directed[thread]      = 1'b0;
      directed_cause        = s_resume_cause;
      directed_landed       = landed;
      directed_error        = error;
      directed_resume_cycle = first;
      directed_delay        = eligible_cycle[thread] >= 0 ? int'(first - eligible_cycle[thread]) : -1;
      directed_resumed++;
    end
    state[thread] = WORKING;
    plan_accesses(thread);
  endtask

  task automatic plan_accesses(int thread);
    int slots [$];
    for (int s = 0; s < SLOTS; s++) begin
      if (loadable[thread][s]) slots.push_back(s);
    end
    accesses_left[thread] = 0;
    if (slots.size() != 0) begin
      for (int k = 0; k < loads_per_resume + stores_per_resume; k++) begin
        access_t access;
        int slot;
        int word;
        slot = slots[$urandom_range(slots.size() - 1)];
        word = int'($urandom_range(7));
        access.write  = k >= loads_per_resume;
        access.addr   = {5'(thread), 2'(slot), 2'(word / 2), 1'(word % 2)};
        access.data   = {$urandom, $urandom};
        access.thread = thread;
        accesses.push_back(access);
        accesses_left[thread]++;
      end
      // A store read back at once checks the write path
      if (stores_per_resume > 0) begin
        access_t readback;
        readback = accesses[accesses.size() - 1];
        readback.write = 1'b0;
        accesses.push_back(readback);
        accesses_left[thread]++;
      end
    end
    if (accesses_left[thread] == 0) state[thread] = IDLE;
  endtask

  // LOADS AND STORES
  task automatic take_access();
    int thread;
    int slot;
    int word;
    access_t access;
    access = accesses.pop_front();
    thread = int'(access.addr[9:5]);
    slot   = int'(access.addr[4:3]);
    word   = int'(access.addr[2:0]);
    if (access.write) begin
      expect_data[thread][slot][word]  = access.data;
      expect_known[thread][slot][word] = !scratch_lost;
    end else begin
      load_t entry;
      entry.known = expect_known[thread][slot][word];
      entry.data  = expect_data[thread][slot][word];
      entry.cycle = cycle;
      entry.addr  = access.addr;
      loads.push_back(entry);
    end
    accesses_left[access.thread]--;
    if (accesses_left[access.thread] == 0 && state[access.thread] == WORKING) begin
      state[access.thread] = IDLE;
    end
  endtask

  task automatic take_load_data();
    load_t entry;
    if (loads.size() == 0) begin
      report("load data with no load outstanding");
      return;
    end
    entry = loads.pop_front();
    if (cycle < entry.cycle + 3 || (quiet && cycle != entry.cycle + 3)) begin
      report($sformatf("load data %0d cycles after acceptance", cycle - entry.cycle));
    end
    if (entry.known) begin
      loads_checked++;
      if (s_ls_rdata !== entry.data) begin
        report($sformatf("load of address %h returned %h, expected %h", entry.addr, s_ls_rdata, entry.data));
      end
    end
  endtask

  // YIELD CHOICE
  function automatic logic [33:0] fresh_line(logic slow);
    logic [33:0] line;
    line[31:0]  = $urandom;
    line[33:32] = slow ? 2'b11 : 2'($urandom_range(2));
    return line;
  endfunction

  task automatic offer_yield(int thread, logic [3:0] mask, logic [3:0] fetch, logic all, logic [1:0] prio,
                             logic [15:0] timeout, logic slow);
    yield_valid   = 1'b1;
    yield_thread  = 5'(thread);
    yield_mask    = mask;
    yield_fetch   = fetch;
    yield_all     = all;
    yield_prio    = prio;
    yield_timeout = timeout;
    for (int s = 0; s < SLOTS; s++) begin
      yield_lines[34*s +: 34] = fresh_line(slow && ($urandom_range(1) == 0 || s == 0));
    end
    yield_on_port = 1'b1;
  endtask

  function automatic logic [1:0] yield_class(int thread);
    case (fixed_prio)
      -1:      return 2'($urandom);
      -2:      return 2'(thread % 4);
      -3:      return 2'(3 - thread % 4);
      default: return 2'(fixed_prio);
    endcase
  endfunction

  task automatic random_yield(int thread);
    logic [3:0] fetch;
    logic [3:0] mask;
    logic [15:0] timeout;
    int wanted;
    int slot;
    fetch  = 4'd0;
    wanted = 1 + int'($urandom_range(fetch_max - 1));
    if (int'($urandom_range(999)) < refetch_permille) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fills[thread][s].size() != 0 && fills[thread][s].size() < fill_limit) fetch[s] = 1'b1;
      end
    end
    for (int k = 0; k < 8 && count_ones4(fetch) < wanted; k++) begin
      slot = int'($urandom_range(3));
      if (fills[thread][slot].size() < fill_limit) fetch[slot] = 1'b1;
    end
    mask = fetch;
    if (int'($urandom_range(999)) < rewait_permille) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fills[thread][s].size() != 0 && $urandom_range(1) == 0) mask[s] = 1'b1;
      end
      if (fetch != 4'd0 && $urandom_range(3) == 0) mask[$urandom_range(3)] = 1'b0;
    end
    if (int'($urandom_range(999)) < nowait_permille) mask = 4'd0;
    timeout = 16'd0;
    if (int'($urandom_range(999)) < timeout_permille) begin
      timeout = 16'(timeout_min + int'($urandom_range(timeout_max - timeout_min)));
    end
    if (fixed_timeout != 0) begin
      offer_yield(thread, 4'b0001, 4'b0001, 1'b1, yield_class(thread), 16'(fixed_timeout), 1'b1);
    end else begin
      offer_yield(thread, mask, fetch, 1'($urandom), yield_class(thread), timeout,
                  int'($urandom_range(999)) < slow_permille);
    end
  endtask

  // HELD OFFERS
  // A fetch and wait of one slot by an idle thread, and a store with its read-back to a slot of
  // thread 31, which only directed yields use. Neither slot is fetched by the other offer.
  task automatic hold_yield();
    int slot;
    slot = int'(partition) % SLOTS;
    for (int t = 0; t < thread_count - 1; t++) begin
      if (state[t] == IDLE && fills[t][slot].size() < 2) begin
        offer_yield(t, 4'(1 << slot), 4'(1 << slot), 1'b1, 2'd3, 16'd0, 1'b0);
        return;
      end
    end
  endtask

  task automatic hold_store();
    access_t store;
    access_t readback;
    store.write     = 1'b1;
    store.addr      = {5'(THREADS - 1), 2'((int'(partition) + 2) % SLOTS), 3'($urandom)};
    store.data      = {$urandom, $urandom};
    store.thread    = THREADS - 1;
    readback        = store;
    readback.write  = 1'b0;
    accesses.push_back(store);
    accesses.push_back(readback);
    accesses_left[THREADS - 1] += 2;
  endtask

  // One slot at a time, so that nothing holds the four fetches apart and the first is still in flight at the fourth
  task automatic sweep_yield();
    int thread;
    int slot;
    thread = sweep_group % THREADS;
    slot   = sweep_group / THREADS;
    if (sweep_group >= THREADS * SLOTS || state[thread] != IDLE) return;
    offer_yield(thread, 4'b0000, 4'(1 << slot), 1'b0, yield_class(thread), 16'd0, 1'b0);
    sweep_count++;
    if (sweep_count == 4) begin
      sweep_group++;
      sweep_count = 0;
    end
  endtask

  function automatic int count_parked();
    int total;
    total = 0;
    for (int t = 0; t < thread_count; t++) begin
      if (state[t] == PARKED) total++;
    end
    return total;
  endfunction

  // PROCESS THE EDGE, THEN DRIVE
  always @(negedge clk) begin
    if (!s_rst_n) begin
      forget();
      loads.delete();
    end else if (s_checking) begin
      // Offers must hold until taken
      if (held_offer) begin
        if (!s_resume_valid) begin
          report($sformatf("resume offer of thread %0d withdrawn", held_thread));
        end else if (s_resume_thread !== held_thread || s_resume_cause !== held_cause ||
                     s_resume_landed !== held_landed || s_resume_error !== held_error) begin
          report($sformatf("resume offer of thread %0d changed while waiting", held_thread));
        end
      end
      if (s_resume_valid && !(held_offer && s_resume_thread === held_thread)) begin
        offer_cycle[s_resume_thread] = cycle;
      end

      if (s_r_fire) take_beat();
      if (s_yield_valid && s_yield_ready) begin
        take_yield();
        yield_on_port = 1'b0;
      end
      if (s_ar_fire) take_request();
      if (s_resume_valid && s_resume_ready) take_resume();
      if (s_ls_valid && s_ls_ready) begin
        take_access();
        access_on_port = 1'b0;
      end
      if (s_ls_rvalid) take_load_data();

      held_offer  = s_resume_valid && !s_resume_ready;
      held_thread = s_resume_thread;
      held_cause  = s_resume_cause;
      held_landed = s_resume_landed;
      held_error  = s_resume_error;
      if (s_resume_valid) last_offer_cycle = cycle;
      if (s_resume_valid && !s_resume_ready) last_stall_cycle = cycle;

      // Timeouts that were missed
      if (tick_period > 0) begin
        for (int t = 0; t < thread_count; t++) begin
          if (state[t] == PARKED && wait_timeout[t] != 16'd0 && wait_mask[t] != 4'd0 && last_stall_cycle < accept_cycle[t] &&
              accept_epoch[t] == tick_epoch && !wake_holds(t) && processed_by[t] >= 0 &&
              cycle > processed_by[t] + longint'(wait_timeout[t]) * tick_period + 40 + resumes_since[t]) begin
            report($sformatf("thread %0d still parked past its timeout of %0d ticks", t, wait_timeout[t]));
            wait_timeout[t] = 16'd0;
          end
        end
      end
    end

    if (scratch_lost) begin
      for (int t = 0; t < thread_count; t++) begin
        for (int s = 0; s < SLOTS; s++) begin
          for (int w = 0; w < 8; w++) expect_known[t][s][w] = 1'b0;
        end
      end
    end

    // Resume ready
    case (ready_mode)
      0:       resume_ready = 1'b1;
      1:       resume_ready = $urandom_range(3) != 0;
      default: resume_ready = 1'b0;
    endcase

    // Next yield
    if (!yield_on_port) begin
      yield_valid = 1'b0;
      yield_thread  = 5'($urandom);
      yield_mask    = 4'($urandom);
      yield_fetch   = 4'($urandom);
      if (directed_done < directed_requests && state[directed_thread] == IDLE) begin
        directed[directed_thread] = 1'b1;
        offer_yield(int'(directed_thread), directed_mask, directed_fetch, directed_all, directed_prio,
                    directed_timeout, directed_slow);
        directed_done++;
      end else if (hold_offers) begin
        hold_yield();
      end else if (traffic && sweep && directed_done >= directed_requests) begin
        sweep_yield();
      end else if (traffic && directed_done >= directed_requests && count_parked() < max_parked) begin
        automatic int candidates [$];
        for (int t = thread_base; t < thread_base + thread_window && t < thread_count - 1; t++) begin
          if (state[t] == IDLE) candidates.push_back(t);
        end
        if (candidates.size() != 0) begin
          case (pick_order)
            1:       random_yield(candidates[0]);
            2:       random_yield(candidates[candidates.size() - 1]);
            default: random_yield(candidates[$urandom_range(candidates.size() - 1)]);
          endcase
        end
      end
    end

    // Next load or store
    if (!access_on_port && accesses.size() == 0 && hold_offers && fills[THREADS - 1][(int'(partition) + 2) % SLOTS].size() == 0) begin
      hold_store();
    end
    if (!access_on_port && accesses.size() == 0 && pressure_thread >= 0) begin
      access_t load;
      load.write  = 1'b0;
      load.addr   = {5'(pressure_thread), 2'(pressure_slot), 3'($urandom)};
      load.data   = '0;
      load.thread = pressure_thread;
      accesses.push_back(load);
      accesses_left[pressure_thread]++;
    end
    if (!access_on_port) begin
      ls_valid = 1'b0;
      ls_addr  = 10'($urandom);
      ls_write = 1'($urandom);
      if (accesses.size() != 0) begin
        ls_valid       = 1'b1;
        ls_write       = accesses[0].write;
        ls_addr        = accesses[0].addr;
        ls_wdata       = accesses[0].data;
        access_on_port = 1'b1;
      end
    end

    parked          = count_parked();
    fills_in_flight = 0;
    for (int t = 0; t < thread_count; t++) begin
      for (int s = 0; s < SLOTS; s++) fills_in_flight += fills[t][s].size();
    end
    ls_pending = accesses.size() + loads.size();
  end

endmodule
