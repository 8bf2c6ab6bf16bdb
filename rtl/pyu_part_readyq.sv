// Ready threads ordered by class and, within a class, by age.
module pyu_part_readyq
  import pyu_pkg::*;
#(
  parameter int THREADS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [THREADS-1:0]           insert,
  input  logic [THREADS*PRIO_BITS-1:0] thread_prio,
  input  logic [THREADS-1:0]           exclude,
  input  logic [THREADS-1:0]           remove,
  output logic                         pick_valid,
  output logic [THREADS-1:0]           pick
);

  localparam int PAIRS = THREADS * (THREADS - 1) / 2;

  // Bit of the triangular order matrix for threads i < j.
  function automatic int pair_index(int i, int j);
    return i * (2 * THREADS - i - 1) / 2 + (j - i - 1);
  endfunction

  logic [THREADS-1:0] ready_q;
  logic [PAIRS-1:0]   first_q;            // set when the lower thread of the pair goes first
  logic [THREADS-1:0] ahead [THREADS];    // ahead[i][j]: thread j goes before thread i
  logic [THREADS-1:0] available;

  // READY BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= (ready_q & ~remove) | insert;
    end
  end

  // ORDER MATRIX
  // A thread goes before another of a lower class, and before one of its own
  // class that became ready later or together with a higher number. A class
  // does not change while its thread is ready, so the order is settled when
  // the later thread of a pair enters. Only pairs that are both ready are
  // read, and the later insertion always writes the pair, so the matrix needs
  // no reset.
  for (genvar i = 0; i < THREADS; i++) begin : g_row
    for (genvar j = i + 1; j < THREADS; j++) begin : g_col
      localparam int K = pair_index(i, j);

      logic [PRIO_BITS-1:0] class_i;
      logic [PRIO_BITS-1:0] class_j;

      assign class_i = thread_prio[i*PRIO_BITS +: PRIO_BITS];
      assign class_j = thread_prio[j*PRIO_BITS +: PRIO_BITS];

      always_ff @(posedge clk) begin
        if (insert[j]) begin
          first_q[K] <= class_i >= class_j;
        end else if (insert[i]) begin
          first_q[K] <= class_i > class_j;
        end
      end

      assign ahead[i][j] = ~first_q[K];
      assign ahead[j][i] = first_q[K];
    end
    assign ahead[i][i] = 1'b0;
  end

  // PICK
  assign available = ready_q & ~exclude;

  for (genvar i = 0; i < THREADS; i++) begin : g_pick
    assign pick[i] = available[i] & ~|(available & ahead[i]);
  end

  assign pick_valid = |available;

endmodule
