// Widths and codes shared by the partition and the top.
package pyu_pkg;

  // FIELD WIDTHS
  localparam int THREAD_BITS  = 5;
  localparam int SLOTS        = 4;
  localparam int SLOT_BITS    = 2;
  localparam int LINE_BITS    = 34;   // address bits 39 to 6
  localparam int TIMEOUT_BITS = 16;
  localparam int PRIO_BITS    = 2;
  localparam int BEAT_BITS    = 2;
  localparam int RESP_BITS    = 2;
  localparam int WORD_BITS    = 64;
  localparam int BEAT_DATA    = 128;
  localparam int LS_ADDR_BITS = 10;

  // QUEUE SIZES
  localparam int YIELD_DEPTH = 4;
  localparam int REQ_DEPTH   = 8;
  localparam int LS_DEPTH    = 2;
  localparam int MAX_FILLS   = 3;     // fills in flight per slot

  // SCAN
  localparam int PART_CHAINS = 6;     // scan chains of one partition

  // RESUME CAUSES
  localparam logic [1:0] CAUSE_ALL     = 2'd0;
  localparam logic [1:0] CAUSE_ANY     = 2'd1;
  localparam logic [1:0] CAUSE_TIMEOUT = 2'd2;
  localparam logic [1:0] CAUSE_NO_WAIT = 2'd3;

  // Banks are 256 rows above 16 threads and 128 rows at 16 or fewer.
  function automatic int bank_rows(int threads);
    return (threads > 16) ? 256 : 128;
  endfunction

endpackage
