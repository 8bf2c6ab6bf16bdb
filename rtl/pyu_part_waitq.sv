// Wait state and timeout of every parked thread, and its wake.
module pyu_part_waitq
  import pyu_pkg::*;
#(
  parameter int THREADS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         cfg_tick,
  input  logic                         head_accept,
  input  logic [THREAD_BITS-1:0]       head_thread,
  input  logic [SLOTS-1:0]             head_mask,
  input  logic [SLOTS-1:0]             head_fetch,
  input  logic                         head_all,
  input  logic [PRIO_BITS-1:0]         head_prio,
  input  logic [TIMEOUT_BITS-1:0]      head_timeout,
  input  logic [THREADS*SLOTS-1:0]     slot_landed,
  input  logic [THREADS*SLOTS-1:0]     slot_error,
  output logic [THREADS-1:0]           wake,
  output logic [THREADS*PRIO_BITS-1:0] thread_prio,
  output logic [THREADS*2-1:0]         thread_cause,
  output logic [THREADS*SLOTS-1:0]     thread_landed,
  output logic [THREADS*SLOTS-1:0]     thread_error
);

  logic             tick_q;
  logic [SLOTS-1:0] head_landed;
  logic             head_done;
  logic [1:0]       head_cause;

  // TICK INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= cfg_tick;
    end
  end

  // WAIT CONDITION OF THE HEAD YIELD
  // A slot that the head yield fetches is not landed from its accept on.
  always_comb begin
    head_landed = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (head_thread == THREAD_BITS'(t)) begin
        head_landed = slot_landed[t*SLOTS +: SLOTS] & ~head_fetch;
      end
    end
  end

  always_comb begin
    if (head_mask == '0) begin
      head_done  = 1'b1;
      head_cause = CAUSE_NO_WAIT;
    end else if (head_all) begin
      head_done  = (head_mask & ~head_landed) == '0;
      head_cause = CAUSE_ALL;
    end else begin
      head_done  = (head_mask & head_landed) != '0;
      head_cause = CAUSE_ANY;
    end
  end

  // PER-THREAD STATE
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic                    accept;
    logic                    parked_q;
    logic [SLOTS-1:0]        mask_q;
    logic                    all_q;
    logic [PRIO_BITS-1:0]    prio_q;
    logic                    timer_on_q;
    logic [TIMEOUT_BITS-1:0] timer_q;
    logic [SLOTS-1:0]        landed;
    logic [SLOTS-1:0]        error;
    logic                    landed_wake;
    logic                    timeout_wake;
    logic                    thread_wake;
    logic                    count_tick;
    logic                    state_enable;
    logic                    state_clk;
    logic                    snapshot_clk;
    logic [1:0]              cause_next;
    logic [SLOTS-1:0]        landed_next;
    logic [1:0]              cause_q;
    logic [SLOTS-1:0]        landed_q;
    logic [SLOTS-1:0]        error_q;

    assign accept = head_accept & (head_thread == THREAD_BITS'(t));
    assign landed = slot_landed[t*SLOTS +: SLOTS];
    assign error  = slot_error[t*SLOTS +: SLOTS];

    // wake
    assign landed_wake  = parked_q & (all_q ? ((mask_q & ~landed) == '0) : ((mask_q & landed) != '0));
    assign count_tick   = parked_q & timer_on_q & tick_q;
    assign timeout_wake = count_tick & (timer_q == TIMEOUT_BITS'(1));
    assign thread_wake  = accept ? head_done : (landed_wake | timeout_wake);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parked_q <= 1'b0;
        wake[t]  <= 1'b0;
      end else begin
        parked_q <= accept ? ~head_done : (parked_q & ~thread_wake);
        wake[t]  <= thread_wake;
      end
    end

    // wait fields and timer
    assign state_enable = accept | count_tick;

    pyu_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (state_enable),
      .test_enable(scan_en),
      .gclk       (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (accept) begin
        mask_q     <= head_mask;
        all_q      <= head_all;
        prio_q     <= head_prio;
        timer_on_q <= head_timeout != '0;
        timer_q    <= head_timeout;
      end else begin
        timer_q    <= timer_q - TIMEOUT_BITS'(1);
      end
    end

    // resume fields taken at the wake
    always_comb begin
      if (accept) begin
        cause_next  = head_cause;
        landed_next = head_mask & head_landed;
      end else if (landed_wake) begin
        cause_next  = all_q ? CAUSE_ALL : CAUSE_ANY;
        landed_next = mask_q & landed;
      end else begin
        cause_next  = CAUSE_TIMEOUT;
        landed_next = mask_q & landed;
      end
    end

    pyu_clock_gate u_snapshot_gate (
      .clk        (clk),
      .enable     (thread_wake),
      .test_enable(scan_en),
      .gclk       (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      cause_q  <= cause_next;
      landed_q <= landed_next;
      error_q  <= (accept ? head_mask : mask_q) & error;
    end

    assign thread_prio[t*PRIO_BITS +: PRIO_BITS] = prio_q;
    assign thread_cause[t*2 +: 2]                = cause_q;
    assign thread_landed[t*SLOTS +: SLOTS]       = landed_q;
    assign thread_error[t*SLOTS +: SLOTS]        = error_q;
  end

endmodule
