module pyu_top_idle #(
  parameter int PINS = 52
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [PINS-1:0]    scan_in,
  output logic [PINS-1:0]    scan_out,
  output logic               scan_phase,

  // CONTROL
  output logic [7:0]         yield_ready,
  output logic [7:0]         resume_valid,
  output logic [7:0]         ls_ready,
  output logic [7:0]         ls_rvalid,
  output logic               m_axi_arvalid,
  output logic               m_axi_rready,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // DATA
  output logic [7:0][4:0]    resume_thread,
  output logic [7:0][1:0]    resume_cause,
  output logic [7:0][3:0]    resume_landed,
  output logic [7:0][3:0]    resume_error,
  output logic [7:0][63:0]   ls_rdata,
  output logic [39:0]        m_axi_araddr,
  output logic [9:0]         m_axi_arid,
  output logic [7:0]         m_axi_arlen,
  output logic [2:0]         m_axi_arsize,
  output logic [1:0]         m_axi_arburst,
  output logic               m_axi_arlock,
  output logic [3:0]         m_axi_arcache,
  output logic [2:0]         m_axi_arprot,
  output logic [3:0]         m_axi_arqos,
  output logic [31:0]        apb_prdata,
  output logic [575:0]       bus_out
);

`define PYU_CORE_IDLE(c) \
    .core``c``_yield_valid   (1'b0), \
    .core``c``_yield_ready   (yield_ready[c]), \
    .core``c``_yield_thread  (5'd0), \
    .core``c``_yield_mask    (4'd0), \
    .core``c``_yield_fetch   (4'd0), \
    .core``c``_yield_lines   (136'd0), \
    .core``c``_yield_all     (1'b0), \
    .core``c``_yield_prio    (2'd0), \
    .core``c``_yield_timeout (16'd0), \
    .core``c``_resume_valid  (resume_valid[c]), \
    .core``c``_resume_ready  (1'b0), \
    .core``c``_resume_thread (resume_thread[c]), \
    .core``c``_resume_cause  (resume_cause[c]), \
    .core``c``_resume_landed (resume_landed[c]), \
    .core``c``_resume_error  (resume_error[c]), \
    .core``c``_ls_valid      (1'b0), \
    .core``c``_ls_ready      (ls_ready[c]), \
    .core``c``_ls_write      (1'b0), \
    .core``c``_ls_addr       (10'd0), \
    .core``c``_ls_wdata      (64'd0), \
    .core``c``_ls_rvalid     (ls_rvalid[c]), \
    .core``c``_ls_rdata      (ls_rdata[c])

  pyu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (128'd0),
    .m_axi_rid     (10'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    `PYU_CORE_IDLE(0),
    `PYU_CORE_IDLE(1),
    `PYU_CORE_IDLE(2),
    `PYU_CORE_IDLE(3),
    `PYU_CORE_IDLE(4),
    `PYU_CORE_IDLE(5),
    `PYU_CORE_IDLE(6),
    `PYU_CORE_IDLE(7),
    .bus_in        (576'd0),
    .bus_out       (bus_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

`undef PYU_CORE_IDLE

endmodule
