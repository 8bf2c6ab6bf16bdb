// Scratch banks in two pairs, with fill priority and the core's load and store port.
module pyu_part_banks
  import pyu_pkg::*;
#(
  parameter int ROWS = 256
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            fill_valid,
  input  logic [BEAT_DATA-1:0]            fill_data,
  input  logic                            beat_valid,
  input  logic                            beat_keep,
  input  logic [THREAD_BITS-1:0]          beat_thread,
  input  logic [SLOT_BITS-1:0]            beat_slot,
  input  logic [BEAT_BITS-1:0]            beat_index,
  input  logic                            beat_last,
  input  logic [RESP_BITS-1:0]            beat_resp,
  output logic [1:0]                      buffer_valid,
  output logic [2*THREAD_BITS-1:0]        buffer_thread,
  output logic [1:0]                      buffer_slot,
  output logic [1:0]                      buffer_last,
  output logic [1:0]                      write_valid,
  output logic [2*THREAD_BITS-1:0]        write_thread,
  output logic [1:0]                      write_slot,
  output logic [1:0]                      write_last,
  output logic [2*RESP_BITS-1:0]          write_resp,
  input  logic                            core_ls_valid,
  output logic                            core_ls_ready,
  input  logic                            core_ls_write,
  input  logic [LS_ADDR_BITS-1:0]         core_ls_addr,
  input  logic [WORD_BITS-1:0]            core_ls_wdata,
  output logic                            core_ls_rvalid,
  output logic [WORD_BITS-1:0]            core_ls_rdata,
  input  logic                            link_open,
  output logic [LS_DEPTH-1:0]             access_valid,
  output logic [LS_DEPTH*THREAD_BITS-1:0] access_thread,
  output logic [LS_DEPTH*SLOT_BITS-1:0]   access_slot,
  output logic                            datapath_idle,
  input  logic                            bist_march,
  input  logic                            bist_write,
  input  logic [$clog2(ROWS)-1:0]         bist_row,
  input  logic [WORD_BITS-1:0]            bist_wdata,
  output logic [4*WORD_BITS-1:0]          bist_rdata
);

  localparam int ROW_BITS    = $clog2(ROWS);
  localparam int ROW_THREAD  = ROW_BITS - 1 - BEAT_BITS;   // thread bits in a row
  localparam int ACCESS_BITS = 1 + LS_ADDR_BITS + WORD_BITS;

  // FILL DATA INPUT REGISTER
  logic                 data_clk;
  logic [BEAT_DATA-1:0] data_q;

  pyu_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= fill_data;
  end

  logic [ROW_BITS-1:0] beat_row;

  assign beat_row = {beat_thread[ROW_THREAD-1:0], beat_slot[0], beat_index};

  // LOAD AND STORE QUEUE
  logic                   access_push;
  logic                   access_pop;
  logic                   access_write_index_q;
  logic                   access_read_index_q;
  logic [1:0]             access_count_q;
  logic [1:0]             access_count_next;
  logic [1:0]             access_count_kept;
  logic [1:0]             access_count_pushed;
  logic                   access_ready_kept;
  logic                   access_ready_pushed;
  logic [ACCESS_BITS-1:0] access_q [LS_DEPTH];
  logic                   head_valid;
  logic                   head_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LS_ADDR_BITS-1:0] head_addr;   // at 16 threads or fewer the top thread bit selects no row
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]   head_wdata;
  logic                   head_pair;
  logic                   head_half;
  logic [ROW_BITS-1:0]    head_row;

  assign access_push = core_ls_valid & core_ls_ready;

  for (genvar e = 0; e < LS_DEPTH; e++) begin : g_access
    logic                   entry_clk;
    logic                   entry_valid;
    logic [ACCESS_BITS-1:0] value_q;

    pyu_clock_gate u_gate (
      .clk        (clk),
      .enable     (access_push && access_write_index_q == 1'(e)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= {core_ls_write, core_ls_addr, core_ls_wdata};
    end

    assign access_q[e] = value_q;

    // Entry e is occupied when the count reaches past it from the read index.
    assign entry_valid = (access_count_q == 2'd2) || (access_count_q == 2'd1 && access_read_index_q == 1'(e));
    assign access_valid[e] = entry_valid;
    assign access_thread[e*THREAD_BITS +: THREAD_BITS] = access_q[e][WORD_BITS + 5 +: THREAD_BITS];
    assign access_slot[e*SLOT_BITS +: SLOT_BITS]       = access_q[e][WORD_BITS + 3 +: SLOT_BITS];
  end

  assign {head_write, head_addr, head_wdata} = access_q[access_read_index_q];
  assign head_valid = access_count_q != '0;
  assign head_pair  = head_addr[4];
  assign head_half  = head_addr[0];
  assign head_row   = {head_addr[5 +: ROW_THREAD], head_addr[3], head_addr[2:1]};

  // As at the yield link, both counts are formed before the accept is known.
  assign access_count_kept   = access_count_q - 2'(access_pop);
  assign access_count_pushed = access_count_kept + 2'd1;
  assign access_count_next   = access_push ? access_count_pushed : access_count_kept;
  assign access_ready_kept   = link_open & (access_count_kept != 2'(LS_DEPTH));
  assign access_ready_pushed = link_open & (access_count_pushed != 2'(LS_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write_index_q <= 1'b0;
      access_read_index_q  <= 1'b0;
      access_count_q       <= '0;
      core_ls_ready        <= 1'b0;
    end else begin
      access_write_index_q <= access_write_index_q ^ access_push;
      access_read_index_q  <= access_read_index_q ^ access_pop;
      access_count_q       <= access_count_next;
      core_ls_ready        <= access_push ? access_ready_pushed : access_ready_kept;
    end
  end

  // PAIR ARBITRATION AND BANKS
  // A buffered beat is always written first. A load or store takes the pair
  // only while its buffer is empty, and a beat that arrives in that cycle is
  // buffered, so every beat is written at most one cycle late.
  logic [1:0]           access_grant;
  logic [WORD_BITS-1:0] bank_rdata [4];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic                   beat_here;
    logic                   keep_here;
    logic                   direct;
    logic                   capture;
    logic                   buffer_clk;
    logic                   valid_q;
    logic [BEAT_DATA-1:0]   buffer_data_q;
    logic [ROW_BITS-1:0]    buffer_row_q;
    logic [THREAD_BITS-1:0] buffer_thread_q;
    logic                   buffer_slot_q;
    logic                   buffer_last_q;
    logic [RESP_BITS-1:0]   buffer_resp_q;

    assign beat_here       = beat_valid & (beat_slot[1] == 1'(p));
    assign keep_here       = beat_keep & (beat_slot[1] == 1'(p));
    assign access_grant[p] = head_valid & (head_pair == 1'(p)) & ~valid_q & ~bist_march;
    assign direct          = beat_here & ~valid_q & ~access_grant[p];
    assign capture         = keep_here & (valid_q | access_grant[p]);

    // beat buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= capture;
      end
    end

    pyu_clock_gate u_buffer_gate (
      .clk        (clk),
      .enable     (capture),
      .test_enable(scan_en),
      .gclk       (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_data_q   <= data_q;
      buffer_row_q    <= beat_row;
      buffer_thread_q <= beat_thread;
      buffer_slot_q   <= beat_slot[0];
      buffer_last_q   <= beat_last;
      buffer_resp_q   <= beat_resp;
    end

    assign buffer_valid[p]                              = valid_q;
    assign buffer_thread[p*THREAD_BITS +: THREAD_BITS]  = buffer_thread_q;
    assign buffer_slot[p]                               = buffer_slot_q;
    assign buffer_last[p]                               = buffer_last_q;

    // Dropped beats are reported as direct writes too. The tracker ignores a
    // write to a slot with no fill in flight, which keeps the slot count
    // lookup out of the wake path.
    assign write_valid[p]                             = valid_q | direct;
    assign write_thread[p*THREAD_BITS +: THREAD_BITS] = valid_q ? buffer_thread_q : beat_thread;
    assign write_slot[p]                              = valid_q ? buffer_slot_q : beat_slot[0];
    assign write_last[p]                              = valid_q ? buffer_last_q : beat_last;
    assign write_resp[p*RESP_BITS +: RESP_BITS]       = valid_q ? buffer_resp_q : beat_resp;

    // banks of the pair
    for (genvar h = 0; h < 2; h++) begin : g_bank
      logic                 enable;
      logic                 write;
      logic [ROW_BITS-1:0]  row;
      logic [WORD_BITS-1:0] wdata;

      always_comb begin
        if (bist_march) begin
          enable = 1'b1;
          write  = bist_write;
          row    = bist_row;
          wdata  = bist_wdata;
        end else if (valid_q) begin
          enable = 1'b1;
          write  = 1'b1;
          row    = buffer_row_q;
          wdata  = buffer_data_q[h*WORD_BITS +: WORD_BITS];
        end else if (access_grant[p]) begin
          enable = head_half == 1'(h);
          write  = head_write;
          row    = head_row;
          wdata  = head_wdata;
        end else begin
          enable = keep_here;
          write  = 1'b1;
          row    = beat_row;
          wdata  = data_q[h*WORD_BITS +: WORD_BITS];
        end
      end

      pyu_sram #(
        .ROWS(ROWS)
      ) u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .row        (row),
        .wdata      (wdata),
        .rdata      (bank_rdata[2*p+h]),
        .test_enable(scan_en)
      );

      assign bist_rdata[(2*p+h)*WORD_BITS +: WORD_BITS] = bank_rdata[2*p+h];
    end
  end

  assign access_pop = |access_grant;

  // LOAD RETURN
  logic       read_q;
  logic [1:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q         <= 1'b0;
      read_bank_q    <= '0;
      core_ls_rvalid <= 1'b0;
      core_ls_rdata  <= '0;
    end else begin
      read_q         <= access_pop & ~head_write;
      read_bank_q    <= {head_pair, head_half};
      core_ls_rvalid <= read_q;
      core_ls_rdata  <= read_q ? bank_rdata[read_bank_q] : '0;
    end
  end

  assign datapath_idle = (access_count_q == '0) & ~read_q & (buffer_valid == '0);

endmodule
