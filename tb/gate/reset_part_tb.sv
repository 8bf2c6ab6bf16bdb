module reset_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int AFTER = 64;            // cycles checked after the partition leaves reset

  // CLOCK
  logic clk = 1'b0;

  initial forever begin
    #0.416 clk = 1'b1;
    #0.417 clk = 1'b0;
  end

  // PARTITION
  // Inputs are idle and known. Every register, latch and SRAM word starts unknown.
  logic        rst_n = 1'b1;
  wire         core_yield_ready;
  wire         core_resume_valid;
  wire  [4:0]  core_resume_thread;
  wire  [1:0]  core_resume_cause;
  wire  [3:0]  core_resume_landed;
  wire  [3:0]  core_resume_error;
  wire         core_ls_ready;
  wire         core_ls_rvalid;
  wire  [63:0] core_ls_rdata;
  wire         req_valid;
  wire  [4:0]  req_thread;
  wire  [1:0]  req_slot;
  wire  [33:0] req_line;
  wire         bist_done;
  wire  [3:0]  bist_fail;
  wire         stat_drop;
  wire  [5:0]  scan_out;

  pyu_part dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_yield_valid  (1'b0),
    .core_yield_ready  (core_yield_ready),
    .core_yield_thread (5'd0),
    .core_yield_mask   (4'd0),
    .core_yield_fetch  (4'd0),
    .core_yield_lines  (136'd0),
    .core_yield_all    (1'b0),
    .core_yield_prio   (2'd0),
    .core_yield_timeout(16'd0),
    .core_resume_valid (core_resume_valid),
    .core_resume_ready (1'b0),
    .core_resume_thread(core_resume_thread),
    .core_resume_cause (core_resume_cause),
    .core_resume_landed(core_resume_landed),
    .core_resume_error (core_resume_error),
    .core_ls_valid     (1'b0),
    .core_ls_ready     (core_ls_ready),
    .core_ls_write     (1'b0),
    .core_ls_addr      (10'd0),
    .core_ls_wdata     (64'd0),
    .core_ls_rvalid    (core_ls_rvalid),
    .core_ls_rdata     (core_ls_rdata),
    .fill_valid        (1'b0),
    .fill_thread       (5'd0),
    .fill_slot         (2'd0),
    .fill_last         (1'b0),
    .fill_resp         (2'd0),
    .fill_data         (128'd0),
    .req_valid         (req_valid),
    .req_ready         (1'b0),
    .req_thread        (req_thread),
    .req_slot          (req_slot),
    .req_line          (req_line),
    .cfg_tick          (1'b0),
    .cfg_enable        (1'b0),
    .bist_start        (1'b0),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .stat_drop         (stat_drop),
    .scan_en           (1'b0),
    .scan_in           (6'd0),
    .scan_out          (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 8;
  string  control_name [CONTROLS] = '{"core_yield_ready", "core_resume_valid", "core_ls_ready", "core_ls_rvalid",
                                      "req_valid", "bist_done", "bist_fail", "stat_drop"};
  int     first_unknown [CONTROLS];
  logic [3:0] first_value [CONTROLS];

  function automatic logic [3:0] control(int index);
    case (index)
      0: return {3'b0, core_yield_ready};
      1: return {3'b0, core_resume_valid};
      2: return {3'b0, core_ls_ready};
      3: return {3'b0, core_ls_rvalid};
      4: return {3'b0, req_valid};
      5: return {3'b0, bist_done};
      6: return bist_fail;
      default: return {3'b0, stat_drop};
    endcase
  endfunction

  // Data outputs whose valid is low are not judged. They are reported when unknown at the end.
  function automatic string unknown_data();
    string list = "";
    if ($isunknown(core_resume_thread)) list = {list, " core_resume_thread"};
    if ($isunknown(core_resume_cause)) list = {list, " core_resume_cause"};
    if ($isunknown(core_resume_landed)) list = {list, " core_resume_landed"};
    if ($isunknown(core_resume_error)) list = {list, " core_resume_error"};
    if ($isunknown(core_ls_rdata)) list = {list, " core_ls_rdata"};
    if ($isunknown(req_thread)) list = {list, " req_thread"};
    if ($isunknown(req_slot)) list = {list, " req_slot"};
    if ($isunknown(req_line)) list = {list, " req_line"};
    if ($isunknown(scan_out)) list = {list, " scan_out"};
    return list;
  endfunction

  // RESET AND CHECKS
  // rst_n is presented low in cycles 0 to R - 1, at the falling edges, and the partition is in
  // reset in cycles 1 to R. Outputs are read at the falling edge in the middle of each cycle.
  initial begin
    automatic int    reset_cycles = 4;
    automatic int    failures = 0;
    automatic string force_x = "";
    automatic string data;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("force_x=%s", force_x));
    foreach (first_unknown[k]) first_unknown[k] = -1;

    for (int cycle = 0; cycle <= reset_cycles + AFTER; cycle++) begin
      @(negedge clk);
      if (cycle >= 1) begin
        for (int k = 0; k < CONTROLS; k++) begin
          automatic logic [3:0] value = control(k);
          // The bad input of the check replaces one output with X once reset is released.
          if (control_name[k] == force_x && cycle > reset_cycles) value = 'x;
          if ($isunknown(value) && first_unknown[k] < 0) begin
            first_unknown[k] = cycle;
            first_value[k] = value;
          end
        end
      end
      rst_n = (cycle >= reset_cycles);
    end

    for (int k = 0; k < CONTROLS; k++) begin
      if (first_unknown[k] >= 0) begin
        automatic string shown = control_name[k] == "bist_fail" ? $sformatf("%b", first_value[k]) : $sformatf("%b", first_value[k][0]);
        $display("FAIL %s: %s in cycle %0d, after %0d reset cycles", control_name[k], shown, first_unknown[k], reset_cycles);
        failures++;
      end else begin
        $display("PASS %s: known in cycles 1 to %0d", control_name[k], reset_cycles + AFTER);
      end
    end
    data = unknown_data();
    $display("NOTE data outputs unknown in the last cycle:%s", data == "" ? " none" : data);
    if (failures != 0) begin
      $display("RESET FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
      $error("reset check failed");
    end else begin
      $display("RESET PASS: %0d control outputs known from the first cycle in reset, %0d reset cycles", CONTROLS,
               reset_cycles);
    end
    $finish;
  end

endmodule
