// Timeout tick generator, one pulse every TICK clk cycles.
module pyu_top_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] period,
  output logic        tick
);

  logic [15:0] remaining;

  // A new period takes effect when the current one ends.
  always_ff @(posedge clk) begin
    if (!rst_n || period == 16'd0) begin
      remaining <= 16'd0;
      tick <= 1'b0;
    end else if (remaining <= 16'd1) begin
      remaining <= period;
      tick <= 1'b1;
    end else begin
      remaining <= remaining - 16'd1;
      tick <= 1'b0;
    end
  end

endmodule
