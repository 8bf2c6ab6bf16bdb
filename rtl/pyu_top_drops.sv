// Saturating count of fill beats dropped by all partitions.
module pyu_top_drops (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  drop,
  output logic [15:0] count
);

  logic [7:0]  drop_q;              // pulses from the far columns get a cycle of their own
  logic [3:0]  sum;
  logic [3:0]  sum_q;
  logic [16:0] total;               // bit 16 marks an overflow and then holds the count

  // SUM OF PULSES
  always_comb begin
    sum = 4'd0;
    for (int part = 0; part < 8; part++) begin
      sum = sum + 4'(drop_q[part]);
    end
  end

  // COUNTER
  // The overflow bit stops the count, so the loop holds no saturation mux behind the carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 8'd0;
      sum_q <= 4'd0;
      total <= 17'd0;
    end else begin
      drop_q <= drop;
      sum_q <= sum;
      if (!total[16]) begin
        total <= total + {13'd0, sum_q};
      end
    end
  end

  assign count = total[16] ? 16'hffff : total[15:0];

endmodule
