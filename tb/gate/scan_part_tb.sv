module scan_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PINS = 6;

  // CLOCK AND GENERATOR
  // The partition has no scan_phase pin, so it is clocked as it is inside the top: the top's own
  // generator, a phase gate and the phase marker on the phase 0 gate, all from the RTL. The
  // partition takes the gate of +part_phase (0 to 3), and the tester times its pins against
  // that phase from the marker alone, as it does for partitions 2 p and 2 p + 1 at the top.
  logic clk;
  logic reset_n;
  logic part_clk;
  logic marker_clk;
  logic scan_shift;
  logic scan_phase;
  logic [3:0] phase_enable;
  logic scan_en;
  logic [PINS-1:0] scan_in;
  wire  [PINS-1:0] scan_out;
  int part_phase = 0;

  initial begin
    void'($value$plusargs("part_phase=%d", part_phase));
    if (part_phase < 0 || part_phase > 3) $fatal(1, "+part_phase=%0d is not a phase", part_phase);
  end

  pyu_top_clkgen u_clkgen (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .phase_enable(phase_enable),
    .scan_shift  (scan_shift)
  );

  pyu_clock_gate u_gate_marker (
    .clk        (clk),
    .enable     (phase_enable[0]),
    .test_enable(1'b0),
    .gclk       (marker_clk)
  );

  pyu_clock_gate u_gate_part (
    .clk        (clk),
    .enable     (phase_enable[part_phase]),
    .test_enable(1'b0),
    .gclk       (part_clk)
  );

  pyu_top_marker u_marker (
    .clk       (marker_clk),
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
    .rst_n     (reset_n),
    .scan_phase(scan_phase),
    .part_phase(part_phase),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
