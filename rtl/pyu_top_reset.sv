// Reset synchronizers, a clk copy of presetn, and the first stages of the clk reset pipeline.
module pyu_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic reset_west_n,
  output logic reset_top_n,
  output logic reset_gates_n,
  output logic preset_n,
  output logic preset_clk_n
);

  logic reset_sync_n;

  // SYNCHRONIZERS
  pyu_sync #(.WIDTH(1)) u_sync_clk (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (reset_sync_n)
  );

  pyu_sync #(.WIDTH(1)) u_sync_pclk (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (presetn),
    .q    (preset_n)
  );

  // presetn as the crossings' clk side sees it
  pyu_sync #(.WIDTH(1)) u_sync_preset_clk (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (presetn),
    .q    (preset_clk_n)
  );

  // PIPELINE
  // reset_top_n and the partitions' reset registers both take reset_west_n, so the
  // top's own logic and every partition enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    reset_west_n <= reset_sync_n;
    reset_top_n  <= reset_west_n;
  end

  // The clock generator holds every gate open while any stage above is low. Gated
  // flops then take the reset on the same edges in test mode as in functional mode.
  assign reset_gates_n = reset_sync_n && reset_top_n;

endmodule
