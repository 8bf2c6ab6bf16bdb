// Four-entry queue of yields from the core, accepted at its head.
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
  output logic                       head_accept,
  output logic [THREAD_BITS-1:0]     head_thread,
  output logic [SLOTS-1:0]           head_mask,
  output logic [SLOTS-1:0]           head_fetch,
  output logic [SLOTS*LINE_BITS-1:0] head_lines,
  output logic                       head_all,
  output logic [PRIO_BITS-1:0]       head_prio,
  output logic [TIMEOUT_BITS-1:0]    head_timeout
);

  localparam int ENTRY_BITS = THREAD_BITS + 2 * SLOTS + SLOTS * LINE_BITS + 1 + PRIO_BITS + TIMEOUT_BITS;
  localparam int COUNT_BITS = $clog2(YIELD_DEPTH + 1);

  logic                  push;
  logic                  head_valid;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] push_index;
  logic [ENTRY_BITS-1:0] entry_in;
  logic [ENTRY_BITS-1:0] entry_q [YIELD_DEPTH];
  logic [2:0]            fetch_count;

  assign push     = core_yield_valid & core_yield_ready;
  assign entry_in = {core_yield_thread, core_yield_mask, core_yield_fetch, core_yield_lines,
                     core_yield_all, core_yield_prio, core_yield_timeout};

  // ENTRIES
  // Entry 0 is the head, so its fields leave a register with no select. An
  // accept shifts every entry down by one, and a push writes the first free
  // entry after that shift.
  assign push_index = count_q - COUNT_BITS'(head_accept);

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
      assign shift = head_accept & (count_q > COUNT_BITS'(e + 1));

      always_ff @(posedge entry_clk) begin
        value_q <= write ? entry_in : entry_q[e + 1];
      end
    end else begin : g_last
      assign shift = 1'b0;

      always_ff @(posedge entry_clk) begin
        value_q <= entry_in;
      end
    end

    assign entry_q[e] = value_q;
  end

  assign {head_thread, head_mask, head_fetch, head_lines, head_all, head_prio, head_timeout} = entry_q[0];

  // HEAD ACCEPT
  // The head waits while a slot that it fetches has three fills in flight,
  // while the request queue has no room for all of its fetches, and from
  // the start of a memory test until its end.
  assign fetch_count = 3'(head_fetch[0]) + 3'(head_fetch[1]) + 3'(head_fetch[2]) + 3'(head_fetch[3]);
  assign head_valid  = count_q != '0;
  assign head_accept = head_valid & accept_open & ~fill_limit & (request_space >= 4'(fetch_count));

  // COUNT AND READY
  assign count_next = count_q + COUNT_BITS'(push) - COUNT_BITS'(head_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q          <= '0;
      core_yield_ready <= 1'b0;
    end else begin
      count_q          <= count_next;
      core_yield_ready <= link_open & (count_next != COUNT_BITS'(YIELD_DEPTH));
    end
  end

endmodule
