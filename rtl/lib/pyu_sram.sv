// One scratch bank of 64-bit words, clock gated with its access.
module pyu_sram #(
  parameter int ROWS = 256
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [$clog2(ROWS)-1:0] row,
  input  logic [63:0]             wdata,
  output logic [63:0]             rdata,
  input  logic                    test_enable
);

  logic gclk;
  logic chip_enable;

  // Chip enable is held low in shift so that scan patterns never write the array.
  assign chip_enable = enable & ~test_enable;

  pyu_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  if (ROWS > 128) begin : g_deep
    fakeram_256x64 u_ram (
      .clk    (gclk),
      .ce_in  (chip_enable),
      .we_in  (write),
      .addr_in(row),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end else begin : g_shallow
    fakeram7_128x64 u_ram (
      .clk    (gclk),
      .ce_in  (chip_enable),
      .we_in  (write),
      .addr_in(row),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end

endmodule
