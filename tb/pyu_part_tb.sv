module pyu_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pyu_ref_pkg::*;

  // CLOCK
  real period_ns = 0.833;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         core_yield_valid = 1'b0;
  logic         core_yield_ready;
  logic [4:0]   core_yield_thread = '0;
  logic [3:0]   core_yield_mask = '0;
  logic [3:0]   core_yield_fetch = '0;
  logic [135:0] core_yield_lines = '0;
  logic         core_yield_all = 1'b0;
  logic [1:0]   core_yield_prio = '0;
  logic [15:0]  core_yield_timeout = '0;
  logic         core_resume_valid;
  logic         core_resume_ready = 1'b0;
  logic [4:0]   core_resume_thread;
  logic [1:0]   core_resume_cause;
  logic [3:0]   core_resume_landed;
  logic [3:0]   core_resume_error;
  logic         core_ls_valid = 1'b0;
  logic         core_ls_ready;
  logic         core_ls_write = 1'b0;
  logic [9:0]   core_ls_addr = '0;
  logic [63:0]  core_ls_wdata = '0;
  logic         core_ls_rvalid;
  logic [63:0]  core_ls_rdata;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_thread = '0;
  logic [1:0]   fill_slot = '0;
  logic         fill_last = 1'b0;
  logic [1:0]   fill_resp = '0;
  logic [127:0] fill_data = '0;
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic [4:0]   req_thread;
  logic [1:0]   req_slot;
  logic [33:0]  req_line;
  logic         cfg_tick = 1'b0;
  logic         cfg_enable = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [3:0]   bist_fail;
  logic         stat_drop;
  logic         scan_en = 1'b0;
  logic [pyu_pkg::PART_CHAINS-1:0] scan_in = '0;
  wire  [pyu_pkg::PART_CHAINS-1:0] scan_out;

  pyu_part dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_yield_valid  (core_yield_valid),
    .core_yield_ready  (core_yield_ready),
    .core_yield_thread (core_yield_thread),
    .core_yield_mask   (core_yield_mask),
    .core_yield_fetch  (core_yield_fetch),
    .core_yield_lines  (core_yield_lines),
    .core_yield_all    (core_yield_all),
    .core_yield_prio   (core_yield_prio),
    .core_yield_timeout(core_yield_timeout),
    .core_resume_valid (core_resume_valid),
    .core_resume_ready (core_resume_ready),
    .core_resume_thread(core_resume_thread),
    .core_resume_cause (core_resume_cause),
    .core_resume_landed(core_resume_landed),
    .core_resume_error (core_resume_error),
    .core_ls_valid     (core_ls_valid),
    .core_ls_ready     (core_ls_ready),
    .core_ls_write     (core_ls_write),
    .core_ls_addr      (core_ls_addr),
    .core_ls_wdata     (core_ls_wdata),
    .core_ls_rvalid    (core_ls_rvalid),
    .core_ls_rdata     (core_ls_rdata),
    .fill_valid        (fill_valid),
    .fill_thread       (fill_thread),
    .fill_slot         (fill_slot),
    .fill_last         (fill_last),
    .fill_resp         (fill_resp),
    .fill_data         (fill_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_thread        (req_thread),
    .req_slot          (req_slot),
    .req_line          (req_line),
    .cfg_tick          (cfg_tick),
    .cfg_enable        (cfg_enable),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .stat_drop         (stat_drop),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // BENCH STATE
  pyu_ref     model;
  pyu_ports_t ports;
  string      test_name;
  int         seed;
  int         bench_errors = 0;
  longint     cycle_limit = 200000;

  function automatic longint now();
    return model.now;
  endfunction

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("MISMATCH bench cycle %0d: %s", now(), text);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so both simulators draw the same traffic.
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // SystemVerilog leaves the order of arguments and concatenation open, so every
  // expression below draws once.
  function automatic bit [63:0] random_data();
    bit [63:0] value;
    value[63:32] = random_word();
    value[31:0] = random_word();
    return value;
  endfunction

  function automatic bit [127:0] random_beat();
    bit [127:0] value;
    value[127:64] = random_data();
    value[63:0] = random_data();
    return value;
  endfunction

  function automatic bit [9:0] random_addr(int thread, int slot);
    int beat = random_range(0, 3);
    int half = random_range(0, 1);
    return word_addr(thread, slot, beat, half);
  endfunction

  // LINE DATA
  function automatic bit [63:0] mix(bit [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic bit [127:0] line_data(bit [33:0] line, int beat);
    return {mix({27'd0, line, beat[1:0], 1'b1}), mix({27'd0, line, beat[1:0], 1'b0})};
  endfunction

  function automatic bit [63:0] word_data(bit [33:0] line, int beat, int half);
    bit [127:0] d = line_data(line, beat);
    return half ? d[127:64] : d[63:0];
  endfunction

  bit [33:0] next_line;

  function automatic bit [33:0] fresh_line();
    next_line = next_line + 34'd1 + 34'(random_range(0, 3) << 8);
    return next_line;
  endfunction

  function automatic bit [9:0] word_addr(int thread, int slot, int beat, int half);
    return {thread[4:0], slot[1:0], beat[1:0], half[0]};
  endfunction

  // MEMORY RESPONDER
  // Requests are kept per slot in order, as one AXI ID returns them.
  typedef struct {
    bit [4:0]  thread;
    bit [1:0]  slot;
    bit [33:0] line;
    longint    due;
    int        sent;
    bit [1:0]  resp [4];
    bit        burst;
  } job_t;

  typedef struct {
    bit [4:0]   thread;
    bit [1:0]   slot;
    bit         last;
    bit [1:0]   resp;
    bit [127:0] data;
  } beat_t;

  job_t   jobs [128][$];
  beat_t  raw_beats [$];
  int     burst_slot = -1;
  int     lat_min = 4;
  int     lat_max = 12;
  bit     manual_return = 0;
  int     error_pct = 0;
  int     fast_thread = -1;
  int     slow_thread = -1;
  int     slow_latency = 200;
  int     returns_held = -1;
  int     req_mode = 0;                 // 0 always, 1 random, 2 credit, 3 never
  int     req_pct = 100;
  int     req_credit = 0;
  int     requests_seen = 0;
  longint beat_cycles [$];

  function automatic void forget_requests();
    for (int s = 0; s < 128; s++) jobs[s].delete();
    raw_beats.delete();
    burst_slot = -1;
  endfunction

  function automatic int jobs_pending();
    int n = 0;
    for (int s = 0; s < 128; s++) n += jobs[s].size();
    return n;
  endfunction

  int resets_seen = 0;
  int accept_resets [128];

  longint request_cycle [128];

  function automatic void accept_request(bit [4:0] thread, bit [1:0] slot, bit [33:0] line);
    job_t j;
    int   s = {thread, slot};
    accept_resets[s] = resets_seen;
    request_cycle[s] = now() - 1;
    j.thread = thread;
    j.slot = slot;
    j.line = line;
    j.sent = 0;
    j.burst = 0;
    j.due = manual_return ? INF : now() + random_range(lat_min, lat_max);
    if (thread == fast_thread) j.due = now() + 1;
    if (thread == slow_thread) j.due = now() + slow_latency;
    for (int b = 0; b < 4; b++) begin
      bit hit = random_range(0, 99) < error_pct;
      j.resp[b] = hit ? 2'(random_range(1, 3)) : 2'd0;
    end
    jobs[s].push_back(j);
    requests_seen++;
  endfunction

  // Returns the oldest unreleased fill of a slot, its four beats back to back.
  function automatic bit release_fill(int thread, int slot, int resp = -1);
    int s = {thread[4:0], slot[1:0]};
    for (int i = 0; i < jobs[s].size(); i++) begin
      if (jobs[s][i].due == INF) begin
        jobs[s][i].due = now();
        jobs[s][i].burst = 1;
        if (resp >= 0) for (int b = 0; b < 4; b++) jobs[s][i].resp[b] = resp[1:0];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void set_beat_resp(int thread, int slot, int beat, int resp);
    int s = {thread[4:0], slot[1:0]};
    for (int i = 0; i < jobs[s].size(); i++) begin
      if (jobs[s][i].due == INF) begin
        jobs[s][i].resp[beat] = resp[1:0];
        return;
      end
    end
    bench_fail($sformatf("no request of thread %0d slot %0d to mark", thread, slot));
  endfunction

  function automatic int unreleased(int thread, int slot);
    int n = 0;
    for (int i = 0; i < jobs[{thread[4:0], slot[1:0]}].size(); i++) if (jobs[{thread[4:0], slot[1:0]}][i].due == INF) n++;
    return n;
  endfunction

  function automatic void drive_fill();
    fill_valid = 0;
    fill_last = 0;
    fill_resp = 0;
    if (!rst_n) return;
    if (raw_beats.size() != 0) begin
      beat_t b = raw_beats.pop_front();
      fill_valid = 1;
      fill_thread = b.thread;
      fill_slot = b.slot;
      fill_last = b.last;
      fill_resp = b.resp;
      fill_data = b.data;
      return;
    end
    if (burst_slot < 0) begin
      int choice [$];
      int fast [$];
      for (int s = 0; s < 128; s++) begin
        if (jobs[s].size() != 0 && jobs[s][0].due <= now() && jobs[s][0].thread != returns_held) begin
          if (jobs[s][0].burst || jobs[s][0].thread == fast_thread) fast.push_back(s);
          else choice.push_back(s);
        end
      end
      if (fast.size() != 0) burst_slot = fast[0];
      else if (choice.size() != 0) begin
        int s = choice[random_range(0, choice.size() - 1)];
        send_beat(s);
        return;
      end
    end
    if (burst_slot >= 0) begin
      int s = burst_slot;
      send_beat(s);
      if (jobs[s].size() == 0 || jobs[s][0].sent == 0) burst_slot = -1;
    end
  endfunction

  function automatic void send_beat(int s);
    job_t j = jobs[s][0];
    fill_valid = 1;
    fill_thread = j.thread;
    fill_slot = j.slot;
    fill_last = j.sent == 3;
    fill_resp = j.resp[j.sent];
    fill_data = line_data(j.line, j.sent);
    jobs[s][0].sent++;
    if (jobs[s][0].sent == 4) void'(jobs[s].pop_front());
  endfunction

  function automatic void push_raw_beat(int thread, int slot, bit last, int resp, bit [127:0] data);
    beat_t b;
    b.thread = thread;
    b.slot = slot;
    b.last = last;
    b.resp = resp;
    b.data = data;
    raw_beats.push_back(b);
  endfunction

  // CORE MODEL
  typedef struct {
    bit [4:0]   thread;
    bit [3:0]   mask;
    bit [3:0]   fetch;
    bit [135:0] lines;
    bit         all;
    bit [1:0]   prio;
    bit [15:0]  timeout;
  } core_yield_t;

  typedef struct {
    bit        write;
    bit [9:0]  addr;
    bit [63:0] data;
    longint    not_before;
    bit        expect_set;
    bit [63:0] expect_data;
  } core_access_t;

  typedef struct {
    int       thread;
    longint   cycle;
    int       cause;
    bit [3:0] landed;
    bit [3:0] error;
  } resume_t;

  core_yield_t  yields [$];
  core_access_t accesses [$];
  core_access_t loads_out [$];
  resume_t      resume_log [$];
  bit           busy [32];
  bit [33:0]    line_of [32][4];
  longint       yield_taken [32];
  int           resume_mode = 0;        // 0 always, 1 random, 2 hold
  int           resume_pct = 100;
  int           reyield_mode = 0;       // 1 again without wait, 2 again on pair 0
  bit [31:0]    reyield_set = '0;
  int           resumes_seen = 0;
  int           drops_seen = 0;
  int           tick_period = 0;
  int           tick_phase = 0;
  int           tick_pulses = 0;
  longint       tick_at [$];
  bit           bist_pulse = 0;
  longint       last_yield_accept = -1;
  longint       last_access_accept = -1;

  function automatic void yield_thread(int thread, bit [3:0] mask, bit [3:0] fetch, bit all, int prio, int timeout);
    core_yield_t y;
    y.thread = thread;
    y.mask = mask;
    y.fetch = fetch;
    y.all = all;
    y.prio = prio;
    y.timeout = timeout;
    for (int s = 0; s < 4; s++) begin
      bit [33:0] line = fresh_line();
      if (fetch[s]) line_of[thread][s] = line;
      y.lines[34 * s +: 34] = line;
    end
    if (busy[thread]) bench_fail($sformatf("bench yields thread %0d while it is parked", thread));
    busy[thread] = 1;
    yields.push_back(y);
  endfunction

  function automatic void access(bit write, bit [9:0] addr, bit [63:0] data = '0, longint not_before = 0);
    core_access_t a;
    a.write = write;
    a.addr = addr;
    a.data = data;
    a.not_before = not_before;
    a.expect_set = 0;
    a.expect_data = '0;
    accesses.push_back(a);
  endfunction

  function automatic void load_expect(bit [9:0] addr, bit [63:0] value, longint not_before = 0);
    core_access_t a;
    a.write = 0;
    a.addr = addr;
    a.data = '0;
    a.not_before = not_before;
    a.expect_set = 1;
    a.expect_data = value;
    accesses.push_back(a);
  endfunction

  function automatic void drive_core();
    core_yield_valid = 0;
    core_ls_valid = 0;
    if (yields.size() != 0) begin
      core_yield_valid = 1;
      core_yield_thread = yields[0].thread;
      core_yield_mask = yields[0].mask;
      core_yield_fetch = yields[0].fetch;
      core_yield_lines = yields[0].lines;
      core_yield_all = yields[0].all;
      core_yield_prio = yields[0].prio;
      core_yield_timeout = yields[0].timeout;
    end
    if (accesses.size() != 0 && accesses[0].not_before <= now()) begin
      core_ls_valid = 1;
      core_ls_write = accesses[0].write;
      core_ls_addr = accesses[0].addr;
      core_ls_wdata = accesses[0].data;
    end
    case (resume_mode)
      0: core_resume_ready = 1;
      1: core_resume_ready = random_range(0, 99) < resume_pct;
      default: core_resume_ready = 0;
    endcase
    case (req_mode)
      0: req_ready = 1;
      1: req_ready = random_range(0, 99) < req_pct;
      2: req_ready = req_credit > 0;
      default: req_ready = 0;
    endcase
  endfunction

  function automatic void drive_config();
    cfg_tick = 0;
    if (tick_at.size() != 0 && tick_at[0] <= now()) begin
      cfg_tick = 1;
      void'(tick_at.pop_front());
    end else if (tick_pulses > 0) begin
      cfg_tick = 1;
      tick_pulses--;
    end else if (tick_period > 0) begin
      tick_phase++;
      if (tick_phase >= tick_period) begin
        tick_phase = 0;
        cfg_tick = 1;
      end
    end
    bist_start = bist_pulse;
    bist_pulse = 0;
  endfunction

  // DRIVE AND SAMPLE
  // Inputs change on the falling edge and outputs are sampled on the rising edge.
  always @(negedge clk) begin
    drive_core();
    drive_fill();
    drive_config();
  end

  function automatic void sample();
    ports.rst_n = rst_n;
    ports.yield_valid = core_yield_valid;
    ports.yield_ready = core_yield_ready === 1'b1;
    ports.yield_thread = core_yield_thread;
    ports.yield_mask = core_yield_mask;
    ports.yield_fetch = core_yield_fetch;
    ports.yield_lines = core_yield_lines;
    ports.yield_all = core_yield_all;
    ports.yield_prio = core_yield_prio;
    ports.yield_timeout = core_yield_timeout;
    ports.resume_valid = core_resume_valid === 1'b1;
    ports.resume_ready = core_resume_ready;
    ports.resume_thread = core_resume_thread;
    ports.resume_cause = core_resume_cause;
    ports.resume_landed = core_resume_landed;
    ports.resume_error = core_resume_error;
    ports.ls_valid = core_ls_valid;
    ports.ls_ready = core_ls_ready === 1'b1;
    ports.ls_write = core_ls_write;
    ports.ls_addr = core_ls_addr;
    ports.ls_wdata = core_ls_wdata;
    ports.ls_rvalid = core_ls_rvalid === 1'b1;
    ports.ls_rdata = core_ls_rdata;
    ports.fill_valid = fill_valid;
    ports.fill_thread = fill_thread;
    ports.fill_slot = fill_slot;
    ports.fill_last = fill_last;
    ports.fill_resp = fill_resp;
    ports.fill_data = fill_data;
    ports.req_valid = req_valid === 1'b1;
    ports.req_ready = req_ready;
    ports.req_thread = req_thread;
    ports.req_slot = req_slot;
    ports.req_line = req_line;
    ports.cfg_tick = cfg_tick;
    ports.cfg_enable = cfg_enable;
    ports.bist_start = bist_start;
    ports.bist_done = bist_done === 1'b1;
    ports.bist_fail = bist_fail;
    ports.stat_drop = stat_drop === 1'b1;
    ports.unknown = $isunknown({core_yield_ready, core_resume_valid, core_ls_ready, core_ls_rvalid, req_valid,
                                bist_done, stat_drop})
                    || (core_resume_valid === 1'b1 && $isunknown({core_resume_thread, core_resume_cause,
                                                                  core_resume_landed, core_resume_error}))
                    || (req_valid === 1'b1 && $isunknown({req_thread, req_slot, req_line}))
                    || (bist_done === 1'b1 && $isunknown(bist_fail));
    ports.closed_unknown = $isunknown({core_yield_ready, core_ls_ready, core_resume_valid, core_ls_rvalid, req_valid});
  endfunction

  bit trace = 0;

  // A loop that stops time would never reach the cycle watchdog.
  initial begin
    #(period_ns * (cycle_limit + 1000));
    bench_fail("watchdog: simulation time ran out");
    finish();
  end

  always @(posedge clk) begin
    sample();
    if (trace) show_cycle();
    model.cycle(ports);
    observe();
    if (model.errors + bench_errors > 20) finish();
    if (now() > cycle_limit) begin
      bench_fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish();
    end
  end

  function automatic string waiting(bit ready);
    string mark = "?";
    if (ready) mark = "";
    return mark;
  endfunction

  function automatic void show_cycle();
    string text = "";
    if (!ports.rst_n) text = {text, " reset"};
    if (ports.yield_valid) text = {text, $sformatf(" yield%s t%0d m%b f%b a%0d p%0d to%0d", waiting(ports.yield_ready),
                                                   ports.yield_thread, ports.yield_mask, ports.yield_fetch, ports.yield_all,
                                                   ports.yield_prio, ports.yield_timeout)};
    if (ports.resume_valid) text = {text, $sformatf(" resume%s t%0d c%0d l%b e%b", waiting(ports.resume_ready),
                                                    ports.resume_thread, ports.resume_cause, ports.resume_landed, ports.resume_error)};
    if (ports.req_valid) text = {text, $sformatf(" req%s t%0d s%0d", waiting(ports.req_ready), ports.req_thread, ports.req_slot)};
    if (ports.fill_valid) text = {text, $sformatf(" beat t%0d s%0d l%0d r%0d", ports.fill_thread, ports.fill_slot, ports.fill_last, ports.fill_resp)};
    if (ports.ls_valid) text = {text, $sformatf(" %s%s %0d", ports.ls_write ? "store" : "load", waiting(ports.ls_ready), ports.ls_addr)};
    if (ports.ls_rvalid) text = {text, $sformatf(" rdata %h", ports.ls_rdata)};
    if (ports.cfg_tick) text = {text, " tick"};
    if (ports.bist_start) text = {text, " bist_start"};
    if (ports.bist_done) text = {text, " done"};
    if (ports.stat_drop) text = {text, " drop"};
    if (text != "") $display("TRACE %0d%s", now(), text);
  endfunction

  // Bench bookkeeping of the handshakes of the cycle just sampled.
  bit     in_reset = 0;
  bit     offer_open = 0;               // the offer of the cycle just sampled was not taken
  bit     offer_in_reset = 0;           // keep the links offered through a reset
  int     reset_cycle = 0;              // cycles since rst_n was presented low
  int     closed_handshakes = 0;
  longint last_beat_at [128];
  longint offered_at [32];

  // From the cycle in which rst_n is presented low to the first cycle with rst_n high, no
  // handshake may complete and every valid is low.
  function automatic void check_closed_links();
    string when = (in_reset && ports.rst_n) ? "the first cycle with rst_n high"
                                            : $sformatf("reset cycle %0d", reset_cycle);
    if (ports.yield_valid && ports.yield_ready) bench_fail($sformatf("yield handshake completed in %s", when));
    if (ports.ls_valid && ports.ls_ready) bench_fail($sformatf("load and store handshake completed in %s", when));
    if (ports.resume_valid) bench_fail($sformatf("core_resume_valid high in %0s%0s", when, ports.resume_ready ? ", handshake completed" : ""));
    if (ports.req_valid) bench_fail($sformatf("req_valid high in %0s%0s", when, ports.req_ready ? ", handshake completed" : ""));
    if (ports.ls_rvalid) bench_fail($sformatf("core_ls_rvalid high in %s", when));
    if ((ports.yield_valid && ports.yield_ready) || (ports.ls_valid && ports.ls_ready) || (ports.resume_valid && ports.resume_ready)
        || (ports.req_valid && ports.req_ready)) closed_handshakes++;
  endfunction

  function automatic void observe();
    longint cycle = now() - 1;
    if (offer_in_reset && (!ports.rst_n || in_reset)) check_closed_links();
    if (!ports.rst_n) begin
      reset_cycle++;
      if (in_reset) return;
      in_reset = 1;
      resets_seen++;
      forget_requests();
      loads_out.delete();
      for (int t = 0; t < 32; t++) busy[t] = 0;
      if (offer_in_reset) foreach (yields[i]) busy[yields[i].thread] = 1;
      else begin
        yields.delete();
        accesses.delete();
      end
      req_credit = 0;
      offer_open = 0;
      return;
    end
    reset_cycle = 0;
    if (in_reset) begin
      in_reset = 0;
      if (offer_in_reset) return;
    end
    if (ports.fill_valid && ports.fill_last) last_beat_at[{ports.fill_thread, ports.fill_slot}] = cycle;
    if (ports.resume_valid && !offer_open) offered_at[ports.resume_thread] = cycle;
    offer_open = ports.resume_valid && !ports.resume_ready;
    if (ports.ls_valid && ports.ls_ready) last_access_accept = cycle;
    if (ports.yield_valid && ports.yield_ready && yields.size() != 0) begin
      yield_taken[ports.yield_thread] = cycle;
      last_yield_accept = cycle;
      void'(yields.pop_front());
    end
    if (ports.ls_valid && ports.ls_ready && accesses.size() != 0) begin
      core_access_t a = accesses.pop_front();
      if (!a.write) loads_out.push_back(a);
    end
    if (ports.ls_rvalid && loads_out.size() != 0) begin
      core_access_t a = loads_out.pop_front();
      if (a.expect_set && ports.ls_rdata != a.expect_data)
        bench_fail($sformatf("load of thread %0d slot %0d beat %0d half %0d returned %h, expected %h",
                             a.addr[9:5], a.addr[4:3], a.addr[2:1], a.addr[0], ports.ls_rdata, a.expect_data));
    end
    if (ports.req_valid && ports.req_ready) begin
      accept_request(ports.req_thread, ports.req_slot, ports.req_line);
      if (req_credit > 0) req_credit--;
    end
    if (ports.fill_valid) beat_cycles.push_back(cycle);
    if (ports.stat_drop) drops_seen++;
    if (ports.resume_valid && ports.resume_ready) begin
      resume_t r;
      int      t = ports.resume_thread;
      r.thread = t;
      r.cycle = cycle;
      r.cause = ports.resume_cause;
      r.landed = ports.resume_landed;
      r.error = ports.resume_error;
      resume_log.push_back(r);
      resumes_seen++;
      if (!busy[t]) bench_fail($sformatf("thread %0d resumed twice", t));
      busy[t] = 0;
      if (reyield_set[t] && reyield_mode == 1) yield_thread(t, 4'b0000, 4'b0000, 1, random_range(0, 3), 0);
      if (reyield_set[t] && reyield_mode == 2) yield_thread(t, 4'b0011, 4'b0011, 1, random_range(0, 3), 0);
    end
  endfunction

  // WAITS
  task automatic step(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #(period_ns / 8.0);
    end
  endtask

  task automatic wait_free(int thread, int limit = 4000);
    longint start = now();
    while (busy[thread]) begin
      if (now() - start > limit) begin
        bench_fail($sformatf("thread %0d not resumed within %0d cycles", thread, limit));
        return;
      end
      step();
    end
  endtask

  task automatic wait_requests(int count, int limit = 400);
    longint start = now();
    while (requests_seen < count) begin
      if (now() - start > limit) begin
        bench_fail($sformatf("only %0d of %0d requests issued", requests_seen, count));
        return;
      end
      step();
    end
  endtask

  task automatic wait_links(int limit = 4000);
    longint start = now();
    while (yields.size() != 0 || accesses.size() != 0 || loads_out.size() != 0) begin
      if (now() - start > limit) begin
        bench_fail($sformatf("yields or accesses still waiting after %0d cycles", limit));
        return;
      end
      step();
    end
  endtask

  function automatic bit all_free();
    for (int t = 0; t < 32; t++) if (busy[t]) return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 8000);
    longint start = now();
    while (!(all_free() && yields.size() == 0 && accesses.size() == 0 && loads_out.size() == 0
             && jobs_pending() == 0 && raw_beats.size() == 0 && model.quiet())) begin
      if (now() - start > limit) begin
        bench_fail($sformatf("not quiet after %0d cycles (jobs %0d)", limit, jobs_pending()));
        return;
      end
      step();
    end
    step(4);
  endtask

  task automatic release_now(int thread, int slot, int resp = -1, int limit = 400);
    longint start = now();
    while (!release_fill(thread, slot, resp)) begin
      if (now() - start > limit) begin
        bench_fail($sformatf("no request of thread %0d slot %0d to return", thread, slot));
        return;
      end
      step();
    end
  endtask

  task automatic reset_partition(int cycles = 4);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    step();
  endtask

  // Loads every word of the listed slots, and each must read a value that the model predicts.
  task automatic check_slots(int thread, bit [3:0] slots);
    int open_before = model.loads_open;
    for (int s = 0; s < 4; s++) begin
      if (!slots[s]) continue;
      for (int w = 0; w < 8; w++) access(0, word_addr(thread, s, w >> 1, w & 1));
    end
    wait_links();
    step(8);
    if (model.loads_open != open_before)
      bench_fail($sformatf("%0d words of thread %0d slots %b were not predictable", model.loads_open - open_before, thread, slots));
  endtask

  task automatic fill_slots(int thread, bit [3:0] slots);
    int issued = requests_seen;
    yield_thread(thread, slots, slots, 1, 0, 0);
    if (manual_return) begin
      wait_requests(issued + $countones(slots));
      for (int s = 0; s < 4; s++) if (slots[s]) release_now(thread, s);
    end
    wait_free(thread);
  endtask

  function automatic resume_t last_resume(int thread);
    resume_t r;
    r.thread = -1;
    foreach (resume_log[i]) if (resume_log[i].thread == thread) r = resume_log[i];
    return r;
  endfunction

  function automatic void expect_resume(int thread, int cause, bit [3:0] landed, bit [3:0] error = 4'b0000);
    resume_t r = last_resume(thread);
    if (r.thread < 0) bench_fail($sformatf("thread %0d has not resumed", thread));
    else if (r.cause != cause || r.landed != landed || r.error != error)
      bench_fail($sformatf("thread %0d resumed with cause %0d landed %b error %b, expected cause %0d landed %b error %b",
                           thread, r.cause, r.landed, r.error, cause, landed, error));
  endfunction

  task automatic startup();
    rst_n = 0;
    cfg_enable = 0;
    repeat (6) @(negedge clk);
    cfg_enable = 1;
    rst_n = 1;
    step(4);
  endtask

  task automatic finish();
    string verdict;
    $display("MODEL %s", model.report());
    $display("FIGURE cycles %0d", now());
    if (model.errors + bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d model and %0d bench mismatches", test_name, model.errors, bench_errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // TEST wake_bound
  task automatic test_wake_bound();
    manual_return = 1;
    fill_slots(31, 4'b1111);
    for (int round = 0; round < 24; round++) begin
      int       thread = round % 8;
      bit [3:0] mask = (round < 8) ? 4'b0001 << (round % 4) : 4'(random_range(1, 15));
      bit       all = round % 3 != 2;
      int       offset = (round % 6) - 4;
      bit       use_load = round >= 6;
      int       last_slot;
      longint   last_c;
      int       issued = requests_seen;
      yield_thread(thread, mask, mask, all, round % 4, 0);
      wait_requests(issued + $countones(mask));
      step(3);
      // all mode lands every slot but one first, any mode wakes on its first slot
      last_slot = -1;
      for (int s = 0; s < 4; s++) begin
        if (!mask[s]) continue;
        if (all && last_slot >= 0) begin
          release_now(thread, last_slot);
          step(8);
        end
        if (all || last_slot < 0) last_slot = s;
      end
      release_now(thread, last_slot);
      last_c = now() + 3;
      if (use_load) begin
        bit [1:0] slot = {last_slot[1], 1'(random_range(0, 1))};
        if (round % 2) access(1, word_addr(31, slot, 1, 0), random_data(), last_c + offset);
        else access(0, word_addr(31, slot, random_range(0, 3), 1), '0, last_c + offset);
      end
      wait_free(thread);
      for (int s = 0; s < 4; s++) while (unreleased(thread, s) != 0) void'(release_fill(thread, s));
      wait_free(thread);
      wait_quiet();
    end
    $display("NOTE wake measurements %0d, plain max %0d, after a held pair max %0d",
             model.wake_count, model.wake_max_plain, model.wake_max_held);
    if (model.wake_count == 0) bench_fail("no last-beat-to-resume measurement was made");
    $display("FIGURE wake_to_resume_max %0d", model.wake_max);
    $display("FIGURE wake_to_resume_held_max %0d", model.wake_max_held);
  endtask

  // TEST burst
  task automatic burst_round(int round, output int rate);
    longint first = -1;
    longint last = -1;
    int     base;
    int     count [32];
    resume_mode = 2;
    for (int t = 0; t < 32; t++) begin
      bit [3:0] fetch = (round == 1) ? 4'(random_range(0, 15)) : 4'b0000;
      int       prio = (round == 0) ? 0 : (round == 2) ? t % 4 : random_range(0, 3);
      yield_thread(t, 4'b0000, fetch, 1, prio, 0);
    end
    wait_links();
    step(40);
    base = resume_log.size();
    resume_mode = 0;
    while (resume_log.size() - base < 32) begin
      if (now() - last_yield_accept > 2000) begin
        bench_fail("burst did not resume every thread");
        break;
      end
      step();
    end
    for (int t = 0; t < 32; t++) count[t] = 0;
    for (int i = base; i < resume_log.size(); i++) begin
      count[resume_log[i].thread]++;
      if (first < 0) first = resume_log[i].cycle;
      last = resume_log[i].cycle;
    end
    for (int t = 0; t < 32; t++)
      if (count[t] != 1) bench_fail($sformatf("thread %0d resumed %0d times in burst round %0d", t, count[t], round));
    rate = (last >= first && first >= 0) ? int'((1000 * (resume_log.size() - base)) / (last - first + 1)) : 0;
    $display("NOTE burst round %0d: %0d resumes in %0d cycles", round, resume_log.size() - base, last - first + 1);
    wait_quiet();
  endtask

  task automatic test_burst();
    int     rate;
    int     worst = 1000000;
    longint start;
    int     base;
    lat_min = 20;
    lat_max = 40;
    for (int round = 0; round < 4; round++) begin
      burst_round(round, rate);
      if (rate < worst) worst = rate;
    end

    // sustained: every resumed thread yields again at once
    reyield_mode = 1;
    reyield_set = '1;
    resume_mode = 0;
    for (int t = 0; t < 32; t++) yield_thread(t, 4'b0000, 4'b0000, 1, t % 4, 0);
    step(100);
    base = resumes_seen;
    start = now();
    step(1000);
    $display("FIGURE resume_sustained_per_kcycle %0d", (resumes_seen - base) * 1000 / int'(now() - start));
    reyield_set = '0;
    wait_quiet();
    $display("FIGURE resume_per_kcycle %0d", worst);
    if (worst < 1000) bench_fail($sformatf("resume burst rate %0d per 1000 cycles, below 1000", worst));
  endtask

  // TEST stream_pair
  task automatic test_stream_pair();
    longint start;
    longint stop;
    int     count_before;
    int     run = 0;
    int     longest = 0;
    int     in_window = 0;
    lat_min = 2;
    lat_max = 6;
    fill_slots(31, 4'b0011);
    fill_slots(30, 4'b0011);
    reyield_mode = 2;
    reyield_set = 32'h00ff_ffff;
    for (int t = 0; t < 24; t++) yield_thread(t, 4'b0011, 4'b0011, 1, t % 4, 0);
    start = now();
    count_before = beat_cycles.size();
    while (now() - start < 1500) begin
      if (accesses.size() < 2 && now() % 2 == 0) begin
        int slot = random_range(0, 1);
        if (random_range(0, 7) == 0) begin
          bit [9:0] addr = random_addr(30, slot);
          access(1, addr, random_data());
        end else access(0, random_addr(31, slot));
      end
      step();
    end
    stop = now();
    reyield_set = '0;
    for (int i = count_before; i < beat_cycles.size(); i++) begin
      if (beat_cycles[i] > stop) break;
      in_window++;
      if (i > count_before && beat_cycles[i] == beat_cycles[i - 1] + 1) run++;
      else run = 1;
      if (run > longest) longest = run;
    end
    wait_quiet();
    $display("FIGURE stream_beats_per_kcycle %0d", in_window * 1000 / int'(stop - start));
    $display("FIGURE stream_longest_run %0d", longest);
    if (longest < 64) bench_fail($sformatf("stream reached only %0d beats in consecutive cycles", longest));
    for (int t = 0; t < 24; t++) check_slots(t, 4'b0011);
    check_slots(30, 4'b0011);
    check_slots(31, 4'b0011);
    $display("FIGURE stream_wake_to_resume_max %0d", model.wake_max);
  endtask

  // TEST reyield
  task automatic test_reyield();
    int issued;
    manual_return = 1;

    // wait again on lines in flight
    yield_thread(3, 4'b1111, 4'b1111, 0, 1, 0);
    wait_requests(4);
    release_now(3, 1);
    wait_free(3);
    expect_resume(3, 1, 4'b0010);
    issued = requests_seen;
    yield_thread(3, 4'b1101, 4'b0000, 1, 1, 0);
    step(30);
    if (requests_seen != issued) bench_fail("a wait without fetch issued a request");
    release_now(3, 0);
    release_now(3, 2);
    step(30);
    if (!busy[3]) bench_fail("thread 3 resumed before all its waited lines landed");
    release_now(3, 3);
    wait_free(3);
    expect_resume(3, 0, 4'b1101);
    check_slots(3, 4'b1111);

    // any on a slot that has landed while the other is in flight
    yield_thread(4, 4'b0011, 4'b0011, 0, 2, 0);
    wait_requests(requests_seen + 2);
    release_now(4, 0);
    wait_free(4);
    yield_thread(4, 4'b0011, 4'b0000, 0, 2, 0);
    wait_free(4, 100);
    expect_resume(4, 1, 4'b0001);
    yield_thread(4, 4'b0010, 4'b0000, 1, 2, 0);
    step(20);
    if (!busy[4]) bench_fail("thread 4 resumed before slot 1 landed");
    release_now(4, 1);
    wait_free(4);
    expect_resume(4, 0, 4'b0010);
    wait_quiet();

    // three fills in flight in one slot, then a fourth
    for (int i = 0; i < 3; i++) begin
      issued = requests_seen;
      yield_thread(5, 4'b0000, 4'b0001, 1, 0, 0);
      wait_free(5, 100);
      wait_requests(issued + 1);
    end
    // Every yield is parked at once, and those that wait for nothing resume. Their fetches stay
    // behind the held head and fill the queue, so thread 7, which fetches nothing, leaves it
    // at once and threads 10 to 12 wait on the link.
    issued = requests_seen;
    yield_thread(5, 4'b0000, 4'b0001, 1, 0, 0);
    yield_thread(6, 4'b0000, 4'b0010, 1, 3, 0);
    yield_thread(8, 4'b0000, 4'b0010, 1, 0, 0);
    yield_thread(7, 4'b0000, 4'b0000, 1, 0, 0);
    yield_thread(9, 4'b0000, 4'b0010, 1, 2, 0);
    for (int t = 10; t < 13; t++) yield_thread(t, 4'b0000, 4'b0000, 1, 0, 0);
    step(40);
    if (requests_seen != issued) bench_fail("a request was issued behind a fourth-fill wait");
    if (!model.queued(5) || !model.queued(6) || !model.queued(8) || !model.queued(9))
      bench_fail("the fetches of a yield behind a fourth-fill wait left the yield queue");
    if (busy[5] || busy[6] || busy[8] || busy[9]) bench_fail("a yield without wait behind a fourth-fill wait was not parked at once");
    if (busy[7]) bench_fail("a yield without fetches did not pass a fourth-fill wait");
    if (yields.size() != 3) bench_fail("the yield link kept accepting with four fetching yields queued");
    release_now(5, 0);
    wait_requests(issued + 4);
    for (int t = 5; t < 13; t++) wait_free(t);
    for (int t = 6; t < 10; t++) if (t != 7) release_now(t, 1);
    release_now(5, 0);
    release_now(5, 0);
    step(10);
    release_now(5, 0);
    step(20);
    check_slots(5, 4'b0001);
    if (model.loads_exact == 0) bench_fail("no load was checked");

    // wait without fetch on a slot with three fills in flight
    for (int i = 0; i < 3; i++) begin
      yield_thread(5, 4'b0000, 4'b0001, 1, 0, 0);
      wait_free(5, 100);
    end
    yield_thread(5, 4'b0001, 4'b0000, 1, 0, 0);
    step(10);
    release_now(5, 0);
    step(10);
    release_now(5, 0);
    step(20);
    if (!busy[5]) bench_fail("thread 5 resumed with a fill still in flight");
    release_now(5, 0);
    wait_free(5);
    expect_resume(5, 0, 4'b0001);
    check_slots(5, 4'b0001);

    // a second fetch of a slot while the first is still in flight
    tick_period = 3;
    yield_thread(7, 4'b0100, 4'b0100, 1, 0, 4);
    wait_free(7);
    expect_resume(7, 2, 4'b0000);
    tick_period = 0;
    yield_thread(7, 4'b0100, 4'b0100, 1, 0, 0);
    wait_requests(requests_seen + 1);
    release_now(7, 2);
    step(20);
    if (!busy[7]) bench_fail("thread 7 woke on an older fill of its slot");
    release_now(7, 2);
    wait_free(7);
    expect_resume(7, 0, 4'b0100);
    check_slots(7, 4'b0100);
    wait_quiet();
    for (int t = 0; t < 32; t++) fourth_fill_round(t, (t + 1 + t / 8) % 32);
  endtask

  // FOURTH FILL IN EVERY THREAD AND SLOT
  // Three fills are in flight in every slot of the thread. Another thread's fetch of the same
  // slots is taken at once, the thread's own fetch of each slot waits for one fill, and a wait
  // on those slots without fetching neither wakes at its taking nor misses the landed slots.
  task automatic fourth_fill_round(int thread, int other);
    int issued;
    manual_return = 1;
    for (int i = 0; i < 3; i++) begin
      issued = requests_seen;
      yield_thread(thread, 4'b0000, 4'b1111, 1, 0, 0);
      wait_free(thread, 100);
      wait_requests(issued + 4);
    end
    issued = requests_seen;
    yield_thread(other, 4'b0000, 4'b1111, 1, 0, 0);
    wait_free(other, 100);
    wait_requests(issued + 4);

    for (int s = 0; s < 4; s++) begin
      issued = requests_seen;
      yield_thread(thread, 4'b0000, 4'b0001 << s, 1, 0, 0);
      step(8);
      if (!model.queued(thread)) bench_fail($sformatf("the fourth fetch of thread %0d slot %0d left the yield queue", thread, s));
      release_now(thread, s);
      wait_free(thread, 100);
      wait_requests(issued + 1);
    end

    yield_thread(thread, 4'b1111, 4'b0000, 0, 0, 0);
    step(10);
    if (!busy[thread]) bench_fail($sformatf("thread %0d woke on slots that were all in flight", thread));
    for (int s = 0; s < 4; s++) begin
      while (unreleased(thread, s) != 0) void'(release_fill(thread, s));
      void'(release_fill(other, s));
    end
    wait_free(thread);
    manual_return = 0;
    wait_quiet();
    yield_thread(thread, 4'b1111, 4'b0000, 1, 0, 0);
    wait_free(thread, 100);
    expect_resume(thread, 0, 4'b1111);
  endtask

  // TEST timeout
  task automatic test_timeout();
    longint   c;
    resume_t  r;
    string    table_text = "";
    manual_return = 1;

    // expiry with nothing landed, then the fill lands
    tick_period = 7;
    yield_thread(1, 4'b0001, 4'b0001, 1, 0, 5);
    wait_free(1, 200);
    expect_resume(1, 2, 4'b0000);
    release_now(1, 0);

    // one of two slots landed at expiry
    yield_thread(3, 4'b0011, 4'b0011, 1, 0, 4);
    wait_requests(requests_seen + 2);
    release_now(3, 0);
    wait_free(3, 200);
    expect_resume(3, 2, 4'b0001);
    release_now(3, 1);

    // any mode expires with nothing landed
    yield_thread(4, 4'b0110, 4'b0110, 0, 0, 3);
    wait_free(4, 200);
    expect_resume(4, 2, 4'b0000);
    release_now(4, 1);
    release_now(4, 2);

    // zero is no timeout
    tick_period = 2;
    yield_thread(2, 4'b0001, 4'b0001, 1, 0, 0);
    step(400);
    if (!busy[2]) bench_fail("a yield with timeout 0 timed out");
    release_now(2, 0);
    wait_free(2);
    expect_resume(2, 0, 4'b0001);
    tick_period = 0;
    wait_quiet();
    check_slots(1, 4'b0001);
    check_slots(3, 4'b0011);

    // long timeout at one tick a cycle
    tick_period = 1;
    yield_thread(9, 4'b1000, 4'b1000, 1, 0, 600);
    wait_free(9, 1000);
    r = last_resume(9);
    if (r.cycle - yield_taken[9] < 600 || r.cycle - yield_taken[9] > 612)
      bench_fail($sformatf("timeout of 600 ticks resumed after %0d cycles", r.cycle - yield_taken[9]));
    tick_period = 0;
    release_now(9, 3);
    wait_quiet();

    // last beat and expiring tick close together
    for (int offset = -4; offset <= 4; offset++) begin
      int thread = 10 + offset + 4;
      yield_thread(thread, 4'b0001, 4'b0001, 1, 0, 1);
      wait_requests(requests_seen + 1);
      step(4);
      c = now() + 8;
      tick_at.push_back(c + offset);
      step(5);
      release_now(thread, 0);
      if (now() + 3 != c) bench_fail("tick and last beat not placed as planned");
      wait_free(thread, 200);
      r = last_resume(thread);
      table_text = {table_text, $sformatf(" %0d:%0d", offset, r.cause)};
      if (offset >= 0 && r.cause != 0)
        bench_fail($sformatf("tick %0d cycles after the last beat gave cause %0d, landed expected", offset, r.cause));
      if (offset <= -4 && r.cause != 2)
        bench_fail($sformatf("tick %0d cycles before the last beat gave cause %0d, timeout expected", -offset, r.cause));
      wait_quiet();
    end
    $display("NOTE tick offset to cause:%s", table_text);

    // a load holds the pair, so the last beat is written one cycle after the tick is seen
    for (int held = 0; held < 2; held++) begin
      int thread = 20 + held;
      yield_thread(thread, 4'b0001, 4'b0001, 1, 0, 1);
      wait_requests(requests_seen + 1);
      step(4);
      release_now(thread, 0);
      c = now() + 3;
      tick_at.push_back(c);
      if (held) access(0, word_addr(31, 1, 2, 0), '0, c);
      wait_free(thread, 200);
      r = last_resume(thread);
      if (r.cause != (held ? 2 : 0))
        bench_fail($sformatf("tick with a %s last beat gave cause %0d", held ? "held" : "free", r.cause));
      wait_quiet();
    end
  endtask

  // TEST errors
  task automatic test_errors();
    int drops_before;
    manual_return = 1;

    // error beat in a waited slot
    yield_thread(1, 4'b0011, 4'b0011, 1, 0, 0);
    wait_requests(2);
    release_now(1, 0);
    set_beat_resp(1, 1, 2, 2);
    release_now(1, 1);
    wait_free(1);
    expect_resume(1, 0, 4'b0011, 4'b0010);

    // the bit stays until a fetch of the slot
    yield_thread(1, 4'b0010, 4'b0000, 1, 0, 0);
    wait_free(1, 100);
    expect_resume(1, 0, 4'b0010, 4'b0010);
    yield_thread(1, 4'b0010, 4'b0010, 1, 0, 0);
    wait_requests(requests_seen + 1);
    release_now(1, 1);
    wait_free(1);
    expect_resume(1, 0, 4'b0010, 4'b0000);

    // error in a slot fetched but not waited
    yield_thread(2, 4'b0001, 4'b0011, 1, 0, 0);
    wait_requests(requests_seen + 2);
    release_now(2, 1, 1);
    step(10);
    release_now(2, 0);
    wait_free(2);
    expect_resume(2, 0, 4'b0001, 4'b0000);
    yield_thread(2, 4'b0010, 4'b0000, 1, 0, 0);
    wait_free(2, 100);
    expect_resume(2, 0, 4'b0010, 4'b0010);

    // every response code other than OKAY marks the slot
    for (int code = 1; code < 4; code++) begin
      yield_thread(3, 4'b0100, 4'b0100, 0, 0, 0);
      wait_requests(requests_seen + 1);
      release_now(3, 2, code);
      wait_free(3);
      expect_resume(3, 1, 4'b0100, 4'b0100);
    end
    wait_quiet();

    // beats for slots with nothing in flight are dropped
    fill_slots(9, 4'b1000);
    wait_quiet();
    drops_before = drops_seen;
    push_raw_beat(9, 3, 0, 0, {4{32'hdead_beef}});
    push_raw_beat(9, 3, 0, 2, {4{32'hfeed_f00d}});
    push_raw_beat(9, 3, 1, 0, {4{32'h0bad_cafe}});
    step(20);
    yield_thread(10, 4'b0001, 4'b0001, 1, 0, 0);
    wait_requests(requests_seen + 1);
    push_raw_beat(10, 2, 1, 0, {4{32'h1234_5678}});
    step(6);
    push_raw_beat(11, 0, 0, 0, {4{32'h5555_aaaa}});
    step(20);
    release_now(10, 0);
    wait_free(10);
    expect_resume(10, 0, 4'b0001, 4'b0000);
    step(20);
    push_raw_beat(10, 0, 1, 1, {4{32'h7777_8888}});
    step(20);
    if (drops_seen - drops_before != 6) bench_fail($sformatf("%0d stat_drop pulses for 6 dropped beats", drops_seen - drops_before));
    check_slots(9, 4'b1000);
    check_slots(10, 4'b0001);
    for (int w = 0; w < 8; w++) load_expect(word_addr(9, 3, w >> 1, w & 1), word_data(line_of[9][3], w >> 1, w & 1));
    wait_links();
    yield_thread(10, 4'b0101, 4'b0000, 1, 0, 0);
    wait_free(10, 100);
    expect_resume(10, 0, 4'b0101, 4'b0000);
    wait_quiet();
    for (int t = 0; t < 32; t++) for (int s = 0; s < 4; s++) buffered_last_round(t, s);
    wait_quiet();
  endtask

  // BUFFERED LAST BEATS IN EVERY THREAD AND SLOT
  // A load takes the pair as another thread's last beat of the slot is seen, so the buffer
  // holds a last beat while the thread's own fill streams in behind it. Each of those beats is
  // kept, and a stray beat behind the thread's own buffered last beat is dropped.
  task automatic buffered_last_round(int thread, int slot);
    int     other = (thread + 1 + slot) % 32;
    int     drops_before;
    int     issued = requests_seen;
    longint start;
    manual_return = 1;
    yield_thread(other, 4'b0000, 4'b0001 << slot, 1, 0, 0);
    yield_thread(thread, 4'b0000, 4'b0001 << slot, 1, 0, 0);
    wait_requests(issued + 2);
    wait_free(thread, 100);
    wait_free(other, 100);
    step(2);
    drops_before = drops_seen;
    start = now();
    void'(release_fill(other, slot));
    access(0, word_addr((thread + 2) % 32, slot, thread % 4, slot % 2), '0, start + 3);
    step();
    void'(release_fill(thread, slot));
    while (now() < start + 8) step();
    push_raw_beat(thread, slot, thread % 2, 0, random_beat());
    step(12);
    if (drops_seen - drops_before != 1)
      bench_fail($sformatf("%0d stat_drop pulses around the buffered last beats of thread %0d slot %0d, 1 expected",
                           drops_seen - drops_before, thread, slot));
  endtask

  // TEST store_fetch
  task automatic start_stream(int threads);
    lat_min = 2;
    lat_max = 4;
    manual_return = 0;
    reyield_mode = 2;
    reyield_set = (32'd1 << threads) - 1;
    for (int t = 0; t < threads; t++) yield_thread(t, 4'b0011, 4'b0011, 1, 0, 0);
    step(60);
  endtask

  task automatic stop_stream();
    reyield_set = '0;
    wait_quiet();
  endtask

  task automatic test_store_fetch();
    bit [63:0] data;
    bit [33:0] old_line;
    int        held_store = 0;
    int        held_load = 0;
    fill_slots(20, 4'b0101);
    fill_slots(21, 4'b0010);
    fast_thread = -1;

    // An access that takes a pair during a stream fills its beat buffer, so the access
    // behind it waits until the stream pauses.
    for (int round = 0; round < 6; round++) begin
      int beat = round % 4;
      int half = round % 2;
      start_stream(16);

      // store queued behind the stream, then a fetch of the same slot
      data = random_data();
      fast_thread = 20;
      access(0, word_addr(20, 1, beat, half));
      access(1, word_addr(20, 0, beat, half), data);
      while (accesses.size() != 0) step();
      yield_thread(20, 4'b0001, 4'b0001, 1, 3, 0);
      step(30);
      reyield_set = '0;
      wait_free(20);
      if (request_cycle[{5'd20, 2'd0}] - yield_taken[20] > 3) held_store++;
      for (int w = 0; w < 8; w++) load_expect(word_addr(20, 0, w >> 1, w & 1), word_data(line_of[20][0], w >> 1, w & 1));

      // load queued behind the stream, then a fetch of the same slot
      stop_stream();
      start_stream(16);
      old_line = line_of[21][1];
      fast_thread = 21;
      access(0, word_addr(21, 0, beat, half));
      load_expect(word_addr(21, 1, beat, half), word_data(old_line, beat, half));
      while (accesses.size() != 0) step();
      yield_thread(21, 4'b0010, 4'b0010, 1, 3, 0);
      step(30);
      reyield_set = '0;
      wait_free(21);
      if (request_cycle[{5'd21, 2'd1}] - yield_taken[21] > 3) held_load++;
      for (int w = 0; w < 8; w++) load_expect(word_addr(21, 1, w >> 1, w & 1), word_data(line_of[21][1], w >> 1, w & 1));

      // store to the other pair lands at once
      data = random_data();
      access(1, word_addr(20, 2, beat, half), data);
      load_expect(word_addr(20, 2, beat, half), data);
      fast_thread = -1;
      stop_stream();
    end
    $display("NOTE requests held behind a queued store %0d times, behind a queued load %0d times", held_store, held_load);
    if (held_store == 0 || held_load == 0) bench_fail("no request was held behind a queued access of its slot");
    check_slots(20, 4'b0101);
    check_slots(21, 4'b0010);
    request_neighbours();
  endtask

  // REQUESTS BESIDE QUEUED ACCESSES
  // Only an access with the head's thread and slot holds a request. In every thread and slot an
  // access to another slot of the thread, or to the slot of another thread, is queued in the
  // cycle in which the request moves, and the model checks that it still leaves in that cycle.
  // Three accesses per slot put each kind into both entries of the load and store queue.
  task automatic request_neighbours();
    longint start;
    int     issued;
    manual_return = 0;
    lat_min = 4;
    lat_max = 12;
    for (int t = 0; t < 32; t++) begin
      for (int s = 0; s < 4; s++) begin
        for (int kind = 0; kind < 3; kind++) begin
          int other_thread = (kind == 1) ? (t + 1 + s) % 32 : t;
          int other_slot = (kind == 1) ? s : (s + 1 + ((t + kind) % 3)) % 4;
          wait_links();
          issued = requests_seen;
          start = now();
          yield_thread(t, 4'b0000, 4'b0001 << s, 1, 0, 0);
          access(0, word_addr(other_thread, other_slot, t % 4, s % 2), '0, start + 1);
          wait_free(t, 100);
          wait_requests(issued + 1, 100);
        end
      end
    end
    wait_quiet();
  endtask

  // TEST bist_traffic
  task automatic test_bist_traffic();
    longint start;
    int     issued;
    lat_min = 30;
    lat_max = 80;
    req_mode = 1;
    req_pct = 40;
    fill_slots(31, 4'b1111);

    // thread 29 is taken before BIST and times out in its drain
    returns_held = 29;
    tick_period = 4;
    yield_thread(29, 4'b1000, 4'b1000, 1, 2, 40);
    step(3);
    for (int t = 0; t < 12; t++) begin
      bit [3:0] mask = random_range(1, 15);
      bit [3:0] fetch = random_range(1, 15);
      bit       all = random_range(0, 1);
      yield_thread(t, mask, fetch, all, t % 4, 0);
    end
    for (int i = 0; i < 6; i++) begin
      int slot = random_range(0, 3);
      access(0, random_addr(31, slot));
    end
    step(40);
    if (jobs_pending() == 0) bench_fail("no fill was in flight when BIST started");
    yield_thread(30, 4'b0100, 4'b0000, 1, 1, 0);
    step(4);
    bist_pulse = 1;
    step(3);
    for (int t = 12; t < 16; t++) yield_thread(t, 4'b0001, 4'b0001, 1, 0, 0);
    for (int i = 0; i < 4; i++) access(0, word_addr(31, 0, i, 0));
    start = now();
    while (!ports.bist_done) begin
      if (now() - start > 30000) begin
        bench_fail("bist_done did not rise");
        break;
      end
      // a second start is ignored, and beats seen in the march are dropped
      if (now() - start == 600) bist_pulse = 1;
      if (!busy[29]) returns_held = -1;
      if (now() - start == 1200 && busy[29]) bench_fail("thread 29 did not time out during BIST");
      if (now() - start == 1500) for (int i = 0; i < 3; i++) push_raw_beat(6, i, i == 2, 0, {4{32'h0f0f_f0f0}});
      step();
    end
    returns_held = -1;
    tick_period = 0;
    expect_resume(29, 2, 4'b0000);
    $display("FIGURE bist_cycles %0d", now() - start);
    req_mode = 0;
    lat_min = 4;
    lat_max = 12;
    wait_quiet();
    for (int t = 0; t < 16; t++) fill_slots(t, 4'b1111);
    for (int t = 0; t < 16; t++) check_slots(t, 4'b1111);

    // BIST during an unbroken stream into pair 0, with loads waiting behind it, so the
    // last beat lands while an access is still queued
    manual_return = 1;
    for (int t = 0; t < 8; t++) yield_thread(t, 4'b0000, 4'b0011, 1, 0, 0);
    wait_requests(requests_seen + 16);
    wait_links();
    for (int t = 0; t < 8; t++) for (int s = 0; s < 2; s++) void'(release_fill(t, s));
    step(6);
    access(0, word_addr(31, 0, 1, 0));
    access(0, word_addr(31, 1, 2, 1));
    access(1, word_addr(31, 0, 3, 1), random_data());
    step(3);
    bist_pulse = 1;
    step(2);
    start = now();
    while (!ports.bist_done && now() - start < 30000) step();
    if (!ports.bist_done) bench_fail("BIST during a stream did not finish");
    manual_return = 0;
    wait_quiet();

    // again with no traffic
    bist_pulse = 1;
    step(10);
    if (ports.bist_done) bench_fail("bist_done still high after a new bist_start");
    start = now();
    while (!ports.bist_done && now() - start < 30000) step();
    if (!ports.bist_done) bench_fail("second BIST did not finish");
    fill_slots(1, 4'b0110);
    check_slots(1, 4'b0110);

    // A yield without fetches behind a held head is transferred with bist_start. It is parked
    // at once like every yield, while the head's fetch waits for the end of the march.
    manual_return = 1;
    for (int i = 0; i < 3; i++) begin
      issued = requests_seen;
      yield_thread(2, 4'b0000, 4'b0001, 1, 0, 0);
      wait_free(2, 100);
      wait_requests(issued + 1);
    end
    issued = requests_seen;
    yield_thread(2, 4'b0001, 4'b0001, 1, 0, 0);
    step(4);
    yield_thread(3, 4'b0000, 4'b0000, 1, 0, 0);
    bist_pulse = 1;
    step(20);
    if (busy[3] || yields.size() != 0) bench_fail("a yield without fetches transferred with bist_start was not parked at once");
    for (int i = 0; i < 3; i++) release_now(2, 0);
    start = now();
    while (!ports.bist_done && now() - start < 30000) step();
    if (!ports.bist_done) bench_fail("BIST behind a held head did not finish");
    if (requests_seen != issued) bench_fail("the fetch of a held head was issued before the march ended");
    wait_requests(issued + 1);
    release_now(2, 0);
    wait_free(2);
    manual_return = 0;
    wait_quiet();
  endtask

  // TEST resets
  // A thread is not yielded while its earlier fetches still wait in the yield queue, because the
  // specification does not say whether such a fetch counts for the new wait.
  int traffic_threads = 32;

  task automatic random_traffic(int cycles, bit with_stores);
    longint start = now();
    while (now() - start < cycles) begin
      if (random_range(0, 3) == 0) begin
        int t = random_range(0, traffic_threads - 1);
        if (!busy[t] && !model.queued(t) && yields.size() < 4) begin
          bit [3:0] mask = random_range(0, 15);
          bit [3:0] fetch = random_range(0, 15);
          bit       all = random_range(0, 1);
          int       prio = random_range(0, 3);
          bit       timed = random_range(0, 3) == 0;
          int       timeout = timed ? random_range(1, 8) : 0;
          yield_thread(t, mask, fetch, all, prio, timeout);
        end
      end
      if (random_range(0, 2) == 0 && accesses.size() < 3) begin
        bit [9:0] addr = 10'(random_range(0, 1023));
        if (with_stores && random_range(0, 3) == 0) access(1, addr, random_data());
        else access(0, addr);
      end
      step();
    end
  endtask

  task automatic test_resets();
    longint start;
    lat_min = 4;
    lat_max = 30;
    tick_period = 5;
    for (int round = 0; round < 8; round++) begin
      int length = (round % 4) + 1;
      resume_mode = (round == 3) ? 2 : 1;
      resume_pct = 60;
      random_traffic(150 + 37 * round, 1);
      if (round == 5) begin
        bist_pulse = 1;
        step(400);
      end

      // reset with transfers offered throughout
      @(negedge clk);
      rst_n = 0;
      @(negedge clk);
      yield_thread(0, 4'b0011, 4'b0011, 1, 2, 0);
      access(0, word_addr(0, 2, 1, 1));
      access(1, word_addr(0, 3, 2, 0), random_data());
      if (round == 6) push_raw_beat(1, 2, 1, 0, random_beat());
      repeat (length) @(negedge clk);
      rst_n = 1;
      start = now();
      step();
      while (yields.size() != 0 || accesses.size() != 0) begin
        if (now() - start > 6) begin
          bench_fail("yield or access after reset not accepted within six cycles");
          break;
        end
        step();
      end
      resume_mode = 0;
      wait_quiet();
      fill_slots(0, 4'b1111);
      check_slots(0, 4'b1111);
    end
    tick_period = 0;
  endtask

  // TEST reset_ports
  // Threads 30 and 31 are kept for the transfers offered through each reset. Loads read only
  // slots 0 and 1 of thread 31, which nothing writes after the start, and stores go to its
  // slots 2 and 3, so every load of the run has one predicted value.
  task automatic reset_traffic(int cycles);
    longint start = now();
    while (now() - start < cycles) begin
      if (random_range(0, 2) == 0 && yields.size() < 2) begin
        int t = random_range(0, 29);
        if (!busy[t] && !model.queued(t)) begin
          bit [3:0] fetch = 4'b0001 << random_range(0, 3);
          bit [3:0] mask;
          if (random_range(0, 1) == 0) fetch = fetch | (4'b0001 << random_range(0, 3));
          if (random_range(0, 4) == 0) fetch = 4'b0000;
          mask = fetch | 4'(random_range(0, 15));
          // A thread waits for every slot that it fetches, so no slot gets a fourth fill.
          yield_thread(t, mask, fetch, 1, random_range(0, 3), (fetch == 0) ? random_range(1, 6) : 0);
        end
      end
      if (random_range(0, 1) == 0 && accesses.size() < 2) begin
        if (random_range(0, 3) == 0) access(1, word_addr(31, 3, random_range(0, 3), random_range(0, 1)), random_data());
        else access(0, word_addr(31, random_range(0, 1), random_range(0, 3), random_range(0, 1)));
      end
      step();
    end
  endtask

  task automatic reset_offers(int round);
    int beat = round % 4;
    int half = (round / 4) % 2;
    yield_thread(31, 4'b0001, 4'b0000, 1, 3, 0);
    yield_thread(30, 4'b0100, 4'b0100, 1, 2, 0);
    access(1, word_addr(31, 2, beat, half), random_data());
    access(0, word_addr(31, 2, beat, half));
    access(0, word_addr(31, 0, beat, half));
  endtask

  task automatic test_reset_ports();
    int     in_flight [4];
    string  what [4] = '{"fills", "requests", "accesses", "offered resumes"};
    int     exact_before;
    lat_min = 4;
    lat_max = 30;
    tick_period = 5;
    req_mode = 0;
    resume_mode = 0;
    for (int i = 0; i < 4; i++) in_flight[i] = 0;

    // the power-up transfers
    wait_links(40);
    if (last_yield_accept != 7 || last_access_accept < 7)
      bench_fail($sformatf("transfers offered from power-up were taken in cycles %0d and %0d, 7 expected",
                           last_yield_accept, last_access_accept));
    wait_free(31, 100);
    wait_quiet();
    offer_in_reset = 1;
    fill_slots(31, 4'b0011);
    fill_slots(30, 4'b0001);
    traffic_threads = 30;

    for (int round = 0; round < 8; round++) begin
      int length = (round % 4) + 1;
      exact_before = model.loads_exact;
      resume_pct = 60;
      resume_mode = 1;
      req_mode = 1;
      req_pct = 70;
      reset_traffic(100 + 17 * round);

      // requests wait and a resume is held on offer as rst_n falls
      req_mode = 3;
      resume_mode = 2;
      reset_traffic(6);
      if (jobs_pending() != 0) in_flight[0]++;
      if (ports.req_valid) in_flight[1]++;
      if (model.accesses_queued() != 0 || loads_out.size() != 0) in_flight[2]++;
      if (ports.resume_valid) in_flight[3]++;
      rst_n = 0;
      req_mode = 0;
      resume_mode = 0;
      reset_offers(round);
      step(length);
      rst_n = 1;
      wait_links(200);
      wait_free(31, 200);
      wait_free(30, 400);
      expect_resume(31, 0, 4'b0001);
      expect_resume(30, 0, 4'b0100);
      wait_quiet();
      if (model.loads_exact < exact_before + 2) bench_fail($sformatf("round %0d: the loads after the reset were not checked", round));
    end
    for (int i = 0; i < 4; i++) begin
      $display("NOTE %s in flight at %0d of 8 resets", what[i], in_flight[i]);
      if (in_flight[i] == 0) bench_fail($sformatf("no reset met %s in flight", what[i]));
    end
    if (model.loads_open != 0) bench_fail($sformatf("%0d loads had no predicted value", model.loads_open));
    $display("NOTE %0d handshakes completed in reset", closed_handshakes);
    check_slots(31, 4'b1111);

    // the earlier rounds, with the links cleared at each reset
    offer_in_reset = 0;
    traffic_threads = 32;
    resume_mode = 0;
    req_mode = 0;
    test_resets();
  endtask

  // TEST cases
  function automatic void split(string text, ref string words [$]);
    int first = -1;
    int stop = text.len();
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") begin
        stop = i;
        break;
      end
    end
    for (int i = 0; i <= stop; i++) begin
      bit space = i == stop || text[i] inside {8'd9, 8'd10, 8'd13, 8'd32};
      if (space && first >= 0) begin
        words.push_back(text.substr(first, i - 1));
        first = -1;
      end else if (!space && first < 0) first = i;
    end
  endfunction

  task automatic run_case(string path);
    int    file;
    string text;
    string w [$];
    int    line_number = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      bench_fail($sformatf("cannot read case file %s", path));
      return;
    end
    $display("NOTE case %s", path);
    while (!$feof(file)) begin
      longint start;
      bit     bad = 0;
      text = "";
      void'($fgets(text, file));
      line_number++;
      split(text, w);
      if (w.size() == 0) continue;
      case (w[0])
        "yield": begin
          if (w.size() != 7) bad = 1;
          else begin
            int thread = w[1].atoi();
            start = now();
            while (busy[thread] && now() - start < 2000) step();
            if (busy[thread]) bench_fail($sformatf("%s:%0d: thread %0d still parked", path, line_number, thread));
            else yield_thread(thread, 4'(w[2].atobin()), 4'(w[3].atobin()), w[4].atoi() != 0, w[5].atoi(), w[6].atoi());
            step();
          end
        end
        "accept": begin
          if (w.size() != 2) bad = 1;
          else begin
            req_credit += w[1].atoi();
            start = now();
            while (req_credit > 0 && now() - start < 200) step();
          end
        end
        "return": begin
          if (w.size() != 3 && w.size() != 4) bad = 1;
          else begin
            int thread = w[1].atoi();
            int slot = w[2].atoi();
            int resp = (w.size() == 4) ? w[3].atoi() : 0;
            if (unreleased(thread, slot) == 0 && accept_resets[{thread[4:0], slot[1:0]}] < resets_seen) begin
              // the memory dropped the slot's reads with the reset
              $display("NOTE %s:%0d: thread %0d slot %0d has no read to return after the reset", path, line_number, thread, slot);
            end else begin
              release_now(thread, slot, resp);
              step(4);
            end
          end
        end
        "beat": begin
          if (w.size() != 5) bad = 1;
          else begin
            push_raw_beat(w[1].atoi(), w[2].atoi(), w[3].atoi() != 0, w[4].atoi(), random_beat());
            step();
          end
        end
        "tick": begin
          if (w.size() != 2) bad = 1;
          else begin
            tick_pulses += w[1].atoi();
            step(w[1].atoi());
          end
        end
        "idle": begin
          if (w.size() != 2) bad = 1;
          else step(w[1].atoi());
        end
        "reset": reset_partition(4);
        "load": begin
          if (w.size() != 5) bad = 1;
          else begin
            access(0, word_addr(w[1].atoi(), w[2].atoi(), w[3].atoi(), w[4].atoi()));
            step();
          end
        end
        "store": begin
          if (w.size() != 6) bad = 1;
          else begin
            access(1, word_addr(w[1].atoi(), w[2].atoi(), w[3].atoi(), w[4].atoi()), w[5].atohex());
            step();
          end
        end
        "drain": begin
          start = now();
          while (!all_free() && now() - start < 2000) step();
        end
        default: bad = 1;
      endcase
      if (bad) bench_fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
    end
    $fclose(file);
  endtask

  task automatic test_cases();
    int    list;
    string name;
    string words [$];
    int    count = 0;
    manual_return = 1;
    req_mode = 2;
    tick_period = 0;
    list = $fopen("tests/cases/cases.list", "r");
    if (list == 0) begin
      bench_fail("tests/cases/cases.list cannot be read");
      return;
    end
    while (!$feof(list)) begin
      string path;
      name = "";
      void'($fgets(name, list));
      split(name, words);
      if (words.size() == 0) continue;
      path = words[0];
      if (path.len() < 12 || path.substr(0, 11) != "tests/cases/") path = $sformatf("tests/cases/%s", path);
      reset_partition(4);
      run_case(path);
      count++;
      step(50);
    end
    $fclose(list);
    if (count == 0) bench_fail("tests/cases/cases.list names no case");
    $display("NOTE %0d cases", count);
  endtask

  // TEST park_blocked
  // The waiter fetches slot 0 without waiting, then yields to wait for it behind the holder's
  // held yield, and the fill of slot 0 returns while the head is still held.
  task automatic blocked_round(bit by_room, int holder, int waiter, int filler, output int latency);
    int     issued;
    longint start;
    string  hold = by_room ? "a full request queue" : "a fourth-fill wait";
    latency = -1;
    manual_return = 1;
    req_mode = 0;
    resume_mode = 0;

    // the waiter's fill stays with the responder until the bench releases it
    issued = requests_seen;
    yield_thread(waiter, 4'b0000, 4'b0001, 1, 0, 0);
    wait_free(waiter, 100);
    wait_requests(issued + 1);
    expect_resume(waiter, 3, 4'b0000);

    // hold the head
    if (by_room) begin
      req_mode = 3;
      manual_return = 0;
      yield_thread(filler, 4'b0000, 4'b1111, 1, 1, 0);
      yield_thread(filler + 1, 4'b0000, 4'b1111, 1, 1, 0);
      yield_thread(filler + 2, 4'b0000, 4'b0001, 1, 1, 0);
      start = now();
      while (!(ports.req_valid && model.requests_queued() == REQ_QUEUE) && now() - start < 100) step();
      if (!ports.req_valid || model.requests_queued() != REQ_QUEUE) bench_fail("the request queue and req_* did not fill");
      for (int t = filler; t < filler + 3; t++) wait_free(t, 100);
      yield_thread(holder, 4'b0001, 4'b0001, 1, 2, 0);
      // a yield without wait goes ahead, so the waiter is the second taken past the head
      yield_thread(filler + 3, 4'b0000, 4'b0000, 1, 3, 0);
    end else begin
      slow_thread = holder;
      for (int i = 0; i < 3; i++) begin
        issued = requests_seen;
        yield_thread(holder, 4'b0000, 4'b0001, 1, 2, 0);
        wait_free(holder, 100);
        wait_requests(issued + 1);
      end
      if (model.in_flight({holder[4:0], 2'd0}) != 3)
        bench_fail($sformatf("thread %0d slot 0 has %0d fills in flight, 3 expected", holder, model.in_flight({holder[4:0], 2'd0})));
      yield_thread(holder, 4'b0001, 4'b0001, 1, 2, 0);
      // a fetching yield keeps its place behind the head
      yield_thread(filler, 4'b0000, 4'b0010, 1, 3, 0);
    end
    issued = requests_seen;
    yield_thread(waiter, 4'b0001, 4'b0000, 1, 0, 0);
    wait_links(100);
    if (by_room) wait_free(filler + 3, 100);
    step(6);
    if (ports.resume_valid) bench_fail("a thread was still offered when the waiter's fill was released");
    if (!model.queued(holder)) bench_fail($sformatf("the fetch of thread %0d left the yield queue before the waiter's fill was released", holder));

    // the measured fill
    release_now(waiter, 0);
    start = now();
    while (busy[waiter] && now() - start < slow_latency) step();
    if (!busy[waiter]) begin
      latency = int'(offered_at[waiter] - last_beat_at[{waiter[4:0], 2'd0}]);
      $display("NOTE blocked by %s: last beat of thread %0d in cycle %0d, offered in cycle %0d",
               hold, waiter, last_beat_at[{waiter[4:0], 2'd0}], offered_at[waiter]);
      if (!model.queued(holder))
        bench_fail($sformatf("thread %0d left the yield queue before thread %0d resumed", holder, waiter));
      if (requests_seen != issued) bench_fail($sformatf("a request was issued while %s held the head", hold));
      if (!by_room && !model.queued(filler)) bench_fail("the fetch of a yield behind a held head left the yield queue");
    end

    // release the head
    if (by_room) begin
      while (now() - start < slow_latency) step();

      // One request leaves in the cycle in which the first yield without fetches is
      // transferred, so the holder is taken next and the two yields meet behind the
      // next held head, where the older must go first.
      yield_thread(filler + 4, 4'b0000, 4'b0001, 1, 0, 0);
      wait_links(100);
      step(2);
      req_credit = 1;
      req_mode = 2;
      yield_thread(filler + 5, 4'b0000, 4'b0000, 1, 0, 0);
      yield_thread(filler + 6, 4'b0000, 4'b0000, 1, 0, 0);
      wait_free(filler + 5, 100);
      wait_free(filler + 6, 100);
      if (!busy[filler + 5] && !busy[filler + 6] && offered_at[filler + 5] >= offered_at[filler + 6])
        bench_fail("the younger of two yields without fetches was taken first past a held head");
      if (!model.queued(filler + 4)) bench_fail("a fetch held by the request queue's room left the yield queue");
      req_mode = 0;
    end
    wait_free(waiter, 4 * slow_latency);
    if (busy[waiter]) begin
      // the figure is then a lower bound
      latency = int'(now() - last_beat_at[{waiter[4:0], 2'd0}]);
      $display("NOTE blocked by %s: thread %0d not resumed %0d cycles after its last beat", hold, waiter, latency);
    end else if (latency < 0) begin
      latency = int'(offered_at[waiter] - last_beat_at[{waiter[4:0], 2'd0}]);
      $display("NOTE blocked by %s: thread %0d resumed only after thread %0d was taken, %0d cycles after its last beat",
               hold, waiter, holder, latency);
    end
    expect_resume(waiter, 0, 4'b0001);
    if (!by_room) begin
      wait_requests(issued + 2, 4 * slow_latency);
      release_now(filler, 1);
    end
    wait_free(holder, 8 * slow_latency);
    expect_resume(holder, 0, 4'b0001);
    slow_thread = -1;
    manual_return = 0;
    wait_quiet();
    check_slots(holder, 4'b0001);
    check_slots(waiter, 4'b0001);
  endtask

  // MIXED WAITERS BEHIND A HELD HEAD
  // Four waiters each have one slot in flight from an earlier fetch. The head is held by a
  // fourth fill (hold 0), by a full request queue (hold 1) or by both (hold 2), and each waiter
  // then yields behind it: without fetches, and with fetches of its own that wait in order
  // behind the head while the waiter is parked. The waited slot's fill is then returned, one
  // waiter at a time with no other thread ready.
  task automatic park_round(int hold, int holder, int base, int filler, ref int worst);
    int        issued;
    int        waiter [4];
    int        slot [4];
    bit [3:0]  mask [4];
    bit [3:0]  fetch [4];
    bit        all [4];
    bit [3:0]  landed [4];
    bit        late [4];
    string     hold_name [3] = '{"a fourth fill", "a full request queue", "a fourth fill and a full request queue"};
    manual_return = 1;
    req_mode = 0;
    resume_mode = 0;
    for (int i = 0; i < 4; i++) waiter[i] = base + i;
    slot = '{0, 2, 1, 3};
    mask = '{4'b0001, 4'b0101, 4'b0010, 4'b1001};
    fetch = '{4'b0000, 4'b0001, 4'b1100, 4'b0011};
    all = '{1, 0, 1, 0};
    landed = '{4'b0001, 4'b0100, 4'b0010, 4'b1000};

    // one fill in flight for each waiter
    issued = requests_seen;
    for (int i = 0; i < 4; i++) yield_thread(waiter[i], 4'b0000, 4'b0001 << slot[i], 1, 0, 0);
    wait_requests(issued + 4);
    for (int i = 0; i < 4; i++) wait_free(waiter[i], 100);

    // hold the head
    if (hold != 1) begin
      slow_thread = holder;
      for (int i = 0; i < 3; i++) begin
        issued = requests_seen;
        yield_thread(holder, 4'b0000, 4'b0001, 1, 2, 0);
        wait_free(holder, 100);
        wait_requests(issued + 1);
      end
    end
    if (hold != 0) begin
      req_mode = 3;
      manual_return = 0;
      yield_thread(filler, 4'b0000, 4'b1111, 1, 1, 0);
      yield_thread(filler + 1, 4'b0000, 4'b1111, 1, 1, 0);
      yield_thread(filler + 2, 4'b0000, 4'b0001, 1, 1, 0);
      wait_links(100);
      for (int t = filler; t < filler + 3; t++) wait_free(t, 100);
      step(4);
      if (!ports.req_valid || model.requests_queued() != REQ_QUEUE) bench_fail("the request queue and req_* did not fill");
    end
    issued = requests_seen;
    yield_thread(holder, 4'b0001, 4'b0001, 1, 2, 0);
    for (int i = 0; i < 4; i++) yield_thread(waiter[i], mask[i], fetch[i], all[i], i % 4, 0);
    wait_links(100);
    step(6);
    if (ports.resume_valid) bench_fail("a thread was offered before the waiters' fills were returned");
    if (!model.queued(holder)) bench_fail($sformatf("the head's fetch left the yield queue while %s held it", hold_name[hold]));
    for (int i = 0; i < 4; i++) begin
      if (!busy[waiter[i]]) bench_fail($sformatf("thread %0d resumed before its waited slot landed", waiter[i]));
    end

    // return the waited slots one at a time
    for (int i = 0; i < 4; i++) begin
      int     w = waiter[i];
      int     s = {w[4:0], slot[i][1:0]};
      int     latency;
      longint start;
      release_now(w, slot[i]);
      start = now();
      while (busy[w] && now() - start < 40) step();
      late[i] = busy[w];
      if (busy[w]) begin
        latency = int'(now() - last_beat_at[s]);
        $display("NOTE behind %s: thread %0d (fetch %b, %s on %b) not resumed %0d cycles after its last beat",
                 hold_name[hold], w, fetch[i], all[i] ? "all" : "any", mask[i], latency);
      end else begin
        latency = int'(offered_at[w] - last_beat_at[s]);
        $display("NOTE behind %s: thread %0d (fetch %b, %s on %b) offered %0d cycles after its last beat",
                 hold_name[hold], w, fetch[i], all[i] ? "all" : "any", mask[i], latency);
        expect_resume(w, all[i] ? 0 : 1, landed[i]);
      end
      if (latency > worst) worst = latency;
      if (requests_seen != issued) bench_fail($sformatf("a request was issued while %s held the head", hold_name[hold]));
      step(4);
    end

    // release the head and return every fill
    req_mode = 0;
    wait_free(holder, 8 * slow_latency);
    for (int i = 0; i < 4; i++) begin
      wait_free(waiter[i], 8 * slow_latency);
      if (late[i] && !busy[waiter[i]]) begin
        int latency = int'(offered_at[waiter[i]] - last_beat_at[{waiter[i][4:0], slot[i][1:0]}]);
        $display("NOTE behind %s: thread %0d offered only %0d cycles after its last beat", hold_name[hold], waiter[i], latency);
        if (latency > worst) worst = latency;
      end
    end
    slow_thread = -1;
    manual_return = 0;
    for (int t = 0; t < 32; t++) for (int s = 0; s < 4; s++) while (unreleased(t, s) != 0) void'(release_fill(t, s));
    wait_quiet();
    for (int i = 0; i < 4; i++) check_slots(waiter[i], mask[i] | fetch[i]);
    check_slots(holder, 4'b0001);
  endtask

  task automatic test_park_blocked();
    int latency;
    int worst = -1;
    lat_min = 4;
    lat_max = 12;
    blocked_round(0, 2, 1, 3, latency);
    if (latency > worst) worst = latency;
    blocked_round(1, 6, 5, 8, latency);
    if (latency > worst) worst = latency;
    park_round(0, 20, 12, 24, worst);
    park_round(1, 21, 12, 24, worst);
    park_round(2, 22, 16, 27, worst);
    $display("FIGURE wake_to_resume_max %0d", worst);
    if (worst < 0) bench_fail("no resume was measured behind a held head");
    if (worst > WAKE_BOUND)
      bench_fail($sformatf("a wait behind a held head resumed %0d cycles after its last beat, bound %0d", worst, WAKE_BOUND));
  endtask

  // TEST random
  task automatic test_random();
    for (int phase = 0; phase < 8; phase++) begin
      lat_min = random_range(1, 10);
      lat_max = lat_min + random_range(0, 60);
      req_mode = random_range(0, 1);
      req_pct = random_range(30, 100);
      resume_mode = random_range(0, 1);
      resume_pct = random_range(20, 100);
      error_pct = random_range(0, 1) * 3;
      tick_period = random_range(0, 1);
      tick_period = tick_period * random_range(1, 12);
      for (int i = 0; i < 4; i++) begin
        random_traffic(400, 1);
        if (random_range(0, 3) == 0) begin
          cfg_enable = 0;
          random_traffic(30, 1);
          cfg_enable = 1;
        end
        if (random_range(0, 4) == 0) begin
          int t = random_range(0, 31);
          int s = random_range(0, 3);
          bit last = random_range(0, 1);
          if (!busy[t] && !model.queued(t) && jobs[{t[4:0], s[1:0]}].size() == 0 && model.in_flight({t[4:0], s[1:0]}) == 0)
            push_raw_beat(t, s, last, 0, random_beat());
        end
      end
    end
    error_pct = 0;
    resume_mode = 0;
    req_mode = 0;
    tick_period = 0;
    wait_quiet(20000);
    for (int t = 0; t < 32; t++) for (int w = 0; w < 32; w++) access(0, word_addr(t, w >> 3, (w >> 1) & 3, w & 1));
    wait_links(20000);
    step(10);
  endtask

  // MAIN
  initial begin
    model = new("pyu_part");
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    model.verbose = trace;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    next_line = 34'h1_0000_0000 + 34'(seed) * 34'h10_0000;
    for (int t = 0; t < 32; t++) busy[t] = 0;
    for (int s = 0; s < 128; s++) accept_resets[s] = 0;
    // Transfers are offered on both core links from power-up.
    if (test_name == "reset_ports") begin
      model.check_power_up = 1;
      offer_in_reset = 1;
      yield_thread(31, 4'b0000, 4'b0000, 1, 3, 0);
      access(1, word_addr(31, 3, 0, 0), 64'h0123_4567_89ab_cdef);
      load_expect(word_addr(31, 3, 0, 0), 64'h0123_4567_89ab_cdef);
    end
    startup();
    case (test_name)
      "wake_bound":   test_wake_bound();
      "burst":        test_burst();
      "stream_pair":  test_stream_pair();
      "reyield":      test_reyield();
      "timeout":      test_timeout();
      "errors":       test_errors();
      "store_fetch":  test_store_fetch();
      "bist_traffic": test_bist_traffic();
      "reset_ports":  test_reset_ports();
      "cases":        test_cases();
      "random":       test_random();
      "park_blocked": test_park_blocked();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
    step(20);
    finish();
  end

endmodule
