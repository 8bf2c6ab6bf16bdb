package pyu_ref_pkg;

  // API
  //   pyu_ports_t             one cycle of every port, sampled at the rising edge that ends it
  //   pyu_ref::new(name)      model of one partition at the default parameters
  //   pyu_ref::cycle(ports)   check the cycle's outputs, then advance the model over its edge
  //   pyu_ref::parked(t)      thread t is queued, parked, ready or offered
  //   pyu_ref::quiet()        nothing queued, parked, in flight or outstanding
  //   pyu_ref::in_flight(s)   fills of slot s ({thread, slot}) whose last beat has not been seen
  //   pyu_ref::queued(t)      thread t has a yield in the yield queue, not yet parked or with fetches not issued
  //   pyu_ref::requests_queued()  requests in the request queue, not counting req_*
  //   pyu_ref::accesses_queued()  accesses in the load and store queue
  //   pyu_ref::check_power_up  also check the readies and valids in the first cycle at power-up
  //   pyu_ref::errors         mismatches so far, each printed as a MISMATCH line
  //   pyu_ref::report()       one line of counts
  //   pyu_ref::verbose        print when threads are taken and wake
  //   statistics              resumes, yields, requests, beats, drops_seen, stores,
  //                           loads_exact, loads_choice, loads_open,
  //                           wake_count, wake_max, wake_max_plain, wake_max_held

  // SIZES AND TIMING
  localparam int THREADS     = 32;
  localparam int ROWS        = 256;
  localparam int YIELD_QUEUE = 4;
  localparam int REQ_QUEUE   = 8;       // not counting the request on req_*
  localparam int LS_QUEUE    = 2;
  localparam int MAX_FILLS   = 3;
  localparam int WAKE_BOUND  = 6;
  localparam int HISTORY     = 8;
  localparam int MARCH       = 10 * ROWS + 2;  // march start to bist_done
  localparam int BIST_LIMIT  = 40000;

  localparam longint INF = 64'sd1 << 60;

  // PORTS
  typedef struct {
    bit         rst_n;
    bit         yield_valid;
    bit         yield_ready;
    bit [4:0]   yield_thread;
    bit [3:0]   yield_mask;
    bit [3:0]   yield_fetch;
    bit [135:0] yield_lines;
    bit         yield_all;
    bit [1:0]   yield_prio;
    bit [15:0]  yield_timeout;
    bit         resume_valid;
    bit         resume_ready;
    bit [4:0]   resume_thread;
    bit [1:0]   resume_cause;
    bit [3:0]   resume_landed;
    bit [3:0]   resume_error;
    bit         ls_valid;
    bit         ls_ready;
    bit         ls_write;
    bit [9:0]   ls_addr;
    bit [63:0]  ls_wdata;
    bit         ls_rvalid;
    bit [63:0]  ls_rdata;
    bit         fill_valid;
    bit [4:0]   fill_thread;
    bit [1:0]   fill_slot;
    bit         fill_last;
    bit [1:0]   fill_resp;
    bit [127:0] fill_data;
    bit         req_valid;
    bit         req_ready;
    bit [4:0]   req_thread;
    bit [1:0]   req_slot;
    bit [33:0]  req_line;
    bit         cfg_tick;
    bit         cfg_enable;
    bit         bist_start;
    bit         bist_done;
    bit [3:0]   bist_fail;
    bit         stat_drop;
    bit         unknown;                // a control output, or a valid payload, not 0 or 1
    bit         closed_unknown;         // a ready or valid not 0 or 1
  } pyu_ports_t;

  // RECORDS
  typedef enum int {FREE, QUEUED, PARKED, READY, OFFERED} thread_state_e;

  typedef struct {
    bit [4:0]   thread;
    bit [3:0]   mask;
    bit [3:0]   fetch;
    bit [135:0] lines;
    bit         all;
    bit [1:0]   prio;
    bit [15:0]  timeout;
    longint     y;                      // transfer cycle
    bit         parked;
  } yield_t;

  typedef struct {
    longint    y;                       // transfer cycle of the fill's yield
  } fill_t;

  typedef struct {
    bit [4:0]  thread;
    bit [1:0]  slot;
    bit [33:0] line;
    longint    y;                       // transfer cycle of its yield
  } request_t;

  typedef struct {
    bit        write;
    bit [9:0]  addr;
    bit [63:0] data;
    longint    a;                       // transfer cycle
  } access_t;

  typedef struct {
    bit [4:0]   thread;
    bit [1:0]   slot;
    int         index;
    bit         last;
    bit [1:0]   resp;
    bit [127:0] data;
    longint     c;                      // presented
    longint     y;                      // transfer cycle of the yield of its fill
  } beat_t;

  typedef struct {
    access_t   load;
    longint    at;                      // cycle of core_ls_rvalid
    bit [63:0] values [$];
    bit        open;
  } read_t;

  typedef struct {
    bit [63:0] value;
    bit        fill;
    longint    t;                       // beat presented, or access transferred
    longint    y;                       // transfer of the fill's yield
  } write_t;

  typedef struct {
    longint   pick_from;
    bit [1:0] cause;
    bit [3:0] landed;
    bit [3:0] error;
    bit [3:0] error_free;               // waited slots whose fetch is not issued, error bit either old or 0
    longint   entered;
    longint   beat_c;                   // last beat that met the wait, -INF for none
    bit       held;
  } wake_t;

  class pyu_ref;

    string         name;
    bit            verbose;
    longint        now;
    int            errors;
    bit            started;
    bit            reset_hold;
    bit            check_power_up;

    // THREADS
    thread_state_e state [THREADS];
    yield_t        current [THREADS];
    longint        taken_at [THREADS];
    int            counter [THREADS];
    wake_t         wake [THREADS];

    // SLOTS
    int            count [THREADS * 4];
    bit            err [THREADS * 4];
    int            beat_index [THREADS * 4];
    fill_t         fills [THREADS * 4][$];

    // PAIRS AND QUEUES
    bit            pair_full [2];
    beat_t         pair_buf [2];
    bit            seen_valid;
    beat_t         seen;
    bit            tick_seen;
    yield_t        yq [$];
    request_t      reqq [$];
    bit            req_valid_q;
    request_t      req_q;
    bit            move_q;                // the queue head should be on req_* in the next cycle
    string         hold_q;                // why it should not
    access_t       lsq [$];
    read_t         reads [$];
    write_t        hist [1024][$];
    bit            base_hidden [1024];

    // OUTPUTS EXPECTED IN THE NEXT CYCLE
    bit            yield_ready_q;
    bit            ls_ready_q;
    bit            drop_q;
    bit            offer_valid;
    bit [4:0]      offer_thread;

    // BIST
    bit            bist_on;
    longint        bist_n;
    longint        march_lo;
    longint        march_hi;
    bit            done_q;

    // STATISTICS
    int            resumes;
    int            yields;
    int            requests;
    int            beats;
    int            drops_seen;
    int            loads_exact;
    int            loads_choice;
    int            loads_open;
    int            stores;
    int            wake_count;
    int            wake_max;
    int            wake_max_plain;
    int            wake_max_held;

    function new(string name = "partition");
      this.name = name;
      errors = 0;
      started = 0;
      reset_hold = 0;
      check_power_up = 0;
      verbose = 0;
      now = 0;
      clear_state();
      forget_banks();
      resumes = 0;
      yields = 0;
      requests = 0;
      beats = 0;
      drops_seen = 0;
      loads_exact = 0;
      loads_choice = 0;
      loads_open = 0;
      stores = 0;
      wake_count = 0;
      wake_max = 0;
      wake_max_plain = 0;
      wake_max_held = 0;
    endfunction

    // REPORTING
    function void fail(string text);
      errors++;
      $display("MISMATCH %s cycle %0d: %s", name, now, text);
    endfunction

    function string report();
      return $sformatf("resumes %0d yields %0d requests %0d beats %0d drops %0d loads exact %0d choice %0d open %0d stores %0d errors %0d",
                       resumes, yields, requests, beats, drops_seen, loads_exact, loads_choice, loads_open, stores, errors);
    endfunction

    function bit parked(int t);
      return state[t] != FREE;
    endfunction

    function int in_flight(int s);
      return fills[s].size();
    endfunction

    function bit queued(int t);
      foreach (yq[i]) begin
        if (yq[i].thread == t) return 1;
      end
      return 0;
    endfunction

    function int requests_queued();
      return reqq.size();
    endfunction

    function int accesses_queued();
      return lsq.size();
    endfunction

    // slots of thread t whose fetch waits in the yield queue
    function automatic bit [3:0] pending_fetch(int t, bit skip_head = 0);
      bit [3:0] slots = '0;
      for (int i = skip_head ? 1 : 0; i < yq.size(); i++) begin
        if (yq[i].thread == t) slots |= yq[i].fetch;
      end
      return slots;
    endfunction

    function bit quiet();
      for (int t = 0; t < THREADS; t++) begin
        if (state[t] != FREE) return 0;
      end
      for (int s = 0; s < THREADS * 4; s++) begin
        if (count[s] != 0) return 0;
      end
      return yq.size() == 0 && reqq.size() == 0 && !req_valid_q && lsq.size() == 0 && reads.size() == 0;
    endfunction

    // STATE
    function void clear_state();
      for (int t = 0; t < THREADS; t++) begin
        state[t] = FREE;
        counter[t] = 0;
        taken_at[t] = -INF;
      end
      for (int s = 0; s < THREADS * 4; s++) begin
        count[s] = 0;
        err[s] = 0;
        beat_index[s] = 0;
        fills[s].delete();
      end
      pair_full[0] = 0;
      pair_full[1] = 0;
      seen_valid = 0;
      tick_seen = 0;
      yq.delete();
      reqq.delete();
      req_valid_q = 0;
      move_q = 0;
      lsq.delete();
      reads.delete();
      yield_ready_q = 0;
      ls_ready_q = 0;
      drop_q = 0;
      offer_valid = 0;
      offer_thread = 0;
      bist_on = 0;
      done_q = 0;
      march_lo = INF;
      march_hi = INF;
    endfunction

    function void forget_banks();
      for (int w = 0; w < 1024; w++) forget_word(w);
    endfunction

    function void forget_word(int w);
      hist[w].delete();
      base_hidden[w] = 0;
    endfunction

    // The banks keep their contents over a reset. A beat still to be written leaves its words
    // unknown, and a march cut short leaves all. A word with a store still queued reads either
    // its old value or the stored one.
    function void enter_reset();
      if (bist_on) forget_banks();
      for (int pair = 0; pair < 2; pair++) begin
        if (!pair_full[pair]) continue;
        forget_word({pair_buf[pair].thread, pair_buf[pair].slot, pair_buf[pair].index[1:0], 1'b0});
        forget_word({pair_buf[pair].thread, pair_buf[pair].slot, pair_buf[pair].index[1:0], 1'b1});
      end
      if (seen_valid && fills[{seen.thread, seen.slot}].size() != 0) begin
        int index = beat_index[{seen.thread, seen.slot}];
        forget_word({seen.thread, seen.slot, index[1:0], 1'b0});
        forget_word({seen.thread, seen.slot, index[1:0], 1'b1});
      end
      for (int i = 0; i < lsq.size(); i++) begin
        if (lsq[i].write) cut_store(lsq[i].addr, lsq[i].data);
      end
    endfunction

    // Each value is entered as a store of the reset cycle. None of them hides another, and
    // every later write hides them all.
    function void cut_store(int word, bit [63:0] value);
      bit [63:0] values [$];
      bit        open;
      bit        known = 0;
      write_t    w;
      candidates(word, now + 1, values, open);
      if (open) return;
      foreach (values[i]) begin
        if (values[i] == value) known = 1;
      end
      if (!known) values.push_back(value);
      hist[word].delete();
      base_hidden[word] = 1;
      w.fill = 0;
      w.t = now;
      w.y = now;
      foreach (values[i]) begin
        w.value = values[i];
        hist[word].push_back(w);
      end
    endfunction

    function automatic longint lmin(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    // BANK HISTORY
    // Where a specified order is free, a load may return any value that some order allows.
    // Relation of a write to an access transferred in cycle a: -1 before, 1 after, 0 either.
    function automatic int relation(write_t w, longint a);
      if (w.fill) begin
        if (w.t <= a - 1) return -1;
        if (w.y >= a) return 1;
        return 0;
      end
      return (w.t < a) ? -1 : 1;
    endfunction

    function automatic bit ordered(write_t first, write_t second);
      if (first.fill == second.fill) return first.t < second.t;
      if (first.fill) return second.t >= first.t + 1;
      return second.y >= first.t;
    endfunction

    function automatic void candidates(int word, longint a, output bit [63:0] values [$], output bit open);
      bit hidden = base_hidden[word];
      values.delete();
      for (int i = 0; i < hist[word].size(); i++) begin
        if (relation(hist[word][i], a) == -1) hidden = 1;
      end
      open = !hidden;
      for (int i = 0; i < hist[word].size(); i++) begin
        bit covered = 0;
        if (relation(hist[word][i], a) == 1) continue;
        for (int j = 0; j < hist[word].size(); j++) begin
          if (j != i && relation(hist[word][j], a) == -1 && ordered(hist[word][i], hist[word][j])) covered = 1;
        end
        if (!covered) values.push_back(hist[word][i].value);
      end
    endfunction

    function void record_write(int word, write_t w);
      longint oldest = now + 1;
      for (int i = 0; i < lsq.size(); i++) begin
        if (!lsq[i].write) oldest = lmin(oldest, lsq[i].a);
      end
      hist[word].push_back(w);

      // drop writes that no load still to read can see
      for (int i = hist[word].size() - 2; i >= 0; i--) begin
        for (int j = i + 1; j < hist[word].size(); j++) begin
          if (relation(hist[word][j], oldest) == -1 && ordered(hist[word][i], hist[word][j])) begin
            base_hidden[word] = 1;
            hist[word].delete(i);
            break;
          end
        end
      end
      if (hist[word].size() > HISTORY) begin
        void'(hist[word].pop_front());
        base_hidden[word] = 0;
      end
    endfunction

    // RESUME
    function automatic bit better(int a, int b);
      if (current[a].prio != current[b].prio) return current[a].prio > current[b].prio;
      if (wake[a].entered != wake[b].entered) return wake[a].entered < wake[b].entered;
      return a < b;
    endfunction

    function automatic int pick(int exclude, output int candidates_seen);
      int best = -1;
      candidates_seen = 0;
      for (int t = 0; t < THREADS; t++) begin
        if (t == exclude || (state[t] != READY && state[t] != OFFERED) || wake[t].pick_from > now) continue;
        candidates_seen++;
        if (best < 0 || better(t, best)) best = t;
      end
      return best;
    endfunction

    // CHECKS
    // Every ready and valid is 0, and known, from the first edge at which rst_n is low until the
    // partition has left reset.
    function void check_closed(pyu_ports_t p, string when);
      if (p.closed_unknown) fail($sformatf("a ready or valid is unknown %s", when));
      if (p.yield_ready || p.ls_ready || p.resume_valid || p.ls_rvalid || p.req_valid)
        fail($sformatf("ready or valid high %s (yield_ready %0d ls_ready %0d resume_valid %0d ls_rvalid %0d req_valid %0d)",
                       when, p.yield_ready, p.ls_ready, p.resume_valid, p.ls_rvalid, p.req_valid));
    endfunction

    function void check_reset_outputs(pyu_ports_t p);
      if (p.closed_unknown) fail("a ready or valid is unknown in reset");
      if (p.resume_valid || p.req_valid || p.yield_ready || p.ls_ready || p.ls_rvalid || p.bist_done || p.stat_drop)
        fail($sformatf("outputs not at reset values in reset (resume %0d req %0d yield_ready %0d ls_ready %0d rvalid %0d done %0d drop %0d)",
                       p.resume_valid, p.req_valid, p.yield_ready, p.ls_ready, p.ls_rvalid, p.bist_done, p.stat_drop));
      if (p.resume_thread != 0 || p.resume_cause != 0 || p.resume_landed != 0 || p.resume_error != 0 || p.req_thread != 0
          || p.req_slot != 0 || p.req_line != 0 || p.ls_rdata != 0 || p.bist_fail != 0)
        fail("payload outputs not 0 in reset");
    endfunction

    function void check_outputs(pyu_ports_t p);
      if (p.unknown) fail("an output is unknown");
      if (p.yield_ready != yield_ready_q) fail($sformatf("core_yield_ready %0d, expected %0d", p.yield_ready, yield_ready_q));
      if (p.ls_ready != ls_ready_q) fail($sformatf("core_ls_ready %0d, expected %0d", p.ls_ready, ls_ready_q));
      if (p.stat_drop != drop_q) fail($sformatf("stat_drop %0d, expected %0d", p.stat_drop, drop_q));

      // request output
      // The head moves onto req_* at the end of every cycle in which req_* is free and no
      // queued access has its slot, so both the cycle and the order are checked.
      if (req_valid_q) begin
        if (!p.req_valid || p.req_thread != req_q.thread || p.req_slot != req_q.slot || p.req_line != req_q.line)
          fail($sformatf("request thread %0d slot %0d changed or dropped before its transfer", req_q.thread, req_q.slot));
        if (!p.req_valid) req_valid_q = 0;
      end else if (p.req_valid) begin
        int found = -1;
        for (int i = 0; i < reqq.size(); i++) begin
          if (found < 0 && reqq[i].thread == p.req_thread && reqq[i].slot == p.req_slot && reqq[i].line == p.req_line) found = i;
        end
        if (found != 0)
          fail($sformatf("request thread %0d slot %0d line %h, expected thread %0d slot %0d line %h",
                         p.req_thread, p.req_slot, p.req_line, (reqq.size() != 0) ? reqq[0].thread : 0,
                         (reqq.size() != 0) ? reqq[0].slot : 0, (reqq.size() != 0) ? reqq[0].line : 0));
        else if (!move_q)
          fail($sformatf("request thread %0d slot %0d (yield transferred in cycle %0d) presented while %s",
                         p.req_thread, p.req_slot, reqq[0].y, hold_q));
        if (found >= 0) reqq.delete(found);
        req_q.thread = p.req_thread;
        req_q.slot = p.req_slot;
        req_q.line = p.req_line;
        req_valid_q = 1;
      end else if (move_q) begin
        fail($sformatf("request thread %0d slot %0d (yield transferred in cycle %0d) not presented, although req_* was free and no access of its slot was queued",
                       reqq[0].thread, reqq[0].slot, reqq[0].y));
      end
      if (!p.req_valid && (p.req_thread != 0 || p.req_slot != 0 || p.req_line != 0)) fail("request payload not 0 while req_valid is low");

      // resume output
      if (p.resume_valid != offer_valid)
        fail($sformatf("core_resume_valid %0d, expected %0d%s", p.resume_valid, offer_valid,
                       offer_valid ? $sformatf(" (thread %0d)", offer_thread) : ""));
      else if (p.resume_valid) begin
        wake_t w = wake[offer_thread];
        bit    error_ok = (p.resume_error & ~w.error_free) == (w.error & ~w.error_free)
                          && (p.resume_error & w.error_free & ~w.error) == 0;
        if (p.resume_thread != offer_thread || p.resume_cause != w.cause || p.resume_landed != w.landed || !error_ok)
          fail($sformatf("resume thread %0d cause %0d landed %b error %b, expected thread %0d cause %0d landed %b error %b%s",
                         p.resume_thread, p.resume_cause, p.resume_landed, p.resume_error,
                         offer_thread, w.cause, w.landed, w.error,
                         (w.error_free != 0) ? $sformatf(" (bits %b may read 0)", w.error_free) : ""));
      end
      if (!p.resume_valid && (p.resume_thread != 0 || p.resume_cause != 0 || p.resume_landed != 0 || p.resume_error != 0))
        fail("resume payload not 0 while core_resume_valid is low");

      // load data
      if (reads.size() != 0 && reads[0].at == now) begin
        read_t r = reads.pop_front();
        bit    found = 0;
        if (!p.ls_rvalid) fail($sformatf("no core_ls_rvalid for the load of word %0d transferred in cycle %0d", r.load.addr, r.load.a));
        foreach (r.values[i]) begin
          if (r.values[i] == p.ls_rdata) found = 1;
        end
        if (r.open) loads_open++;
        else if (r.values.size() == 1) loads_exact++;
        else loads_choice++;
        if (p.ls_rvalid && !r.open && !found)
          fail($sformatf("load of thread %0d slot %0d beat %0d half %0d returned %h, expected %s",
                         r.load.addr[9:5], r.load.addr[4:3], r.load.addr[2:1], r.load.addr[0], p.ls_rdata, show(r.values)));
      end else begin
        if (p.ls_rvalid) fail("core_ls_rvalid with no load read two cycles before");
        if (p.ls_rdata != 0) fail("core_ls_rdata not 0 while core_ls_rvalid is low");
      end

      // BIST
      if (p.bist_done) begin
        if (p.bist_fail != 0) fail($sformatf("BIST failed banks %b", p.bist_fail));
        if (!done_q) begin
          if (!bist_on) fail("bist_done without a BIST");
          else if (now < march_lo + MARCH)
            fail($sformatf("bist_done before the march could end (march from cycle %0d at the earliest)", march_lo));
          else begin
            bist_on = 0;
            done_q = 1;
            forget_banks();
          end
        end
      end else begin
        if (p.bist_fail != 0) fail("bist_fail not 0 while bist_done is low");
        if (done_q) fail("bist_done fell without bist_start or reset");
        if (bist_on && now >= march_hi + MARCH) begin
          fail($sformatf("no bist_done by cycle %0d (march from cycle %0d)", march_hi + MARCH, march_hi));
          bist_on = 0;
        end
        if (bist_on && now - bist_n > BIST_LIMIT) begin
          fail("BIST did not finish");
          bist_on = 0;
        end
      end
    endfunction

    function automatic string show(bit [63:0] values [$]);
      string text = "";
      foreach (values[i]) text = {text, $sformatf("%s%h", (i == 0) ? "" : " or ", values[i])};
      return (text == "") ? "nothing" : text;
    endfunction

    // CYCLE
    function automatic bit running();
      return bist_on && now >= bist_n + 1;
    endfunction

    function void write_beat(beat_t b, bit held, ref bit [3:0] landed_now [THREADS], ref bit error_now [THREADS * 4],
                             ref longint beat_c [THREADS], ref bit beat_held [THREADS]);
      int     s = {b.thread, b.slot};
      write_t w;
      w.fill = 1;
      w.t = b.c;
      w.y = b.y;
      w.value = b.data[63:0];
      record_write({b.thread, b.slot, b.index[1:0], 1'b0}, w);
      w.value = b.data[127:64];
      record_write({b.thread, b.slot, b.index[1:0], 1'b1}, w);
      if (b.resp != 0) begin
        err[s] = 1;
        error_now[s] = 1;
      end
      if (b.last) begin
        if (count[s] == 0) fail($sformatf("model: last beat of thread %0d slot %0d with no fill counted", b.thread, b.slot));
        else count[s]--;
        if (count[s] == 0) begin
          landed_now[b.thread][b.slot] = 1;
          if (b.c > beat_c[b.thread]) begin
            beat_c[b.thread] = b.c;
            beat_held[b.thread] = held;
          end
        end
      end
    endfunction

    function void set_wake(int t, bit [1:0] cause, bit [3:0] landed, longint beat_c, bit held, bit [3:0] pending = '0);
      wake[t].pick_from = now + 2;
      wake[t].entered = now + 1;
      wake[t].cause = cause;
      wake[t].landed = (cause == 3) ? 4'b0000 : landed;
      wake[t].error = (cause == 3) ? 4'b0000 : current[t].mask & {err[t * 4 + 3], err[t * 4 + 2], err[t * 4 + 1], err[t * 4]};
      wake[t].error_free = (cause == 3) ? 4'b0000 : current[t].mask & pending;
      wake[t].beat_c = beat_c;
      wake[t].held = held;
      state[t] = READY;
      if (verbose) $display("MODEL %0d thread %0d wakes with cause %0d", now, t, cause);
    endfunction

    // fourth-fill wait and request queue room, on the state at the start of the cycle
    function automatic bit head_clear(yield_t y);
      if (reqq.size() + $countones(y.fetch) > REQ_QUEUE) return 0;
      for (int s = 0; s < 4; s++) begin
        if (y.fetch[s] && count[y.thread * 4 + s] >= MAX_FILLS) return 0;
      end
      return 1;
    endfunction

    function void cycle(pyu_ports_t p);
      int       park;
      bit       issue;
      bit       move;
      bit       drained_lo;
      bit       drained_hi;
      bit       dropped;
      int       head_pair;
      bit       head_ok;
      bit [3:0] landed_now [THREADS];
      bit       error_now [THREADS * 4];
      longint   beat_c [THREADS];
      bit       beat_held [THREADS];
      bit       timed_out [THREADS];
      beat_t    incoming [2];
      bit       incoming_valid [2];

      if (!p.rst_n) begin
        if (reset_hold) check_reset_outputs(p);
        else if (started) begin
          check_closed(p, "in the cycle in which rst_n is presented low");
          enter_reset();
        end else if (check_power_up) check_closed(p, "at power-up");
        clear_state();
        started = 1;
        reset_hold = 1;
        now++;
        return;
      end
      if (!started) begin
        now++;
        return;
      end
      if (reset_hold) begin
        check_reset_outputs(p);
        reset_hold = 0;
      end else check_outputs(p);

      for (int t = 0; t < THREADS; t++) begin
        landed_now[t] = '0;
        beat_c[t] = -INF;
        beat_held[t] = 0;
        timed_out[t] = 0;
      end
      for (int s = 0; s < THREADS * 4; s++) error_now[s] = 0;

      // decisions on the state at the start of the cycle
      // Every yield is parked in the cycle after its transfer. Only its fetches wait, in order,
      // behind a head that is held for request room or by a fourth fill, or while a BIST runs.
      park = -1;
      for (int i = 0; i < yq.size(); i++) begin
        if (!yq[i].parked && yq[i].y <= now - 1) park = i;
      end
      issue = yq.size() != 0 && yq[0].y <= now - 1 && yq[0].fetch != 0 && !running() && head_clear(yq[0]);
      move = (!req_valid_q || (p.req_valid && p.req_ready)) && reqq.size() != 0;
      hold_q = "the request register was full";
      for (int i = 0; i < lsq.size(); i++) begin
        if (move && lsq[i].a <= now - 1 && lsq[i].addr[9:3] == {reqq[0].thread, reqq[0].slot}) begin
          move = 0;
          hold_q = $sformatf("the %s transferred in cycle %0d to that slot was in the load and store queue in cycle %0d",
                             lsq[i].write ? "store" : "load", lsq[i].a, now);
        end
      end
      if (reqq.size() == 0) hold_q = "the request queue was empty";
      drained_lo = !pair_full[0] && !pair_full[1] && reqq.size() == 0 && !req_valid_q && lsq.size() == 0;
      for (int s = 0; s < THREADS * 4; s++) begin
        if (count[s] != 0) drained_lo = 0;
      end
      drained_hi = drained_lo;
      for (int i = 0; i < reads.size(); i++) begin
        if (reads[i].at > now) drained_lo = 0;
        if (reads[i].at >= now) drained_hi = 0;
      end
      if (running() && march_lo == INF && drained_lo) march_lo = now;
      if (running() && march_hi == INF && drained_hi) march_hi = now;

      // beat seen in this cycle
      dropped = 0;
      incoming_valid[0] = 0;
      incoming_valid[1] = 0;
      if (seen_valid) begin
        int s = {seen.thread, seen.slot};
        beats++;
        if (fills[s].size() == 0) dropped = 1;
        else begin
          beat_t b = seen;
          b.index = beat_index[s];
          b.y = fills[s][0].y;
          if (b.last) begin
            void'(fills[s].pop_front());
            beat_index[s] = 0;
          end else beat_index[s] = (beat_index[s] + 1) % 4;
          incoming[seen.slot[1]] = b;
          incoming_valid[seen.slot[1]] = 1;
        end
      end

      // bank pairs and the load and store head
      head_ok = lsq.size() != 0 && lsq[0].a <= now - 1;
      head_pair = head_ok ? lsq[0].addr[4] : -1;
      for (int pair = 0; pair < 2; pair++) begin
        if (pair_full[pair]) begin
          write_beat(pair_buf[pair], 1, landed_now, error_now, beat_c, beat_held);
          pair_full[pair] = incoming_valid[pair];
          pair_buf[pair] = incoming[pair];
        end else if (head_pair == pair) begin
          access_t a = lsq.pop_front();
          if (a.write) begin
            write_t w;
            w.value = a.data;
            w.fill = 0;
            w.t = a.a;
            w.y = a.a;
            record_write(a.addr, w);
          end else begin
            read_t r;
            r.load = a;
            r.at = now + 2;
            candidates(a.addr, a.a, r.values, r.open);
            reads.push_back(r);
          end
          pair_full[pair] = incoming_valid[pair];
          pair_buf[pair] = incoming[pair];
        end else if (incoming_valid[pair]) begin
          write_beat(incoming[pair], 0, landed_now, error_now, beat_c, beat_held);
        end
      end

      // ticks and wakes of parked threads
      for (int t = 0; t < THREADS; t++) begin
        if (state[t] == PARKED && tick_seen && current[t].timeout != 0 && counter[t] > 0) begin
          counter[t]--;
          if (counter[t] == 0) timed_out[t] = 1;
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        bit [3:0] landed;
        bit [3:0] pending;
        if (state[t] != PARKED) continue;
        pending = pending_fetch(t);
        for (int s = 0; s < 4; s++) landed[s] = count[t * 4 + s] == 0 && !pending[s];
        landed = landed & current[t].mask;
        if (current[t].all && landed == current[t].mask) set_wake(t, 0, landed, beat_c[t], beat_held[t], pending);
        else if (!current[t].all && landed != 0) set_wake(t, 1, landed, beat_c[t], beat_held[t], pending);
        else if (timed_out[t]) set_wake(t, 2, landed, -INF, 0, pending);
      end

      // resume register
      if (!offer_valid || p.resume_ready) begin
        int others;
        int next;
        if (offer_valid) begin
          state[offer_thread] = FREE;
          resumes++;
        end
        next = pick(offer_valid ? offer_thread : -1, others);
        if (next >= 0) begin
          if (!offer_valid && others == 1 && wake[next].beat_c > taken_at[next] && wake[next].cause <= 1) begin
            int latency = now + 1 - wake[next].beat_c;
            wake_count++;
            if (latency > wake_max) wake_max = latency;
            if (wake[next].held && latency > wake_max_held) wake_max_held = latency;
            if (!wake[next].held && latency > wake_max_plain) wake_max_plain = latency;
            if (latency > WAKE_BOUND)
              fail($sformatf("thread %0d offered %0d cycles after its last beat, bound %0d", next, latency, WAKE_BOUND));
          end
          state[next] = OFFERED;
        end
        offer_valid = next >= 0;
        offer_thread = (next >= 0) ? next : 0;
      end

      // issue the fetches of the head
      if (issue) begin
        yield_t y = yq[0];
        if (verbose) $display("MODEL %0d thread %0d fetches %b issued", now, y.thread, y.fetch);
        for (int s = 0; s < 4; s++) begin
          int       slot = y.thread * 4 + s;
          request_t r;
          if (!y.fetch[s]) continue;
          count[slot]++;
          err[slot] = error_now[slot];
          fills[slot].push_back('{y: y.y});
          r.thread = y.thread;
          r.slot = s;
          r.line = y.lines[34 * s +: 34];
          r.y = y.y;
          reqq.push_back(r);
        end
      end

      // park the yield transferred in the cycle before
      if (park >= 0) begin
        yield_t   y = yq[park];
        int       t = y.thread;
        bit [3:0] landed;
        bit [3:0] pending = pending_fetch(t, issue);
        yq[park].parked = 1;
        if (verbose) $display("MODEL %0d thread %0d parked%s", now, t, (pending & y.fetch) != 0 ? ", its fetches wait" : "");
        current[t] = y;
        taken_at[t] = now;
        counter[t] = y.timeout;
        state[t] = PARKED;
        for (int s = 0; s < 4; s++) landed[s] = count[t * 4 + s] == 0 && !y.fetch[s] && !pending[s];
        landed = landed & y.mask;
        if (y.mask == 0) set_wake(t, 3, 4'b0000, -INF, 0);
        else if (y.all && landed == y.mask) set_wake(t, 0, landed, -INF, 0, pending);
        else if (!y.all && landed != 0) set_wake(t, 1, landed, -INF, 0, pending);
      end
      if (issue) yq.delete(0);
      for (int i = yq.size() - 1; i >= 0; i--) begin
        if (yq[i].parked && yq[i].fetch == 0) yq.delete(i);
      end

      // request register
      if (p.req_valid && p.req_ready && req_valid_q) begin
        requests++;
        req_valid_q = 0;
      end
      move_q = move;

      // transfers of this cycle
      if (p.yield_valid && p.yield_ready) begin
        yield_t y;
        y.thread = p.yield_thread;
        y.mask = p.yield_mask;
        y.fetch = p.yield_fetch;
        y.lines = p.yield_lines;
        y.all = p.yield_all;
        y.prio = p.yield_prio;
        y.timeout = p.yield_timeout;
        y.y = now;
        y.parked = 0;
        if (state[y.thread] != FREE) fail($sformatf("testbench yielded thread %0d, which is %s", y.thread, state[y.thread].name()));
        state[y.thread] = QUEUED;
        yq.push_back(y);
        yields++;
      end
      if (p.ls_valid && p.ls_ready) begin
        access_t a;
        a.write = p.ls_write;
        a.addr = p.ls_addr;
        a.data = p.ls_wdata;
        a.a = now;
        lsq.push_back(a);
        if (a.write) stores++;
      end
      seen_valid = p.fill_valid;
      seen.thread = p.fill_thread;
      seen.slot = p.fill_slot;
      seen.last = p.fill_last;
      seen.resp = p.fill_resp;
      seen.data = p.fill_data;
      seen.c = now;
      tick_seen = p.cfg_tick;
      if (p.bist_start && !running()) begin
        bist_on = 1;
        bist_n = now;
        march_lo = INF;
        march_hi = INF;
      end

      // outputs of the next cycle
      drop_q = dropped;
      if (dropped) drops_seen++;
      if (p.bist_start && bist_n == now) done_q = 0;
      yield_ready_q = yq.size() < YIELD_QUEUE && p.cfg_enable && !p.bist_start && !running();
      ls_ready_q = lsq.size() < LS_QUEUE && p.cfg_enable && !p.bist_start && !running();
      now++;
    endfunction

  endclass

endpackage
