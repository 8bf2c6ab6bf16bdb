// Checkers bound into both levels, which require every ready and valid at the ports to be low while its reset is low.
module reset_port_gates_top (
  input logic       clk,
  input logic       pclk,
  input logic       rst_n,
  input logic       presetn,
  input logic [7:0] req_ready,
  input logic [7:0] fill_valid,
  input logic m_axi_arvalid,
  input logic m_axi_rready,
  input logic apb_pready,
  input logic core0_yield_ready,
  input logic core0_resume_valid,
  input logic core0_ls_ready,
  input logic core0_ls_rvalid,
  input logic core1_yield_ready,
  input logic core1_resume_valid,
  input logic core1_ls_ready,
  input logic core1_ls_rvalid,
  input logic core2_yield_ready,
  input logic core2_resume_valid,
  input logic core2_ls_ready,
  input logic core2_ls_rvalid,
  input logic core3_yield_ready,
  input logic core3_resume_valid,
  input logic core3_ls_ready,
  input logic core3_ls_rvalid,
  input logic core4_yield_ready,
  input logic core4_resume_valid,
  input logic core4_ls_ready,
  input logic core4_ls_rvalid,
  input logic core5_yield_ready,
  input logic core5_resume_valid,
  input logic core5_ls_ready,
  input logic core5_ls_rvalid,
  input logic core6_yield_ready,
  input logic core6_resume_valid,
  input logic core6_ls_ready,
  input logic core6_ls_rvalid,
  input logic core7_yield_ready,
  input logic core7_resume_valid,
  input logic core7_ls_ready,
  input logic core7_ls_rvalid
);

  logic [31:0] core_handshakes;
  logic [2:0]  rst_low_edges = 3'd0;       // clk edges in the last run of rst_n low, up to 4
  logic [2:0]  rst_high_edges = 3'd0;      // clk edges with rst_n high since then, up to 7
  logic [2:0]  preset_low_edges = 3'd0;    // the same for presetn on pclk
  logic [2:0]  preset_high_edges = 3'd0;
  logic        rst_window;
  logic        preset_window;

  assign core_handshakes = {
    core7_yield_ready, core7_resume_valid, core7_ls_ready, core7_ls_rvalid,
    core6_yield_ready, core6_resume_valid, core6_ls_ready, core6_ls_rvalid,
    core5_yield_ready, core5_resume_valid, core5_ls_ready, core5_ls_rvalid,
    core4_yield_ready, core4_resume_valid, core4_ls_ready, core4_ls_rvalid,
    core3_yield_ready, core3_resume_valid, core3_ls_ready, core3_ls_rvalid,
    core2_yield_ready, core2_resume_valid, core2_ls_ready, core2_ls_rvalid,
    core1_yield_ready, core1_resume_valid, core1_ls_ready, core1_ls_rvalid,
    core0_yield_ready, core0_resume_valid, core0_ls_ready, core0_ls_rvalid
  };

  // RESET HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges <= (rst_high_edges != 3'd0) ? 3'd1 : ((rst_low_edges == 3'd4) ? 3'd4 : rst_low_edges + 3'd1);
      rst_high_edges <= 3'd0;
    end else begin
      rst_high_edges <= (rst_high_edges == 3'd7) ? 3'd7 : rst_high_edges + 3'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      preset_low_edges <= (preset_high_edges != 3'd0) ? 3'd1 : ((preset_low_edges == 3'd4) ? 3'd4 : preset_low_edges + 3'd1);
      preset_high_edges <= 3'd0;
    end else begin
      preset_high_edges <= (preset_high_edges == 3'd7) ? 3'd7 : preset_high_edges + 3'd1;
    end
  end

  // After a reset of four cycles or more, the cycles until the registers hold their reset values.
  assign rst_window = rst_low_edges == 3'd4 && rst_high_edges <= 3'd4;
  assign preset_window = preset_low_edges == 3'd4 && preset_high_edges <= 3'd2;

  // PROPERTIES
  always_comb begin
    if (!rst_n) begin
      assert (core_handshakes == 32'd0);
    end
    if (!rst_n || rst_window) begin
      assert (!m_axi_arvalid);
    end
    if (!rst_n || (rst_window && rst_high_edges <= 3'd3)) begin
      assert (!m_axi_rready);
    end
    if (rst_low_edges == 3'd4 && rst_high_edges <= (rst_n ? 3'd4 : 3'd0)) begin
      assert (req_ready == 8'd0);
      assert (fill_valid == 8'd0);
    end
    if (!presetn || preset_window) begin
      assert (!apb_pready);
    end
  end

endmodule

module reset_port_gates_part (
  input logic clk,
  input logic rst_n,
  input logic core_yield_ready,
  input logic core_resume_valid,
  input logic core_ls_ready,
  input logic core_ls_rvalid,
  input logic req_valid
);

  logic reset_last = 1'b0;   // rst_n was low in the cycle before

  always_ff @(posedge clk) begin
    reset_last <= !rst_n;
  end

  // PROPERTIES
  always_comb begin
    if (!rst_n || reset_last) begin
      assert (!core_yield_ready);
      assert (!core_resume_valid);
      assert (!core_ls_ready);
      assert (!core_ls_rvalid);
      assert (!req_valid);
    end
  end

endmodule

`ifdef LEVEL_PART
bind pyu_part reset_port_gates_part u_reset_port_gates (.*);
`else
bind pyu_top reset_port_gates_top u_reset_port_gates (.*);
`endif
