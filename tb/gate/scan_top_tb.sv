module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 52;

  // CLOCKS
  // The tester drives clk and rst_n, and pclk runs on its own.
  logic clk;
  logic pclk = 1'b0;

  initial begin
    #3.1;
    forever #5 pclk = ~pclk;
  end

  // TOP
  logic            rst_n;
  logic            presetn = 1'b0;
  logic            test_mode = 1'b1;
  logic            scan_en;
  logic            scan_phase;
  logic [PINS-1:0] scan_in;
  wire  [PINS-1:0] scan_out;

  pyu_top_idle #(.PINS(PINS)) u_top (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase),
    .yield_ready  (),
    .resume_valid (),
    .ls_ready     (),
    .ls_rvalid    (),
    .m_axi_arvalid(),
    .m_axi_rready (),
    .apb_pready   (),
    .apb_pslverr  (),
    .resume_thread(),
    .resume_cause (),
    .resume_landed(),
    .resume_error (),
    .ls_rdata     (),
    .m_axi_araddr (),
    .m_axi_arid   (),
    .m_axi_arlen  (),
    .m_axi_arsize (),
    .m_axi_arburst(),
    .m_axi_arlock (),
    .m_axi_arcache(),
    .m_axi_arprot (),
    .m_axi_arqos  (),
    .apb_prdata   (),
    .bus_out      ()
  );

  // TESTER
  scan_tester #(.PINS(PINS)) u_tester (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_phase(scan_phase),
    .part_phase(-1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RESET IN TEST MODE
  // test_mode is static and high from the start. presetn is released at the first falling pclk
  // edge, after the tester has released rst_n and long before the first shift window.
  initial begin
    @(negedge pclk);
    presetn = 1'b1;
  end

endmodule
