// Thread memory unit of one core: yield, fill, wake and resume, with its scratch banks.
module pyu_part
  import pyu_pkg::*;
#(
  parameter int THREADS = 32,
  parameter int CHAINS  = PART_CHAINS
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // YIELD LINK
  input  logic                         core_yield_valid,
  output logic                         core_yield_ready,
  input  logic [THREAD_BITS-1:0]       core_yield_thread,
  input  logic [SLOTS-1:0]             core_yield_mask,
  input  logic [SLOTS-1:0]             core_yield_fetch,
  input  logic [SLOTS*LINE_BITS-1:0]   core_yield_lines,
  input  logic                         core_yield_all,
  input  logic [PRIO_BITS-1:0]         core_yield_prio,
  input  logic [TIMEOUT_BITS-1:0]      core_yield_timeout,

  // RESUME LINK
  output logic                         core_resume_valid,
  input  logic                         core_resume_ready,
  output logic [THREAD_BITS-1:0]       core_resume_thread,
  output logic [1:0]                   core_resume_cause,
  output logic [SLOTS-1:0]             core_resume_landed,
  output logic [SLOTS-1:0]             core_resume_error,

  // LOAD AND STORE
  input  logic                         core_ls_valid,
  output logic                         core_ls_ready,
  input  logic                         core_ls_write,
  input  logic [LS_ADDR_BITS-1:0]      core_ls_addr,
  input  logic [WORD_BITS-1:0]         core_ls_wdata,
  output logic                         core_ls_rvalid,
  output logic [WORD_BITS-1:0]         core_ls_rdata,

  // FILL INPUT
  input  logic                         fill_valid,
  input  logic [THREAD_BITS-1:0]       fill_thread,
  input  logic [SLOT_BITS-1:0]         fill_slot,
  input  logic                         fill_last,
  input  logic [RESP_BITS-1:0]         fill_resp,
  input  logic [BEAT_DATA-1:0]         fill_data,

  // REQUEST OUTPUT
  output logic                         req_valid,
  input  logic                         req_ready,
  output logic [THREAD_BITS-1:0]       req_thread,
  output logic [SLOT_BITS-1:0]         req_slot,
  output logic [LINE_BITS-1:0]         req_line,

  // CONFIGURATION AND STATUS
  input  logic                         cfg_tick,
  input  logic                         cfg_enable,
  input  logic                         bist_start,
  output logic                         bist_done,
  output logic [3:0]                   bist_fail,
  output logic                         stat_drop,

  // TEST
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]            scan_in,   // read only by the chains stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]            scan_out
);

  localparam int ROWS     = bank_rows(THREADS);
  localparam int ROW_BITS = $clog2(ROWS);

  // Chains are stitched in the layout, so the RTL leaves the scan pins open.
  assign scan_out = '0;

  // YIELD HEAD AND TAKEN YIELD
  logic                       head_accept;
  logic [THREAD_BITS-1:0]     head_thread;
  logic [SLOTS-1:0]           head_fetch;
  logic [SLOTS*LINE_BITS-1:0] head_lines;
  logic                       taken;
  logic [THREAD_BITS-1:0]     taken_thread;
  logic [SLOTS-1:0]           taken_mask;
  logic [SLOTS-1:0]           taken_fetch;
  logic                       taken_all;
  logic [PRIO_BITS-1:0]       taken_prio;
  logic [TIMEOUT_BITS-1:0]    taken_timeout;
  logic                       fill_limit;
  logic [3:0]                 request_space;
  logic                       request_empty;
  logic [THREADS*SLOTS-1:0]   fetch_pending;

  // FILL BEAT IN THE INPUT REGISTER
  logic                       beat_valid;
  logic                       beat_keep;
  logic [THREAD_BITS-1:0]     beat_thread;
  logic [SLOT_BITS-1:0]       beat_slot;
  logic [BEAT_BITS-1:0]       beat_index;
  logic                       beat_last;
  logic [RESP_BITS-1:0]       beat_resp;

  // PAIR BUFFERS AND WRITES
  logic [1:0]                 buffer_valid;
  logic [2*THREAD_BITS-1:0]   buffer_thread;
  logic [1:0]                 buffer_slot;
  logic [1:0]                 buffer_last;
  logic [1:0]                 write_valid;
  logic [2*THREAD_BITS-1:0]   write_thread;
  logic [1:0]                 write_slot;
  logic [1:0]                 write_last;
  logic [2*RESP_BITS-1:0]     write_resp;

  // LOAD AND STORE QUEUE CONTENTS
  logic [LS_DEPTH-1:0]             access_valid;
  logic [LS_DEPTH*THREAD_BITS-1:0] access_thread;
  logic [LS_DEPTH*SLOT_BITS-1:0]   access_slot;
  logic                            datapath_idle;

  // SLOT STATE
  logic [THREADS*SLOTS-1:0]   slot_landed;
  logic [THREADS*SLOTS-1:0]   slot_error;
  logic                       fills_idle;

  // WAKE AND RESUME
  logic [THREADS-1:0]           wake;
  logic [THREADS*PRIO_BITS-1:0] thread_prio;
  logic [THREADS*2-1:0]         thread_cause;
  logic [THREADS*SLOTS-1:0]     thread_landed;
  logic [THREADS*SLOTS-1:0]     thread_error;
  logic                         pick_valid;
  logic [THREADS-1:0]           pick;
  logic [THREADS-1:0]           offered;
  logic [THREADS-1:0]           resumed;

  // BIST
  logic                       bist_hold;
  logic                       bist_busy;
  logic                       bist_march;
  logic                       bist_write;
  logic [ROW_BITS-1:0]        bist_row;
  logic [WORD_BITS-1:0]       bist_wdata;
  logic [4*WORD_BITS-1:0]     bist_rdata;
  logic                       link_open;
  logic                       drain_idle;

  // HANDSHAKE REGISTERS BEFORE THE PORT GATES
  logic                       yield_ready;
  logic                       resume_valid;
  logic                       ls_ready;
  logic                       ls_rvalid;
  logic                       request_valid;

  assign link_open  = cfg_enable & ~bist_hold;
  assign drain_idle = fills_idle & request_empty & datapath_idle;

  // PORT GATES
  // rst_n holds every ready and valid low itself. The registers behind them take the reset
  // only at the edge that ends the first cycle of rst_n low, and hold no known value before.
  assign core_yield_ready  = yield_ready & rst_n;
  assign core_ls_ready     = ls_ready & rst_n;
  assign core_resume_valid = resume_valid & rst_n;
  assign core_ls_rvalid    = ls_rvalid & rst_n;
  assign req_valid         = request_valid & rst_n;

  // UNITS
  pyu_part_ingress #(
    .THREADS(THREADS)
  ) u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .core_yield_valid  (core_yield_valid),
    .core_yield_ready  (yield_ready),
    .core_yield_thread (core_yield_thread),
    .core_yield_mask   (core_yield_mask),
    .core_yield_fetch  (core_yield_fetch),
    .core_yield_lines  (core_yield_lines),
    .core_yield_all    (core_yield_all),
    .core_yield_prio   (core_yield_prio),
    .core_yield_timeout(core_yield_timeout),
    .link_open         (link_open),
    .accept_open       (~bist_busy),
    .fill_limit        (fill_limit),
    .request_space     (request_space),
    .head_accept       (head_accept),
    .head_thread       (head_thread),
    .head_fetch        (head_fetch),
    .head_lines        (head_lines),
    .taken             (taken),
    .taken_thread      (taken_thread),
    .taken_mask        (taken_mask),
    .taken_fetch       (taken_fetch),
    .taken_all         (taken_all),
    .taken_prio        (taken_prio),
    .taken_timeout     (taken_timeout),
    .fetch_pending     (fetch_pending)
  );

  pyu_part_tracker #(
    .THREADS(THREADS)
  ) u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_valid   (fill_valid),
    .fill_thread  (fill_thread),
    .fill_slot    (fill_slot),
    .fill_last    (fill_last),
    .fill_resp    (fill_resp),
    .beat_valid   (beat_valid),
    .beat_keep    (beat_keep),
    .beat_thread  (beat_thread),
    .beat_slot    (beat_slot),
    .beat_index   (beat_index),
    .beat_last    (beat_last),
    .beat_resp    (beat_resp),
    .buffer_valid (buffer_valid),
    .buffer_thread(buffer_thread),
    .buffer_slot  (buffer_slot),
    .buffer_last  (buffer_last),
    .write_valid  (write_valid),
    .write_thread (write_thread),
    .write_slot   (write_slot),
    .write_last   (write_last),
    .write_resp   (write_resp),
    .head_accept  (head_accept),
    .head_thread  (head_thread),
    .head_fetch   (head_fetch),
    .fetch_pending(fetch_pending),
    .fill_limit   (fill_limit),
    .slot_landed  (slot_landed),
    .slot_error   (slot_error),
    .fills_idle   (fills_idle),
    .stat_drop    (stat_drop)
  );

  pyu_part_waitq #(
    .THREADS(THREADS)
  ) u_waitq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_tick     (cfg_tick),
    .head_accept  (taken),
    .head_thread  (taken_thread),
    .head_mask    (taken_mask),
    .head_fetch   (taken_fetch),
    .head_all     (taken_all),
    .head_prio    (taken_prio),
    .head_timeout (taken_timeout),
    .slot_landed  (slot_landed),
    .slot_error   (slot_error),
    .wake         (wake),
    .thread_prio  (thread_prio),
    .thread_cause (thread_cause),
    .thread_landed(thread_landed),
    .thread_error (thread_error)
  );

  pyu_part_readyq #(
    .THREADS(THREADS)
  ) u_readyq (
    .clk        (clk),
    .rst_n      (rst_n),
    .insert     (wake),
    .thread_prio(thread_prio),
    .exclude    (offered),
    .remove     (resumed),
    .pick_valid (pick_valid),
    .pick       (pick)
  );

  pyu_part_sched #(
    .THREADS(THREADS)
  ) u_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .pick_valid        (pick_valid),
    .pick              (pick),
    .thread_cause      (thread_cause),
    .thread_landed     (thread_landed),
    .thread_error      (thread_error),
    .core_resume_valid (resume_valid),
    .core_resume_ready (core_resume_ready),
    .core_resume_thread(core_resume_thread),
    .core_resume_cause (core_resume_cause),
    .core_resume_landed(core_resume_landed),
    .core_resume_error (core_resume_error),
    .offered           (offered),
    .resumed           (resumed)
  );

  pyu_part_banks #(
    .ROWS(ROWS)
  ) u_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .beat_valid   (beat_valid),
    .beat_keep    (beat_keep),
    .beat_thread  (beat_thread),
    .beat_slot    (beat_slot),
    .beat_index   (beat_index),
    .beat_last    (beat_last),
    .beat_resp    (beat_resp),
    .buffer_valid (buffer_valid),
    .buffer_thread(buffer_thread),
    .buffer_slot  (buffer_slot),
    .buffer_last  (buffer_last),
    .write_valid  (write_valid),
    .write_thread (write_thread),
    .write_slot   (write_slot),
    .write_last   (write_last),
    .write_resp   (write_resp),
    .core_ls_valid(core_ls_valid),
    .core_ls_ready(ls_ready),
    .core_ls_write(core_ls_write),
    .core_ls_addr (core_ls_addr),
    .core_ls_wdata(core_ls_wdata),
    .core_ls_rvalid(ls_rvalid),
    .core_ls_rdata(core_ls_rdata),
    .link_open    (link_open),
    .access_valid (access_valid),
    .access_thread(access_thread),
    .access_slot  (access_slot),
    .datapath_idle(datapath_idle),
    .bist_march   (bist_march),
    .bist_write   (bist_write),
    .bist_row     (bist_row),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bist_rdata)
  );

  pyu_part_reqq u_reqq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_accept  (head_accept),
    .head_thread  (head_thread),
    .head_fetch   (head_fetch),
    .head_lines   (head_lines),
    .request_space(request_space),
    .access_valid (access_valid),
    .access_thread(access_thread),
    .access_slot  (access_slot),
    .req_valid    (request_valid),
    .req_ready    (req_ready),
    .req_thread   (req_thread),
    .req_slot     (req_slot),
    .req_line     (req_line),
    .queue_empty  (request_empty)
  );

  pyu_part_bist #(
    .ROWS(ROWS)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_start (bist_start),
    .drain_idle (drain_idle),
    .bist_hold  (bist_hold),
    .bist_busy  (bist_busy),
    .bist_march (bist_march),
    .bist_write (bist_write),
    .bist_row   (bist_row),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

endmodule
