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

  // PHASE GATES
  // Only phase 0 shows on a pin. The outputs of the four pair gates are read inside the netlist
  // and their pulses placed in the tester's windows: one at k clk periods in each shift window,
  // two at one and two periods in the capture window, and none in an idle window.
  localparam longint PERIOD = 833;
  localparam longint WINDOW = 4 * PERIOD;

  wire [3:0] gate_clock = {u_top.dut.\g_pair[3].u_gate.u_icg .GCLK, u_top.dut.\g_pair[2].u_gate.u_icg .GCLK,
                           u_top.dut.\g_pair[1].u_gate.u_icg .GCLK, u_top.dut.\g_pair[0].u_gate.u_icg .GCLK};
  longint    gate_pulses [4][$];

  for (genvar phase = 0; phase < 4; phase++) begin : g_gate
    always @(posedge gate_clock[phase]) gate_pulses[phase].push_back(longint'($realtime * 1000.0));
  end

  function automatic string judge_gate(int phase);
    int     last = u_tester.last_window;
    int     capture = u_tester.capture_window;
    int     first_shift = u_tester.load_start[0];
    longint origin = u_tester.origin;
    int     count [] = new[last + 1];
    if (last == 0) return "the tester never reached its windows";
    foreach (gate_pulses[phase][i]) begin
      longint since = gate_pulses[phase][i] - origin;
      int     n = since < WINDOW ? 0 : int'(since / WINDOW);
      longint offset = since - longint'(n) * WINDOW;
      bit     expected;
      if (n == 0) continue;
      if (n > last) return $sformatf("pulse at %0d ps, after the last window", gate_pulses[phase][i]);
      if (n == capture) expected = offset == PERIOD || offset == 2 * PERIOD;
      else expected = n >= first_shift && offset == longint'(phase) * PERIOD;
      if (!expected) return $sformatf("pulse %0d ps into window %0d", offset, n);
      count[n]++;
    end
    for (int n = 1; n <= last; n++) begin
      int wanted = n < first_shift ? 0 : n == capture ? 2 : 1;
      if (count[n] != wanted) return $sformatf("%0d pulses in window %0d, expected %0d", count[n], n, wanted);
    end
    return "";
  endfunction

  final begin
    for (int phase = 0; phase < 4; phase++) begin
      string fault = judge_gate(phase);
      if (fault == "") begin
        $display("PASS phase %0d gate: one pulse at %0d ps in each shift window, two in the capture window", phase,
                 phase * PERIOD);
      end else begin
        $display("FAIL phase %0d gate: %s", phase, fault);
        $error("phase gate pulses");
      end
    end
  end

  // RESET IN TEST MODE
  // test_mode is static and high from the start. presetn is released at the first falling pclk
  // edge, after the tester has released rst_n and long before the first shift window.
  initial begin
    @(negedge pclk);
    presetn = 1'b1;
  end

endmodule
