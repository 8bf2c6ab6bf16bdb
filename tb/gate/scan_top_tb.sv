module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 52;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever begin
    #0.416 clk = 1'b1;
    #0.417 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever #5 pclk = ~pclk;
  end

  // TOP
  logic            rst_n = 1'b0;
  logic            presetn = 1'b0;
  logic            test_mode = 1'b1;
  logic            scan_en;
  logic            scan_phase;
  logic            start = 1'b0;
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
    .scan_phase(scan_phase),
    .start     (start),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RESET IN TEST MODE
  // test_mode is static and high from the start. rst_n is held low for twice the four cycles
  // that the specification requires. After the release shift_clk0 pulses once, at the edge
  // that ends the open reset window, and the generator then stays idle.
  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (32) @(negedge clk);
    start = 1'b1;
  end

endmodule
