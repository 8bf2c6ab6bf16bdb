// Shift clock generator whose shift enable rises one edge early, a bad input for the gate check.
module pyu_top_clkgen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] phase_enable,
  output logic       scan_shift
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic       scan_en_q;
  logic       shift_q;
  logic       capture_q;
  logic       shift_next;
  logic       capture_next;
  logic       wrap;
  logic       shift_enable;
  logic [3:0] enable_q;
  logic [3:0] enable_next;

  // PHASE COUNTER
  assign count_next = count + 2'd1;
  assign wrap = (count == 2'd3);

  // FRAME MODE
  // scan_en is sampled at the edge that ends count 2, and the next frame's mode is
  // taken from that sample at the wrap. A capture frame follows a shift frame only,
  // so the gates stay closed after a capture until scan_en is high again.
  always_comb begin
    shift_next = shift_q;
    capture_next = capture_q;
    if (wrap) begin
      shift_next = scan_en_q;
      capture_next = !scan_en_q && shift_q;
    end
  end

  // GATE ENABLES
  // A shift frame opens gate k in the cycle with count k. A capture frame opens
  // every gate for counts 1 and 2, which leaves one closed cycle on each side.
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      enable_next[phase] = (shift_next && count_next == 2'(phase)) || (capture_next && (count_next == 2'd1 || count_next == 2'd2));
    end
  end

  // Every gate is open during reset so that synchronous resets reach all flops in test mode too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      scan_en_q <= 1'b0;
      shift_q <= 1'b0;
      capture_q <= 1'b0;
      enable_q <= 4'b1111;
    end else begin
      count <= count_next;
      scan_en_q <= scan_en;
      shift_q <= shift_next;
      capture_q <= capture_next;
      enable_q <= enable_next;
    end
  end

  // SHIFT ENABLE
  // The scan flops take their shift enable from here and not from the pin, so it
  // never changes inside a shift frame. It rises at the edge that ends count 2 of the
  // frame before a shift frame and falls at the wrap that ends the last one, which
  // gives two clk cycles from every change to the next pulse of any gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_enable <= 1'b0;
    end else if (count == 2'd1 && scan_en) begin
      shift_enable <= 1'b1;
    end else if (wrap && !scan_en_q) begin
      shift_enable <= 1'b0;
    end
  end

  // Functional mode keeps every gate open and every flop out of shift.
  assign phase_enable = enable_q | {4{!test_mode}};
  assign scan_shift = shift_enable && test_mode;

endmodule
