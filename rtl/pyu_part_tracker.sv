// Fills in flight, beat position and error bit of every scratch slot.
module pyu_part_tracker
  import pyu_pkg::*;
#(
  parameter int THREADS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     fill_valid,
  input  logic [THREAD_BITS-1:0]   fill_thread,
  input  logic [SLOT_BITS-1:0]     fill_slot,
  input  logic                     fill_last,
  input  logic [RESP_BITS-1:0]     fill_resp,
  output logic                     beat_valid,
  output logic                     beat_keep,
  output logic [THREAD_BITS-1:0]   beat_thread,
  output logic [SLOT_BITS-1:0]     beat_slot,
  output logic [BEAT_BITS-1:0]     beat_index,
  output logic                     beat_last,
  output logic [RESP_BITS-1:0]     beat_resp,
  input  logic [1:0]               buffer_valid,
  input  logic [2*THREAD_BITS-1:0] buffer_thread,
  input  logic [1:0]               buffer_slot,
  input  logic [1:0]               buffer_last,
  input  logic [1:0]               write_valid,
  input  logic [2*THREAD_BITS-1:0] write_thread,
  input  logic [1:0]               write_slot,
  input  logic [1:0]               write_last,
  input  logic [2*RESP_BITS-1:0]   write_resp,
  input  logic                     head_accept,
  input  logic [THREAD_BITS-1:0]   head_thread,
  input  logic [SLOTS-1:0]         head_fetch,
  input  logic [THREADS*SLOTS-1:0] fetch_pending,
  output logic                     fill_limit,
  output logic [THREADS*SLOTS-1:0] slot_landed,
  output logic [THREADS*SLOTS-1:0] slot_error,
  output logic                     fills_idle,
  output logic                     stat_drop
);

  localparam int SLOT_COUNT = THREADS * SLOTS;

  // FILL INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_thread <= fill_thread;
    beat_slot   <= fill_slot;
    beat_last   <= fill_last;
    beat_resp   <= fill_resp;
  end

  // PER-SLOT STATE
  logic [SLOT_COUNT-1:0] beat_here;
  logic [SLOT_COUNT-1:0] keep;
  logic [SLOT_COUNT-1:0] count_zero;
  logic [SLOT_COUNT-1:0] count_full;
  logic [BEAT_BITS-1:0]  position [SLOT_COUNT];

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int K = t * SLOTS + s;
      localparam int P = s / 2;

      logic [1:0]           count_q;
      logic [BEAT_BITS-1:0] beat_q;
      logic                 error_q;
      logic                 pending_last;
      logic                 written;
      logic                 decrement;
      logic                 increment;
      logic                 error_set;

      // beat in the input register
      // A last beat still in the pair buffer has not yet counted down, so a
      // further beat for the slot is judged against the count after it.
      assign beat_here[K]  = beat_valid & (beat_thread == THREAD_BITS'(t)) & (beat_slot == SLOT_BITS'(s));
      assign pending_last  = buffer_valid[P] & buffer_last[P]
                             & (buffer_thread[P*THREAD_BITS +: THREAD_BITS] == THREAD_BITS'(t))
                             & (buffer_slot[P] == 1'(s % 2));
      assign count_zero[K] = count_q == 2'd0;
      assign count_full[K] = count_q == 2'(MAX_FILLS);
      assign keep[K]       = ~count_zero[K] & ~(pending_last & (count_q == 2'd1));
      assign position[K]   = beat_q;

      // beat written to the bank
      // A dropped beat can show as written, and the count guard ignores it.
      assign written   = write_valid[P]
                         & (write_thread[P*THREAD_BITS +: THREAD_BITS] == THREAD_BITS'(t))
                         & (write_slot[P] == 1'(s % 2))
                         & ~count_zero[K];
      assign decrement = written & write_last[P];
      assign error_set = written & (write_resp[P*RESP_BITS +: RESP_BITS] != '0);
      assign increment = head_accept & (head_thread == THREAD_BITS'(t)) & head_fetch[s];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count_q <= '0;
          beat_q  <= '0;
          error_q <= 1'b0;
        end else begin
          count_q <= count_q + 2'(increment) - 2'(decrement);
          if (beat_here[K] && keep[K]) begin
            beat_q <= beat_last ? '0 : beat_q + 1'b1;
          end
          error_q <= (error_q & ~increment) | error_set;
        end
      end

      // A parked yield's fetch that the yield queue still holds counts as a
      // fill in flight, although its count has not been raised.
      assign slot_landed[K] = ~fetch_pending[K] & (count_zero[K] | ((count_q == 2'd1) & decrement));
      assign slot_error[K]  = (error_q & ~increment) | error_set;
    end
  end

  // BEAT LOOKUP
  always_comb begin
    beat_keep  = 1'b0;
    beat_index = '0;
    for (int k = 0; k < SLOT_COUNT; k++) begin
      beat_keep  |= beat_here[k] & keep[k];
      beat_index |= {BEAT_BITS{beat_here[k]}} & position[k];
    end
  end

  // FOURTH FILL HOLD
  always_comb begin
    fill_limit = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (head_thread == THREAD_BITS'(t) && head_fetch[s] && count_full[t*SLOTS+s]) begin
          fill_limit = 1'b1;
        end
      end
    end
  end

  assign fills_idle = &count_zero;

  // DROP COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_drop <= 1'b0;
    end else begin
      stat_drop <= beat_valid & ~beat_keep;
    end
  end

endmodule
