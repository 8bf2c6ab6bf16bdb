// Four-entry queue of yields from the core, taken at its head or past a held head.
module pyu_part_ingress
  import pyu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       core_yield_valid,
  output logic                       core_yield_ready,
  input  logic [THREAD_BITS-1:0]     core_yield_thread,
  input  logic [SLOTS-1:0]           core_yield_mask,
  input  logic [SLOTS-1:0]           core_yield_fetch,
  input  logic [SLOTS*LINE_BITS-1:0] core_yield_lines,
  input  logic                       core_yield_all,
  input  logic [PRIO_BITS-1:0]       core_yield_prio,
  input  logic [TIMEOUT_BITS-1:0]    core_yield_timeout,
  input  logic                       link_open,
  input  logic                       accept_open,
  input  logic                       fill_limit,
  input  logic [3:0]                 request_space,
  output logic                       head_accept,     // head taken, with its fetches
  output logic [THREAD_BITS-1:0]     head_thread,
  output logic [SLOTS-1:0]           head_fetch,
  output logic [SLOTS*LINE_BITS-1:0] head_lines,
  output logic                       taken,           // head or bypass taken
  output logic [THREAD_BITS-1:0]     taken_thread,
  output logic [SLOTS-1:0]           taken_mask,
  output logic [SLOTS-1:0]           taken_fetch,
  output logic                       taken_all,
  output logic [PRIO_BITS-1:0]       taken_prio,
  output logic [TIMEOUT_BITS-1:0]    taken_timeout
);

  localparam int WAIT_BITS  = THREAD_BITS + SLOTS + 1 + PRIO_BITS + TIMEOUT_BITS;
  localparam int ENTRY_BITS = WAIT_BITS + SLOTS + SLOTS * LINE_BITS;
  localparam int COUNT_BITS = $clog2(YIELD_DEPTH + 1);

  logic                   push;
  logic                   head_valid;
  logic                   head_free;
  logic                   bypass_accept;
  logic [COUNT_BITS-1:0]  count_q;
  logic [COUNT_BITS-1:0]  count_next;
  logic [COUNT_BITS-1:0]  count_kept;
  logic [COUNT_BITS-1:0]  count_pushed;
  logic                   ready_kept;
  logic                   ready_pushed;
  logic [COUNT_BITS-1:0]  push_index;
  logic [ENTRY_BITS-1:0]  entry_in;
  logic [ENTRY_BITS-1:0]  entry_q [YIELD_DEPTH];
  logic [WAIT_BITS-1:0]   wait_q [YIELD_DEPTH];
  logic [SLOTS-1:0]       fetch_q [YIELD_DEPTH];
  logic [YIELD_DEPTH-1:0] bypass_entry;
  logic [YIELD_DEPTH-2:0] remove;          // the last entry never shifts
  logic [WAIT_BITS-1:0]   head_wait;
  logic [WAIT_BITS-1:0]   bypass_wait;
  logic [2:0]             fetch_count;

  assign push     = core_yield_valid & core_yield_ready;
  assign entry_in = {core_yield_thread, core_yield_mask, core_yield_all, core_yield_prio, core_yield_timeout,
                     core_yield_fetch, core_yield_lines};

  // ENTRIES
  // Entry 0 is the head, so its fields leave a register with no select. A
  // take shifts every entry behind the taken one down by one, and a push
  // writes the first free entry after that shift.
  assign push_index = count_q - COUNT_BITS'(taken);

  for (genvar e = 0; e < YIELD_DEPTH; e++) begin : g_entry
    logic                  write;
    logic                  shift;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value_q;

    assign write = push & (push_index == COUNT_BITS'(e));

    pyu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write | shift),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    if (e < YIELD_DEPTH - 1) begin : g_shift
      assign shift = (|remove[e:0]) & (count_q > COUNT_BITS'(e + 1));

      // A write and a shift never meet in one entry, so the data select uses
      // the shift and keeps the late yield valid off its wide fanout.
      always_ff @(posedge entry_clk) begin
        value_q <= shift ? entry_q[e + 1] : entry_in;
      end
    end else begin : g_last
      assign shift = 1'b0;

      always_ff @(posedge entry_clk) begin
        value_q <= entry_in;
      end
    end

    assign entry_q[e]              = value_q;
    assign {wait_q[e], fetch_q[e]} = value_q[ENTRY_BITS-1:SLOTS*LINE_BITS];
  end

  assign head_wait   = wait_q[0];
  assign head_thread = head_wait[WAIT_BITS-1 -: THREAD_BITS];
  assign head_fetch  = fetch_q[0];
  assign head_lines  = entry_q[0][SLOTS*LINE_BITS-1:0];

  // HEAD ACCEPT
  // The head waits while a slot that it fetches has three fills in flight,
  // while the request queue has no room for all of its fetches, and from
  // the start of a memory test until its end.
  assign fetch_count = 3'(head_fetch[0]) + 3'(head_fetch[1]) + 3'(head_fetch[2]) + 3'(head_fetch[3]);
  assign head_valid  = count_q != '0;
  assign head_free   = ~fill_limit & (request_space >= 4'(fetch_count));
  assign head_accept = head_valid & accept_open & head_free;

  // BYPASS OF A HELD HEAD
  // A yield that fetches nothing needs no request room and no fill, so only
  // the memory test holds it. Yields that fetch stay in order behind the head.
  always_comb begin
    bypass_entry = '0;
    for (int e = YIELD_DEPTH - 1; e > 0; e--) begin
      if (fetch_q[e] == '0 && count_q > COUNT_BITS'(e)) begin
        bypass_entry    = '0;
        bypass_entry[e] = 1'b1;
      end
    end
  end

  assign bypass_accept = accept_open & ~head_accept & (|bypass_entry);
  assign taken         = head_accept | bypass_accept;
  assign remove        = head_accept ? (YIELD_DEPTH-1)'(1)
                                     : bypass_entry[YIELD_DEPTH-2:0] & {(YIELD_DEPTH-1){bypass_accept}};

  // TAKEN YIELD
  // The bypass entry is chosen from registers alone, so only the last select
  // waits for the head's holds, which arrive late from the fill tracker.
  always_comb begin
    bypass_wait = '0;
    for (int e = 1; e < YIELD_DEPTH; e++) begin
      bypass_wait |= {WAIT_BITS{bypass_entry[e]}} & wait_q[e];
    end
  end

  assign {taken_thread, taken_mask, taken_all, taken_prio, taken_timeout} = head_free ? head_wait : bypass_wait;
  assign taken_fetch = head_free ? head_fetch : '0;

  // COUNT AND READY
  // Both counts are formed before the accept is known, so the valid input passes one
  // multiplexer on its way to the ready register and not the count's adder.
  assign count_kept   = count_q - COUNT_BITS'(taken);
  assign count_pushed = count_kept + COUNT_BITS'(1);
  assign count_next   = push ? count_pushed : count_kept;
  assign ready_kept   = link_open & (count_kept != COUNT_BITS'(YIELD_DEPTH));
  assign ready_pushed = link_open & (count_pushed != COUNT_BITS'(YIELD_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q          <= '0;
      core_yield_ready <= 1'b0;
    end else begin
      count_q          <= count_next;
      core_yield_ready <= push ? ready_pushed : ready_kept;
    end
  end

endmodule
