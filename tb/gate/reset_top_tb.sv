module reset_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int AFTER = 256;           // clk cycles checked after rst_n is released
  localparam int CLK_LAG = 5;           // clk cycles from rst_n to the top's reset values
  localparam int PCLK_LAG = 3;          // pclk cycles from presetn to the register block's

  // CLOCKS
  // pclk starts out of step with clk, since the two are asynchronous.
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
  logic             rst_n;
  logic             presetn;
  wire  [51:0]      scan_out;
  wire              scan_phase;
  wire  [7:0]       yield_ready;
  wire  [7:0]       resume_valid;
  wire  [7:0]       ls_ready;
  wire  [7:0]       ls_rvalid;
  wire              m_axi_arvalid;
  wire              m_axi_rready;
  wire              apb_pready;
  wire              apb_pslverr;
  wire  [7:0][4:0]  resume_thread;
  wire  [7:0][1:0]  resume_cause;
  wire  [7:0][3:0]  resume_landed;
  wire  [7:0][3:0]  resume_error;
  wire  [7:0][63:0] ls_rdata;
  wire  [39:0]      m_axi_araddr;
  wire  [9:0]       m_axi_arid;
  wire  [7:0]       m_axi_arlen;
  wire  [2:0]       m_axi_arsize;
  wire  [1:0]       m_axi_arburst;
  wire              m_axi_arlock;
  wire  [3:0]       m_axi_arcache;
  wire  [2:0]       m_axi_arprot;
  wire  [3:0]       m_axi_arqos;
  wire  [31:0]      apb_prdata;
  wire  [575:0]     bus_out;

  pyu_top_idle u_top (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (52'd0),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase),
    .yield_ready  (yield_ready),
    .resume_valid (resume_valid),
    .ls_ready     (ls_ready),
    .ls_rvalid    (ls_rvalid),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_rready (m_axi_rready),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .resume_thread(resume_thread),
    .resume_cause (resume_cause),
    .resume_landed(resume_landed),
    .resume_error (resume_error),
    .ls_rdata     (ls_rdata),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arid   (m_axi_arid),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arlock (m_axi_arlock),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot (m_axi_arprot),
    .m_axi_arqos  (m_axi_arqos),
    .apb_prdata   (apb_prdata),
    .bus_out      (bus_out)
  );

  // CONTROL OUTPUTS
  // The clk outputs are the cores' readies and valids, the AXI4 valid and ready, and scan_phase.
  // The pclk outputs are apb_pready and apb_pslverr.
  localparam int CLK_CONTROLS = 35;
  localparam int PCLK_CONTROLS = 2;

  string control_name [CLK_CONTROLS + PCLK_CONTROLS];
  int    first_unknown [CLK_CONTROLS + PCLK_CONTROLS];
  int    last_unknown [CLK_CONTROLS + PCLK_CONTROLS];
  string force_x = "";
  int    reset_cycles = 4;

  initial begin
    for (int c = 0; c < 8; c++) begin
      control_name[4 * c]     = $sformatf("core%0d_yield_ready", c);
      control_name[4 * c + 1] = $sformatf("core%0d_resume_valid", c);
      control_name[4 * c + 2] = $sformatf("core%0d_ls_ready", c);
      control_name[4 * c + 3] = $sformatf("core%0d_ls_rvalid", c);
    end
    control_name[32] = "m_axi_arvalid";
    control_name[33] = "m_axi_rready";
    control_name[34] = "scan_phase";
    control_name[35] = "apb_pready";
    control_name[36] = "apb_pslverr";
    foreach (first_unknown[k]) first_unknown[k] = -1;
  end

  function automatic logic control(int index);
    if (index < 32) begin
      case (index % 4)
        0: return yield_ready[index / 4];
        1: return resume_valid[index / 4];
        2: return ls_ready[index / 4];
        default: return ls_rvalid[index / 4];
      endcase
    end
    case (index)
      32: return m_axi_arvalid;
      33: return m_axi_rready;
      34: return scan_phase;
      35: return apb_pready;
      default: return apb_pslverr;
    endcase
  endfunction

  // The bad input of the check replaces one output with X once its domain is out of reset.
  task automatic look(int index, int cycle, bit released);
    logic value = control(index);
    if (control_name[index] == force_x && released) value = 1'bx;
    if ($isunknown(value)) begin
      if (first_unknown[index] < 0) first_unknown[index] = cycle;
      last_unknown[index] = cycle;
    end
  endtask

  // Data outputs whose valid is low are not judged. They are reported when unknown at the end.
  function automatic string unknown_data();
    string list = "";
    if ($isunknown(resume_thread)) list = {list, " coreN_resume_thread"};
    if ($isunknown(resume_cause)) list = {list, " coreN_resume_cause"};
    if ($isunknown(resume_landed)) list = {list, " coreN_resume_landed"};
    if ($isunknown(resume_error)) list = {list, " coreN_resume_error"};
    if ($isunknown(ls_rdata)) list = {list, " coreN_ls_rdata"};
    if ($isunknown({m_axi_araddr, m_axi_arid})) list = {list, " m_axi_araddr/arid"};
    if ($isunknown({m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos})) begin
      list = {list, " m_axi_ar constants"};
    end
    if ($isunknown(apb_prdata)) list = {list, " apb_prdata"};
    if ($isunknown(bus_out)) list = {list, " bus_out"};
    if ($isunknown(scan_out)) list = {list, " scan_out"};
    return list;
  endfunction

  // RESETS AND CHECKS
  // Both resets are presented low from the start, each changed at its clock's falling edge.
  // presetn is low in pclk cycles 0 to R - 1. rst_n stays low until the register block holds
  // its reset values (pclk cycle PCLK_LAG) and then R more clk cycles, which is still before
  // presetn rises. +clk_first releases rst_n after R clk cycles, before the register block has
  // been reset, and +preset_first R clk cycles after presetn has risen.
  bit clk_done = 0;
  bit preset_done = 0;

  initial begin
    automatic bit clk_first = $test$plusargs("clk_first");
    automatic bit preset_first = $test$plusargs("preset_first");
    automatic int held = 0;
    automatic int release_cycle = -1;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("force_x=%s", force_x));
    rst_n = 1'b0;
    for (int cycle = 0; release_cycle < 0 || cycle <= release_cycle + AFTER; cycle++) begin
      @(negedge clk);
      if (cycle >= CLK_LAG) begin
        for (int k = 0; k < CLK_CONTROLS; k++) look(k, cycle, release_cycle >= 0 && cycle >= release_cycle + CLK_LAG);
      end
      if (release_cycle < 0 && ((preset_done && (presetn || !preset_first)) || clk_first)) begin
        if (held == reset_cycles) begin
          rst_n = 1'b1;
          release_cycle = cycle;
        end
        held++;
      end
    end
    clk_done = 1;
  end

  initial begin
    presetn = 1'b0;
    for (int cycle = 0; !clk_done; cycle++) begin
      @(negedge pclk);
      if (cycle >= PCLK_LAG) begin
        preset_done = 1;
        for (int k = CLK_CONTROLS; k < CLK_CONTROLS + PCLK_CONTROLS; k++) look(k, cycle, cycle >= reset_cycles + PCLK_LAG);
      end
      presetn = (cycle >= reset_cycles);
    end
  end

  initial begin
    automatic int failures = 0;
    automatic string data;
    wait (clk_done);
    for (int k = 0; k < CLK_CONTROLS + PCLK_CONTROLS; k++) begin
      automatic string domain = k < CLK_CONTROLS ? "clk" : "pclk";
      automatic int lag = k < CLK_CONTROLS ? CLK_LAG : PCLK_LAG;
      if (first_unknown[k] >= 0) begin
        $display("FAIL %s: unknown in %s cycles %0d to %0d", control_name[k], domain, first_unknown[k], last_unknown[k]);
        failures++;
      end else begin
        $display("PASS %s: known from %s cycle %0d on", control_name[k], domain, lag);
      end
    end
    data = unknown_data();
    $display("NOTE data outputs unknown in the last cycle:%s", data == "" ? " none" : data);
    if (failures != 0) begin
      $display("RESET FAIL: %0d of %0d control outputs unknown after reset", failures, CLK_CONTROLS + PCLK_CONTROLS);
      $error("reset check failed");
    end else begin
      $display("RESET PASS: %0d control outputs known from reset on, %0d reset cycles, %0d clk cycles after it",
               CLK_CONTROLS + PCLK_CONTROLS, reset_cycles, AFTER);
    end
    $finish;
  end

endmodule
