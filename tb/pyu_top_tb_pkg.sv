package pyu_top_tb_pkg;

  localparam int THREADS    = 32;
  localparam int PARTITIONS = 8;
  localparam int SLOTS      = 4;
  localparam int REQ_DEPTH  = 8;      // a partition's request queue, not counting req_*

  // Bound from the last beat at a partition input to its resume, and the spine's latency
  localparam int PART_BOUND   = 6;
  localparam int SPINE_CYCLES = 2;

  // Register map
  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_TICK      = 12'h004;
  localparam logic [11:0] REG_CMD       = 12'h008;
  localparam logic [11:0] REG_STATUS    = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;
  localparam logic [11:0] REG_DROPS     = 12'h014;

  // Resume causes
  localparam logic [1:0] CAUSE_ALL     = 2'd0;
  localparam logic [1:0] CAUSE_ANY     = 2'd1;
  localparam logic [1:0] CAUSE_TIMEOUT = 2'd2;
  localparam logic [1:0] CAUSE_NOWAIT  = 2'd3;

  // Failures of the checkers that the RTL runs bind into the design
  int bound_failures = 0;

  // Lines at or above this address take the memory's slow latency
  localparam logic [33:0] SLOW_LINES = 34'h3_0000_0000;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // 64-bit word of a line as the memory returns it: beat 0 to 3, half 0 is rdata[63:0]
  function automatic logic [63:0] line_word(logic [33:0] line, int beat, int half);
    return mix64({27'h2d5a3c1, line, beat[1:0], half[0]});
  endfunction

  function automatic logic [127:0] line_beat(logic [33:0] line, int beat);
    return {line_word(line, beat, 1), line_word(line, beat, 0)};
  endfunction

  function automatic int count_ones4(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

endpackage
