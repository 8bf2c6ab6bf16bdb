// Four-entry queue of yields from the core, parked in order and held only for their fetches.
module pyu_part_ingress
  import pyu_pkg::*;
#(
  parameter int THREADS = 32
) (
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
  output logic                       head_accept,     // head's fetches counted and queued
  output logic [THREAD_BITS-1:0]     head_thread,
  output logic [SLOTS-1:0]           head_fetch,
  output logic [SLOTS*LINE_BITS-1:0] head_lines,
  output logic                       taken,           // oldest unparked yield parked
  output logic [THREAD_BITS-1:0]     taken_thread,
  output logic [SLOTS-1:0]           taken_mask,
  output logic [SLOTS-1:0]           taken_fetch,
  output logic                       taken_all,
  output logic [PRIO_BITS-1:0]       taken_prio,
  output logic [TIMEOUT_BITS-1:0]    taken_timeout,
  output logic [THREADS*SLOTS-1:0]   fetch_pending    // fetched by a queued yield, not yet counted
);

  localparam int WAIT_BITS  = THREAD_BITS + SLOTS + 1 + PRIO_BITS + TIMEOUT_BITS;
  localparam int ENTRY_BITS = WAIT_BITS + SLOTS + SLOTS * LINE_BITS;
  localparam int COUNT_BITS = $clog2(YIELD_DEPTH + 1);

  logic                   push;
  logic                   removed;
  logic                   head_valid;
  logic                   head_parked;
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
  logic [YIELD_DEPTH-1:0] valid;
  logic [YIELD_DEPTH-1:0] parked_q;
  logic [YIELD_DEPTH-1:0] parked_set;
  logic [YIELD_DEPTH-1:0] parked_next;
  logic [YIELD_DEPTH-1:0] park_entry;
  logic [YIELD_DEPTH-1:0] bypass_entry;
  logic [YIELD_DEPTH-2:0] remove;          // the last entry never shifts
  logic [YIELD_DEPTH-1:0] shift;
  logic [2:0]             fetch_count;

  assign push     = core_yield_valid & core_yield_ready;
  assign entry_in = {core_yield_thread, core_yield_mask, core_yield_all, core_yield_prio, core_yield_timeout,
                     core_yield_fetch, core_yield_lines};

  // ENTRIES
  // Entry 0 is the head, so its fields leave a register with no select. A
  // removal shifts every entry behind the removed one down by one, and a push
  // writes the first free entry after that shift.
  assign push_index = count_q - COUNT_BITS'(removed);

  for (genvar e = 0; e < YIELD_DEPTH; e++) begin : g_entry
    logic                  write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value_q;

    assign write    = push & (push_index == COUNT_BITS'(e));
    assign valid[e] = count_q > COUNT_BITS'(e);

    pyu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write | shift[e]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    if (e < YIELD_DEPTH - 1) begin : g_shift
      assign shift[e] = (|remove[e:0]) & (count_q > COUNT_BITS'(e + 1));

      // A write and a shift never meet in one entry, so the data select uses
      // the shift and keeps the late yield valid off its wide fanout.
      always_ff @(posedge entry_clk) begin
        value_q <= shift[e] ? entry_q[e + 1] : entry_in;
      end
    end else begin : g_last
      assign shift[e] = 1'b0;

      always_ff @(posedge entry_clk) begin
        value_q <= entry_in;
      end
    end

    assign entry_q[e]              = value_q;
    assign {wait_q[e], fetch_q[e]} = value_q[ENTRY_BITS-1:SLOTS*LINE_BITS];
  end

  assign head_thread = wait_q[0][WAIT_BITS-1 -: THREAD_BITS];
  assign head_fetch  = fetch_q[0];
  assign head_lines  = entry_q[0][SLOTS*LINE_BITS-1:0];

  // PARKING
  // Parked entries form a prefix of the queue, so the oldest unparked entry
  // is the one after the last parked one. Its select comes from registers
  // alone and never waits for the head's holds.
  always_comb begin
    park_entry = '0;
    for (int e = 0; e < YIELD_DEPTH; e++) begin
      if (valid[e] && !parked_q[e] && (e == 0 || parked_q[e - 1])) begin
        park_entry[e] = 1'b1;
      end
    end
  end

  assign taken = |park_entry;

  always_comb begin
    {taken_thread, taken_mask, taken_all, taken_prio, taken_timeout} = '0;
    taken_fetch = '0;
    for (int e = 0; e < YIELD_DEPTH; e++) begin
      if (park_entry[e]) begin
        {taken_thread, taken_mask, taken_all, taken_prio, taken_timeout} = wait_q[e];
        taken_fetch = fetch_q[e];
      end
    end
  end

  // FETCHES NOT YET COUNTED
  // A queued yield's fetched slots stay unlanded until the head takes its
  // fetches and raises their counts, in the same cycle as the entry leaves.
  always_comb begin
    fetch_pending = '0;
    for (int e = 0; e < YIELD_DEPTH; e++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (valid[e] && wait_q[e][WAIT_BITS-1 -: THREAD_BITS] == THREAD_BITS'(t)) begin
          fetch_pending[t*SLOTS +: SLOTS] |= fetch_q[e];
        end
      end
    end
  end

  // HEAD FETCHES
  // The head's fetches wait while a slot that it fetches has three fills in
  // flight, while the request queue has no room for all of them, and for the
  // end of a memory test.
  assign fetch_count = 3'(head_fetch[0]) + 3'(head_fetch[1]) + 3'(head_fetch[2]) + 3'(head_fetch[3]);
  assign head_valid  = valid[0];
  assign head_parked = parked_q[0] | park_entry[0];
  assign head_free   = ~fill_limit & (request_space >= 4'(fetch_count));
  assign head_accept = head_valid & head_parked & head_free & accept_open;

  // REMOVAL OF A PARKED YIELD WITHOUT FETCHES
  // When the head stays, the oldest parked entry behind it that fetches
  // nothing leaves instead, so that a held head does not fill the queue.
  always_comb begin
    bypass_entry = '0;
    for (int e = YIELD_DEPTH - 1; e > 0; e--) begin
      if (valid[e] && fetch_q[e] == '0 && (parked_q[e] || park_entry[e])) begin
        bypass_entry    = '0;
        bypass_entry[e] = 1'b1;
      end
    end
  end

  assign bypass_accept = ~head_accept & (|bypass_entry);
  assign removed       = head_accept | bypass_accept;
  assign remove        = head_accept ? (YIELD_DEPTH-1)'(1)
                                     : bypass_entry[YIELD_DEPTH-2:0] & {(YIELD_DEPTH-1){bypass_accept}};

  // PARKED MARKS
  // Marks shift with their entries, and a pushed entry is never parked.
  assign parked_set = parked_q | park_entry;

  always_comb begin
    for (int e = 0; e < YIELD_DEPTH - 1; e++) begin
      parked_next[e] = (shift[e] ? parked_set[e + 1] : parked_set[e]) & (count_kept > COUNT_BITS'(e));
    end
    parked_next[YIELD_DEPTH-1] = parked_set[YIELD_DEPTH-1] & (count_kept == COUNT_BITS'(YIELD_DEPTH));
  end

  // COUNT AND READY
  // Both counts are formed before the accept is known, so the valid input passes one
  // multiplexer on its way to the ready register and not the count's adder.
  assign count_kept   = count_q - COUNT_BITS'(removed);
  assign count_pushed = count_kept + COUNT_BITS'(1);
  assign count_next   = push ? count_pushed : count_kept;
  assign ready_kept   = link_open & (count_kept != COUNT_BITS'(YIELD_DEPTH));
  assign ready_pushed = link_open & (count_pushed != COUNT_BITS'(YIELD_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q          <= '0;
      parked_q         <= '0;
      core_yield_ready <= 1'b0;
    end else begin
      count_q          <= count_next;
      parked_q         <= parked_next;
      core_yield_ready <= push ? ready_pushed : ready_kept;
    end
  end

endmodule
