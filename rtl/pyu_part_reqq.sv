// Queue of line requests to the top and the request output register.
module pyu_part_reqq
  import pyu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            head_accept,
  input  logic [THREAD_BITS-1:0]          head_thread,
  input  logic [SLOTS-1:0]                head_fetch,
  input  logic [SLOTS*LINE_BITS-1:0]      head_lines,
  output logic [3:0]                      request_space,
  input  logic [LS_DEPTH-1:0]             access_valid,
  input  logic [LS_DEPTH*THREAD_BITS-1:0] access_thread,
  input  logic [LS_DEPTH*SLOT_BITS-1:0]   access_slot,
  output logic                            req_valid,
  input  logic                            req_ready,
  output logic [THREAD_BITS-1:0]          req_thread,
  output logic [SLOT_BITS-1:0]            req_slot,
  output logic [LINE_BITS-1:0]            req_line,
  output logic                            queue_empty
);

  localparam int ENTRY_BITS = THREAD_BITS + SLOT_BITS + LINE_BITS;
  localparam int INDEX_BITS = $clog2(REQ_DEPTH);

  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [INDEX_BITS:0]   count_q;
  logic [INDEX_BITS-1:0] slot_offset [SLOTS];
  logic [2:0]            fetch_count;
  logic [ENTRY_BITS-1:0] entry_q [REQ_DEPTH];
  logic [THREAD_BITS-1:0] head_request_thread;
  logic [SLOT_BITS-1:0]   head_request_slot;
  logic [LINE_BITS-1:0]   head_request_line;
  logic                   head_request_valid;
  logic                   access_conflict;
  logic                   issue;
  logic                   load;

  // PUSH POSITIONS
  // Fetched slots take consecutive entries in slot order.
  always_comb begin
    fetch_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_offset[s] = write_index_q + INDEX_BITS'(fetch_count);
      fetch_count    = fetch_count + 3'(head_fetch[s]);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < REQ_DEPTH; e++) begin : g_entry
    logic                  write;
    logic [ENTRY_BITS-1:0] entry_in;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value_q;

    always_comb begin
      write    = 1'b0;
      entry_in = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (head_fetch[s] && slot_offset[s] == INDEX_BITS'(e)) begin
          write    = head_accept;
          entry_in = {head_thread, SLOT_BITS'(s), head_lines[s*LINE_BITS +: LINE_BITS]};
        end
      end
    end

    pyu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= entry_in;
    end

    assign entry_q[e] = value_q;
  end

  // HEAD REQUEST
  // A load or store still queued for the same slot must reach its bank
  // before any beat of the new line, so the request waits for it.
  assign {head_request_thread, head_request_slot, head_request_line} = entry_q[read_index_q];
  assign head_request_valid = count_q != '0;

  always_comb begin
    access_conflict = 1'b0;
    for (int a = 0; a < LS_DEPTH; a++) begin
      if (access_valid[a]
          && access_thread[a*THREAD_BITS +: THREAD_BITS] == head_request_thread
          && access_slot[a*SLOT_BITS +: SLOT_BITS] == head_request_slot) begin
        access_conflict = 1'b1;
      end
    end
  end

  assign load  = ~req_valid | req_ready;
  assign issue = load & head_request_valid & ~access_conflict;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      write_index_q <= write_index_q + (head_accept ? INDEX_BITS'(fetch_count) : '0);
      read_index_q  <= read_index_q + INDEX_BITS'(issue);
      count_q       <= count_q + (head_accept ? (INDEX_BITS+1)'(fetch_count) : '0) - (INDEX_BITS+1)'(issue);
    end
  end

  assign request_space = 4'(REQ_DEPTH) - 4'(count_q);
  assign queue_empty   = (count_q == '0) & ~req_valid;

  // REQUEST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      req_thread <= '0;
      req_slot   <= '0;
      req_line   <= '0;
    end else if (load) begin
      req_valid  <= issue;
      req_thread <= issue ? head_request_thread : '0;
      req_slot   <= issue ? head_request_slot : '0;
      req_line   <= issue ? head_request_line : '0;
    end
  end

endmodule
