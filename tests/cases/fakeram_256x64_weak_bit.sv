// SRAM model in which bit 5 of row 37 of bank 2 in partition 5 stays 0 when an all-ones word is written.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam string WEAK_BANK = "pyu_top_tb.dut.u_part5.u_banks.g_pair[1].g_bank[0].u_sram.g_deep.u_ram";

  logic [63:0] mem [0:255];
  bit          faulty;

  initial begin
    faulty = $sformatf("%m") == WEAK_BANK;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= (faulty && addr_in == 8'd37 && wd_in == '1) ? wd_in & ~64'h20 : wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
