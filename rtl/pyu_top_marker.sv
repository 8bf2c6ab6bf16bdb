// Phase marker that toggles on every edge of shift_clk0 in test mode.
module pyu_top_marker (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic scan_phase
);

  always_ff @(posedge clk) begin
    if (!rst_n || !test_mode) begin
      scan_phase <= 1'b0;
    end else begin
      scan_phase <= !scan_phase;
    end
  end

endmodule
