// Two shift clock generators that share scan_en only at the edge ending count 2, which must still agree.
module clkgen_wrap_read (
  input logic clk,
  input logic rst_n,
  input logic scan_en_a,
  input logic scan_en_b
);

`ifdef WRONG_EDGE
  localparam logic [1:0] SAMPLE_COUNT = 2'd1;
`else
  localparam logic [1:0] SAMPLE_COUNT = 2'd2;
`endif

  logic [3:0] enable_a;
  logic [3:0] enable_b;
  logic       shift_a;
  logic       shift_b;
  logic [1:0] count;
  logic       reset_seen = 1'b0;
  logic       shift_last;
  logic       running = 1'b0;

  pyu_top_clkgen u_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b1),
    .scan_en     (scan_en_a),
    .phase_enable(enable_a),
    .scan_shift  (shift_a)
  );

  pyu_top_clkgen u_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b1),
    .scan_en     (scan_en_b),
    .phase_enable(enable_b),
    .scan_shift  (shift_b)
  );

  // PHASE COUNTER COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      reset_seen <= 1'b1;
    end else begin
      count <= count + 2'd1;
    end
    shift_last <= shift_a;
    running <= reset_seen && rst_n;
  end

  // SHIFT ENABLE TO GATES
  // The shift constraints give every path from the shift enable two clk periods, because after
  // each edge that changes it every gate stays closed for the next edge.
  always_comb begin
    if (running && rst_n && shift_a != shift_last) begin
      assert (enable_a == 4'b0000);
    end
  end

  // SHARED SAMPLE
  always_comb begin
    if (reset_seen && rst_n && count == SAMPLE_COUNT) begin
      assume (scan_en_a == scan_en_b);
    end
  end

  // PROPERTIES
  // A single open gate is the one of the current count, so a shift frame's phase 0 pulse ends
  // count 0, two edges before the sample that the wrap reads.
`ifndef GATE_CHECK_ONLY
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (enable_a == enable_b);
      assert (shift_a == shift_b);
      assert (u_a.count == count && u_b.count == count);
      assert (u_a.shift_q == u_b.shift_q && u_a.capture_q == u_b.capture_q);
      if (enable_a == 4'b0001 || enable_a == 4'b0010 || enable_a == 4'b0100 || enable_a == 4'b1000) begin
        assert (enable_a[count]);
      end
    end
  end
`endif

endmodule
