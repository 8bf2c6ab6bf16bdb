module scan_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 6;

  // CLOCK AND GENERATOR
  // The partition gets the top's phase 0 gate and the generator's scan enable, both from the RTL
  // of the top, so that shift and capture pulses come as they do in the top.
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic part_clk;
  logic scan_shift;
  logic scan_phase;
  logic [3:0] phase_enable;
  logic scan_en;
  logic start = 1'b0;
  logic [PINS-1:0] scan_in;
  wire  [PINS-1:0] scan_out;

  initial forever begin
    #0.416 clk = 1'b1;
    #0.417 clk = 1'b0;
  end

  pyu_top_clkgen u_clkgen (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .phase_enable(phase_enable),
    .scan_shift  (scan_shift)
  );

  pyu_clock_gate u_gate (
    .clk        (clk),
    .enable     (phase_enable[0]),
    .test_enable(1'b0),
    .gclk       (part_clk)
  );

  pyu_top_marker u_marker (
    .clk       (part_clk),
    .rst_n     (reset_n),
    .test_mode (1'b1),
    .scan_phase(scan_phase)
  );

  // PARTITION
  // Functional inputs are held idle and rst_n high, so the capture sees the loaded state.
  pyu_part dut (
    .clk               (part_clk),
    .rst_n             (1'b1),
    .core_yield_valid  (1'b0),
    .core_yield_ready  (),
    .core_yield_thread (5'd0),
    .core_yield_mask   (4'd0),
    .core_yield_fetch  (4'd0),
    .core_yield_lines  (136'd0),
    .core_yield_all    (1'b0),
    .core_yield_prio   (2'd0),
    .core_yield_timeout(16'd0),
    .core_resume_valid (),
    .core_resume_ready (1'b0),
    .core_resume_thread(),
    .core_resume_cause (),
    .core_resume_landed(),
    .core_resume_error (),
    .core_ls_valid     (1'b0),
    .core_ls_ready     (),
    .core_ls_write     (1'b0),
    .core_ls_addr      (10'd0),
    .core_ls_wdata     (64'd0),
    .core_ls_rvalid    (),
    .core_ls_rdata     (),
    .fill_valid        (1'b0),
    .fill_thread       (5'd0),
    .fill_slot         (2'd0),
    .fill_last         (1'b0),
    .fill_resp         (2'd0),
    .fill_data         (128'd0),
    .req_valid         (),
    .req_ready         (1'b0),
    .req_thread        (),
    .req_slot          (),
    .req_line          (),
    .cfg_tick          (1'b0),
    .cfg_enable        (1'b0),
    .bist_start        (1'b0),
    .bist_done         (),
    .bist_fail         (),
    .stat_drop         (),
    .scan_en           (scan_shift),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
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

  // RESET OF THE GENERATOR
  // The top's reset pipeline holds the generator for at least four cycles. After it the window
  // is idle, and the pulse at the release edge has passed well before the tester starts.
  initial begin
    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    repeat (16) @(negedge clk);
    start = 1'b1;
  end

endmodule
