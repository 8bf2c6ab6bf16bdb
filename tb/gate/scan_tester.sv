module scan_tester #(
  parameter int PINS = 6
) (
  input  logic            clk,
  input  logic            scan_phase,
  input  logic            start,
  output logic            scan_en,
  output logic [PINS-1:0] scan_in,
  input  logic [PINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int TOGGLE_LIMIT = 16;      // clk cycles allowed between shift_clk0 pulses, which come 1 to 5 apart

  int     windows;
  longint cycle = 0;
  longint last_pulse;
  logic   phase_seen;
  bit     toggled;
  int     failures = 0;
  int     captures_changed = 0;
  logic   flush_bits [CHAIN_COUNT][$];
  logic   unload_bits [CHAIN_COUNT][$];

  // PATTERNS
  function automatic bit [63:0] mix(bit [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic bit pattern(int chain, int load, int index);
    bit [63:0] word = mix({16'(chain), 16'(load), 32'(index)});
    return word[7];
  endfunction

  // CLOCK STEPS
  // Every step ends at a falling clk edge, where scan_phase is compared with its last value. A
  // change there means that shift_clk0 pulsed at the rising edge before it.
  task automatic step();
    @(negedge clk);
    cycle++;
    toggled = (scan_phase !== phase_seen);
    phase_seen = scan_phase;
    if ($isunknown(scan_phase)) begin
      $display("FAIL scan_phase is %b at cycle %0d", scan_phase, cycle);
      finish_run();
    end
  endtask

  task automatic wait_toggle(string what);
    for (int k = 0; k < TOGGLE_LIMIT; k++) begin
      step();
      if (toggled) return;
    end
    $display("FAIL timeout: no scan_phase toggle within %0d clk cycles (%s, cycle %0d)", TOGGLE_LIMIT, what, cycle);
    finish_run();
  endtask

  task automatic finish_run();
    $display("SCAN FAIL");
    $error("scan shift simulation failed");
    $finish;
  endtask

  // SHIFT WINDOWS
  // Phase p shifts p clk cycles after shift_clk0, so its chains are strobed and driven at the
  // falling edge after their own pulse. The tester drops scan_en just after the shift_clk0
  // pulse of the last window, which the generator samples two cycles later.
  task automatic shift(int load, ref logic stream [CHAIN_COUNT][$]);
    for (int w = 0; w < windows; w++) begin
      wait_toggle($sformatf("load %0d, window %0d", load, w));
      last_pulse = cycle;
      if (w == windows - 1) scan_en = 1'b0;
      for (int phase = 0; phase < 4; phase++) begin
        if (phase > 0) begin
          step();
          if (toggled) begin
            $display("FAIL scan_phase toggled %0d cycles after shift_clk0 in window %0d of load %0d", phase, w, load);
            finish_run();
          end
        end
        for (int c = 0; c < CHAIN_COUNT; c++) begin
          if (CHAIN_PHASE[c] == phase) begin
            stream[c].push_back(scan_out[CHAIN_PORT[c]]);
            scan_in[CHAIN_PORT[c]] = pattern(c, load, w + 1);
          end
        end
      end
    end
  endtask

  // CAPTURE
  // The generator gives every phase the same two pulses, so the last cell of each chain shows
  // its captured value after the second one. scan_en goes high after the first pulse, so that
  // the window after the capture shifts.
  task automatic capture();
    longint first;
    wait_toggle("first capture pulse");
    first = cycle;
    scan_en = 1'b1;
    wait_toggle("second capture pulse");
    if (first - last_pulse != 5 || cycle - last_pulse != 6) begin
      $display("FAIL capture: pulses %0d and %0d cycles after the last shift_clk0 pulse, expected 5 and 6", first - last_pulse,
               cycle - last_pulse);
      finish_run();
    end
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      unload_bits[c].push_back(scan_out[CHAIN_PORT[c]]);
      scan_in[CHAIN_PORT[c]] = pattern(c, 1, 0);
    end
  endtask

  // CHECKS
  // A flush bit driven before pulse k comes out after pulse k + L - 1, which is stream entry
  // k + L - 2 counted from the first pulse.
  function automatic int measured_length(int c);
    int size = flush_bits[c].size();
    for (int length = 1; length + 32 <= size; length++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        bit match = 1;
        for (int j = length - 1; j < size && match; j++) begin
          if (flush_bits[c][j] !== (pattern(c, 0, j - length + 1) ^ inverts[0])) match = 0;
        end
        if (match) return length;
      end
    end
    return -1;
  endfunction

  function automatic void judge(int c);
    int    length = CHAIN_LENGTH[c];
    bit    inverts = CHAIN_INVERTS[c][0];
    int    flushed = 0;
    int    loaded = 0;
    int    unknown = 0;
    int    changed = 0;
    string cells = "";
    string name = $sformatf("chain %0d (scan_in[%0d] to scan_out[%0d], phase %0d, %0d cells)", c, CHAIN_PORT[c],
                            CHAIN_PORT[c], CHAIN_PHASE[c], length);

    // Flush: every bit after the chain's length
    for (int j = length - 1; j < flush_bits[c].size(); j++) begin
      logic expected = pattern(c, 0, j - length + 1) ^ inverts;
      if (flush_bits[c][j] !== expected) begin
        int found = measured_length(c);
        if (found > 0 && found != length) begin
          $display("FAIL %s: length %0d, expected %0d", name, found, length);
        end else begin
          $display("FAIL %s: flush bit after pulse %0d is %b, expected %b", name, j + 1, flush_bits[c][j], expected);
        end
        failures++;
        return;
      end
      flushed++;
    end

    // Unload: the captured cells, then every bit of the second load
    for (int j = 0; j < length; j++) begin
      if ($isunknown(unload_bits[c][j])) begin
        unknown++;
        if (unknown <= 4) cells = {cells, $sformatf(" %0d", length - j)};
      end
      if (unload_bits[c][j] !== (pattern(c, 0, windows + j - length) ^ inverts)) changed++;
    end
    captures_changed += changed;
    if (unknown != 0) begin
      $display("FAIL %s: %0d of %0d captured bits unknown, cells%s%s counted from scan_in", name, unknown, length, cells,
               unknown > 4 ? " and more" : "");
      failures++;
      return;
    end
    for (int j = length; j < unload_bits[c].size(); j++) begin
      logic expected = pattern(c, 1, j - length) ^ inverts;
      if (unload_bits[c][j] !== expected) begin
        $display("FAIL %s: unload bit after pulse %0d is %b, expected %b", name, j, unload_bits[c][j], expected);
        failures++;
        return;
      end
      loaded++;
    end
    $display("PASS %s: %0d flush bits matched, %0d captured bits known (%0d changed), %0d loaded bits matched%s", name,
             flushed, length, changed, loaded, inverts ? ", inverting" : "");
  endfunction

  // SEQUENCE
  initial begin
    automatic int longest = 0;
    automatic int cells = 0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      cells += CHAIN_LENGTH[c];
    end
    windows = 2 * longest;
    void'($value$plusargs("windows=%d", windows));

    wait (start === 1'b1);
    step();
    phase_seen = scan_phase;

    // Load and flush
    for (int c = 0; c < CHAIN_COUNT; c++) scan_in[CHAIN_PORT[c]] = pattern(c, 0, 0);
    scan_en = 1'b1;
    shift(0, flush_bits);

    // One capture, then the second load while the captured cells come out
    capture();
    shift(1, unload_bits);

    for (int c = 0; c < CHAIN_COUNT; c++) judge(c);
    if (captures_changed == 0) begin
      $display("FAIL capture: no scan cell changed, so the capture pulses did not arrive");
      failures++;
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d failures over %0d chains", failures, CHAIN_COUNT);
      $error("scan shift simulation failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d scan cells, %0d windows a load", CHAIN_COUNT, cells, windows);
    end
    $finish;
  end

endmodule
