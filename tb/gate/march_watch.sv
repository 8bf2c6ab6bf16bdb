module march_watch (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in,
  input logic [63:0] rd_out
);

  timeunit 1ns;
  timeprecision 1ps;

  bit [255:0] wrote_zeros;
  bit [255:0] wrote_ones;
  bit [255:0] read_zeros;
  bit [255:0] read_ones;
  bit         read_pending = 0;
  logic [7:0] read_row;

  // ACCESSES
  // The model registers its read data at the edge, so a read is looked at on the falling edge
  // that follows. The bank's clock is gated, and only accesses give it edges.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (wd_in === '0) wrote_zeros[addr_in] = 1'b1;
      if (wd_in === '1) wrote_ones[addr_in] = 1'b1;
    end
    read_pending = ce_in === 1'b1 && we_in === 1'b0;
    read_row = addr_in;
  end

  always @(negedge clk) begin
    if (read_pending && !$isunknown(read_row)) begin
      if (rd_out === '0) read_zeros[read_row] = 1'b1;
      if (rd_out === '1) read_ones[read_row] = 1'b1;
    end
    read_pending = 0;
  end

  // VERDICT
  // A bank counts as marched when every row was written and read back as all zeros and as all
  // ones, which functional traffic of random lines does not do.
  final begin
    automatic int rows [4] = '{$countones(wrote_zeros), $countones(wrote_ones), $countones(read_zeros), $countones(read_ones)};
    if (rows[0] == 256 && rows[1] == 256 && rows[2] == 256 && rows[3] == 256) begin
      $display("PASS march %m: 256 rows written and read as zeros and as ones");
    end else begin
      $display("FAIL march %m: rows written as zeros %0d, as ones %0d, read as zeros %0d, as ones %0d, of 256", rows[0], rows[1],
               rows[2], rows[3]);
      $error("bank not marched");
    end
  end

endmodule

bind fakeram_256x64 march_watch u_march_watch (.*);
