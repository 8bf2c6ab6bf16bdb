// Clock gate held open for the reset port proofs, which step every register at each clk edge.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ENA,
  input  logic SE,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
