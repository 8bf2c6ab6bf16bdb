module scan_tester #(
  parameter int PINS = 6
) (
  output logic            clk,
  output logic            rst_n,
  input  logic            scan_phase,
  input  int              part_phase,
  output logic            scan_en,
  output logic [PINS-1:0] scan_in,
  input  logic [PINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  // TIMING IN PS
  localparam longint PERIOD = 833;
  localparam longint FIRST_RISE = 416;
  localparam longint WINDOW = 4 * PERIOD;
  localparam longint PIN_DELAY = 1300;          // every scan pin against its phase clock, scan_en against phase 0
  localparam longint MARGIN = 10;               // keeps tester events off the clk edges of a zero-delay netlist

  localparam int RESET_CYCLES = 8;
  localparam int MARKER_LIMIT = 16;             // clk cycles from the reset release to the first scan_phase toggle
  localparam int IDLE_WINDOWS = 8;

  int     windows;
  int     align_cycles = 0;
  int     phase_of [CHAIN_COUNT];
  longint origin = 0;
  int     load_start [2];
  int     capture_window;
  int     last_window;
  int     failures = 0;
  int     captures_changed = 0;
  logic   flush_bits [CHAIN_COUNT][$];
  logic   unload_bits [CHAIN_COUNT][$];
  string  timing_fault [CHAIN_COUNT];

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #0.416 clk = 1'b1;
      #0.417 clk = 1'b0;
    end
  end

  function automatic longint now();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps > now()) #(real'(time_ps - now()) / 1000.0);
  endtask

  function automatic longint window_start(int n);
    return origin + longint'(n) * WINDOW;
  endfunction

  // PIN WATCH
  longint     out_changed [PINS];
  logic [PINS-1:0] out_seen;
  longint     marker_changes [$];
  bit         marker_watch = 0;

  always @(scan_out) begin
    for (int i = 0; i < PINS; i++) begin
      if (scan_out[i] !== out_seen[i]) begin
        out_changed[i] = now();
        out_seen[i] = scan_out[i];
      end
    end
  end

  always @(scan_phase) begin
    if (marker_watch) begin
      if ($isunknown(scan_phase)) begin
        $display("FAIL scan_phase is %b at %0d ps, in window %0d", scan_phase, now(), (now() - origin) / WINDOW);
        finish_run();
      end
      marker_changes.push_back(now());
    end
  end

  task automatic finish_run();
    $display("SCAN FAIL");
    $error("scan shift simulation failed");
    $finish;
  endtask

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

  // STROBE AND DRIVE
  // scan_out must hold from PIN_DELAY before the pulse that would shift it on until that pulse.
  // scan_in is unknown from just after its phase's pulse until PIN_DELAY after it, as the
  // input budget allows, so a pin that a pulse takes too early shifts in an X.
  task automatic strobe(int c, longint pulse, ref logic stream [CHAIN_COUNT][$]);
    int pin = CHAIN_PORT[c];
    if (out_changed[pin] > pulse - PIN_DELAY && timing_fault[c] == "") begin
      timing_fault[c] = $sformatf("scan_out changed %0d ps before the strobe of the pulse at %0d ps, inside the %0d ps budget",
                                  pulse - out_changed[pin], pulse, PIN_DELAY);
    end
    stream[c].push_back(scan_out[pin]);
  endtask

  task automatic drive_phase(int phase, longint pulse, int load, int index);
    wait_until(pulse + MARGIN);
    for (int c = 0; c < CHAIN_COUNT; c++) if (phase_of[c] == phase) scan_in[CHAIN_PORT[c]] = 1'bx;
    wait_until(pulse + PIN_DELAY);
    for (int c = 0; c < CHAIN_COUNT; c++) if (phase_of[c] == phase) scan_in[CHAIN_PORT[c]] = pattern(c, load, index);
  endtask

  task automatic drive_enable(longint pulse, logic value);
    wait_until(pulse + MARGIN);
    scan_en = 1'bx;
    wait_until(pulse + PIN_DELAY);
    scan_en = value;
  endtask

  // WINDOWS
  // Window n begins at the phase 0 point origin + 4n clk periods. Phase k's pulse lies k clk
  // periods after it. Each window's events are started half a window ahead and may run into the
  // next window, since phase 3's drive ends 1.3 ns after a pulse that is 2.5 ns in.
  task automatic shift_phase(int n, int phase);
    longint pulse = window_start(n) + longint'(phase) * PERIOD;
    int     load = n > capture_window;
    int     index = n - load_start[load];
    wait_until(pulse - MARGIN);
    if (n > load_start[0] && n < capture_window) begin
      for (int c = 0; c < CHAIN_COUNT; c++) if (phase_of[c] == phase) strobe(c, pulse, flush_bits);
    end else if (n > capture_window) begin
      for (int c = 0; c < CHAIN_COUNT; c++) if (phase_of[c] == phase) strobe(c, pulse, unload_bits);
    end
    if (n == last_window) return;
    if (index + 1 < windows || load == 1) drive_phase(phase, pulse, load, index + 1);
    else drive_phase(phase, pulse, 1, 0);
  endtask

  // Every phase takes both capture pulses, so the bit from the last shift pulse is strobed before
  // the first of them.
  task automatic capture_strobe(int n);
    longint pulse = window_start(n) + PERIOD;
    wait_until(pulse - MARGIN);
    for (int c = 0; c < CHAIN_COUNT; c++) strobe(c, pulse, flush_bits);
  endtask

  task automatic start_window(int n);
    wait_until(window_start(n) - WINDOW / 2);
    if (n == load_start[0] - 1) begin
      fork
        drive_enable(window_start(n), 1'b1);
      join_none
      for (int phase = 0; phase < 4; phase++) begin
        fork
          automatic int p = phase;
          drive_phase(p, window_start(n) + longint'(p) * PERIOD, 0, 0);
        join_none
      end
    end else if (n == capture_window) begin
      fork
        drive_enable(window_start(n), 1'b1);
        capture_strobe(n);
      join_none
    end else if (n >= load_start[0]) begin
      if (n == capture_window - 1) begin
        fork
          drive_enable(window_start(n), 1'b0);
        join_none
      end
      for (int phase = 0; phase < 4; phase++) begin
        fork
          automatic int p = phase;
          shift_phase(n, p);
        join_none
      end
    end
  endtask

  // SCAN_PHASE
  // A shift window has one toggle and a capture window two, one clk period apart. Every toggle
  // must have settled PIN_DELAY before the window's next phase 0 point.
  function automatic void judge_marker();
    int     count [] = new[last_window + 2];
    longint offset [][$] = new[last_window + 2];
    for (int i = 0; i < marker_changes.size(); i++) begin
      longint since = marker_changes[i] - origin;
      int     n = since < 0 ? -1 : int'(since / WINDOW);
      if (n < 1 || n > last_window) begin
        $display("FAIL scan_phase toggled at %0d ps, outside windows 1 to %0d", marker_changes[i], last_window);
        failures++;
        return;
      end
      count[n]++;
      offset[n].push_back(since - longint'(n) * WINDOW);
    end
    for (int n = 1; n <= last_window; n++) begin
      int expected = n < load_start[0] ? 0 : n == capture_window ? 2 : 1;
      string kind = n < load_start[0] ? "idle" : n == capture_window ? "capture" : "shift";
      bit late = 0;
      foreach (offset[n][i]) late |= offset[n][i] > WINDOW - PIN_DELAY;
      if (count[n] != expected) begin
        $display("FAIL scan_phase toggled %0d times in %s window %0d, expected %0d", count[n], kind, n, expected);
        failures++;
        return;
      end
      if (late) begin
        $display("FAIL scan_phase toggled %0d ps into %s window %0d, later than %0d ps before the next window", offset[n][$],
                 kind, n, PIN_DELAY);
        failures++;
        return;
      end
      if (n == capture_window && offset[n][1] - offset[n][0] != PERIOD) begin
        $display("FAIL capture pulses %0d ps apart, expected one clk period", offset[n][1] - offset[n][0]);
        failures++;
        return;
      end
    end
    $display("PASS scan_phase: one toggle in each of %0d shift windows, two in the capture window, none in %0d idle windows",
             last_window - load_start[0], load_start[0] - 1);
  endfunction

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
                            CHAIN_PORT[c], phase_of[c], length);

    if (timing_fault[c] != "") begin
      $display("FAIL %s: %s", name, timing_fault[c]);
      failures++;
      return;
    end

    // Flush, every bit after the chain's length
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

    // Unload, the captured cells and then every bit of the second load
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
    automatic longint seen;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    out_seen = 'x;
    for (int i = 0; i < PINS; i++) out_changed[i] = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      cells += CHAIN_LENGTH[c];
      timing_fault[c] = "";
    end
    windows = 2 * longest;
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("align_cycles=%d", align_cycles));

    // Reset, then the marker's toggle at the release edge gives the first phase 0 point
    repeat (RESET_CYCLES) @(negedge clk);
    for (int c = 0; c < CHAIN_COUNT; c++) phase_of[c] = part_phase >= 0 ? part_phase : CHAIN_PHASE[c];
    if (scan_phase !== 1'b0) begin
      $display("FAIL scan_phase is %b in reset, expected 0", scan_phase);
      finish_run();
    end
    marker_watch = 1;
    rst_n = 1'b1;
    for (int k = 0; k < MARKER_LIMIT && marker_changes.size() == 0; k++) @(negedge clk);
    if (marker_changes.size() == 0) begin
      $display("FAIL timeout: no scan_phase toggle within %0d clk cycles of the reset release", MARKER_LIMIT);
      finish_run();
    end
    seen = marker_changes.pop_front();
    origin = FIRST_RISE + (seen - FIRST_RISE) / PERIOD * PERIOD + longint'(align_cycles) * PERIOD;
    if (align_cycles != 0) $display("NOTE tester aligned %0d clk cycles off the scan_phase toggle", align_cycles);

    // One load, one capture, and a second load while the captured cells come out
    load_start[0] = IDLE_WINDOWS + 1;
    capture_window = load_start[0] + windows;
    load_start[1] = capture_window + 1;
    last_window = load_start[1] + windows;
    for (int n = 1; n <= last_window; n++) start_window(n);
    wait_until(window_start(last_window + 1) - MARGIN);
    marker_watch = 0;

    judge_marker();
    for (int c = 0; c < CHAIN_COUNT; c++) judge(c);
    if (failures == 0 && captures_changed == 0) begin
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
