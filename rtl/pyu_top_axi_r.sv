// AXI4 read data port register at the west edge.
module pyu_top_axi_r (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_early_n,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [9:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  output logic         beat_valid,
  output logic [9:0]   beat_id,
  output logic [1:0]   beat_resp,
  output logic         beat_last,
  output logic [127:0] beat_data
);

  // READY
  // rready takes the reset one stage early, so it is low in exactly the cycles in
  // which rst_n holds the rest of the top.
  always_ff @(posedge clk) begin
    m_axi_rready <= reset_early_n;
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= m_axi_rvalid && m_axi_rready;
    end
    beat_id <= m_axi_rid;
    beat_resp <= m_axi_rresp;
    beat_last <= m_axi_rlast;
    beat_data <= m_axi_rdata;
  end

endmodule
