module pyu_top_memory
  import pyu_top_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  input  int           ready_mode,          // 0 always ready, 1 random, 2 ready 24 of every 32 cycles
  input  int           latency_min,
  input  int           latency_max,
  input  int           slow_latency,
  input  int           error_permille,
  input  int           stray_requests,      // raising it by one sends a burst that nobody asked for
  input  logic [9:0]   stray_id,
  input  int           stray_length,        // beats of such a burst, the last one with RLAST
  input  logic         echo_last,           // every last beat is followed at once by one stray beat of its ID
  input  logic         offer_in_reset,      // R beats of random IDs are offered while rst_n is low

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [9:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,

  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [9:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,

  output int           outstanding,
  output int           echoes,
  output int           failures
);

  typedef struct {
    int          serial;
    logic [9:0]  id;
    logic [33:0] line;
    longint      due;
    int          beat;
    int          length;
    logic        stray;
    logic [1:0]  resp [4];
  } burst_t;

  burst_t     bursts [$];
  longint     cycle;
  int         serial_next;
  int         stray_done;
  int         presented;                    // serial of the burst on the R port, or -1

  logic       ar_fire;
  logic       r_fire;
  logic [9:0] ar_id_taken;
  logic [39:0] ar_addr_taken;
  logic       ar_pending;
  logic [39:0] ar_addr_held;
  logic [9:0] ar_id_held;

  task automatic report(string message);
    failures++;
    $display("BENCH FAIL memory: %s at cycle %0d", message, cycle);
    $error("memory: %s", message);
  endtask

  initial begin
    arready     = 1'b0;
    rvalid      = 1'b0;
    rdata       = '0;
    rid         = '0;
    rresp       = '0;
    rlast       = 1'b0;
    cycle       = 0;
    serial_next = 0;
    stray_done  = 0;
    presented   = -1;
    outstanding = 0;
    echoes      = 0;
    failures    = 0;
    ar_fire     = 1'b0;
    r_fire      = 1'b0;
    ar_pending  = 1'b0;
  end

  // SAMPLE AT THE EDGE
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ar_fire <= rst_n && active && arvalid && arready;
    r_fire  <= rst_n && active && rvalid && rready;
    ar_id_taken   <= arid;
    ar_addr_taken <= araddr;

    if (rst_n && active && arvalid) begin
      if (arlen !== 8'd3 || arsize !== 3'd4 || arburst !== 2'd1 || arlock !== 1'b0 ||
          arcache !== 4'b0011 || arprot !== 3'b000 || arqos !== 4'd0) begin
        report($sformatf("AR attributes len %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                         arlen, arsize, arburst, arlock, arcache, arprot, arqos));
      end
      if (araddr[5:0] !== 6'd0) begin
        report($sformatf("ARADDR %h not line aligned", araddr));
      end
    end

    // AR must hold until taken
    if (rst_n && active && ar_pending) begin
      if (arvalid !== 1'b1) begin
        report("ARVALID dropped before ARREADY");
      end else if (araddr !== ar_addr_held || arid !== ar_id_held) begin
        report("AR changed while waiting for ARREADY");
      end
    end
    ar_pending   <= rst_n && active && arvalid && !arready;
    ar_addr_held <= araddr;
    ar_id_held   <= arid;
  end

  function automatic int find_burst(int serial);
    foreach (bursts[i]) begin
      if (bursts[i].serial == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int pick_latency(logic [33:0] line);
    if (line >= SLOW_LINES) begin
      return slow_latency;
    end
    if (latency_max <= latency_min) begin
      return latency_min;
    end
    return latency_min + int'($urandom_range(latency_max - latency_min));
  endfunction

  task automatic add_burst(logic [9:0] id, logic [33:0] line, longint due, logic error_allowed);
    burst_t entry;
    entry.serial = serial_next;
    entry.id     = id;
    entry.line   = line;
    entry.due    = due;
    entry.beat   = 0;
    entry.length = 4;
    entry.stray  = 1'b0;
    for (int b = 0; b < 4; b++) begin
      entry.resp[b] = 2'b00;
    end
    if (error_allowed && error_permille > 0 && int'($urandom_range(999)) < error_permille) begin
      // SLVERR for even lines and DECERR for odd ones, on one beat or on all four
      if ($urandom_range(1) == 0) begin
        entry.resp[$urandom_range(3)] = line[0] ? 2'b11 : 2'b10;
      end else begin
        for (int b = 0; b < 4; b++) begin
          entry.resp[b] = line[0] ? 2'b11 : 2'b10;
        end
      end
    end
    serial_next++;
    bursts.push_back(entry);
  endtask

  // DRIVE BETWEEN EDGES
  always @(negedge clk) begin
    if (!rst_n || !active) begin
      bursts.delete();
      presented = -1;
      rvalid    = 1'b0;
      arready   = 1'b0;
      rlast     = 1'b0;
      rdata     = {$urandom, $urandom, $urandom, $urandom};
      rid       = 10'($urandom);
      rresp     = 2'($urandom);
      stray_done = stray_requests;
      if (!rst_n && active && offer_in_reset) begin
        rvalid = 1'b1;
        rlast  = 1'($urandom);
      end
    end else begin
      logic       holding;
      logic       echo;
      logic [9:0] echo_id;
      logic [1023:0] seen;
      automatic int candidates [$];
      int         index;
      int         choice;

      // Taken requests
      if (ar_fire) begin
        add_burst(ar_id_taken, ar_addr_taken[39:6], cycle + pick_latency(ar_addr_taken[39:6]), 1'b1);
      end

      // Consumed beat
      holding = 1'b0;
      echo    = 1'b0;
      echo_id = '0;
      if (presented >= 0) begin
        index = find_burst(presented);
        if (r_fire) begin
          bursts[index].beat++;
          if (bursts[index].beat == bursts[index].length) begin
            echo    = echo_last && !bursts[index].stray;
            echo_id = bursts[index].id;
            bursts.delete(index);
            presented = -1;
          end
        end else begin
          holding = 1'b1;
        end
      end

      // Bursts nobody asked for go ahead of the rest
      while (stray_done < stray_requests) begin
        burst_t entry;
        add_burst(stray_id, 34'h1_2345_6789, cycle, 1'b0);
        entry = bursts.pop_back();
        entry.length = stray_length;
        entry.stray  = 1'b1;
        bursts.push_front(entry);
        stray_done++;
      end

      // An echo goes out in the cycle after the last beat, outside the protocol
      if (echo) begin
        burst_t entry;
        add_burst(echo_id, 34'h1_2345_6789, cycle, 1'b0);
        entry = bursts.pop_back();
        entry.length = 1;
        entry.stray  = 1'b1;
        bursts.push_front(entry);
        presented = entry.serial;
        echoes++;
      end

      // Next beat: one due burst for each ID, oldest first, which keeps same-ID order
      if (!holding && !echo) begin
        seen = '0;
        foreach (bursts[i]) begin
          if (!seen[bursts[i].id]) begin
            seen[bursts[i].id] = 1'b1;
            if (bursts[i].due <= cycle && candidates.size() < 16) begin
              candidates.push_back(i);
            end
          end
        end
        if (candidates.size() == 0) begin
          presented = -1;
        end else begin
          // Stay on the burst just sent from half of the time, so that IDs interleave
          choice = candidates[$urandom_range(candidates.size() - 1)];
          foreach (candidates[k]) begin
            if (bursts[candidates[k]].serial == presented && $urandom_range(1) == 0) begin
              choice = candidates[k];
            end
          end
          presented = bursts[choice].serial;
        end
      end

      if (presented >= 0) begin
        index  = find_burst(presented);
        rvalid = 1'b1;
        rid    = bursts[index].id;
        rdata  = line_beat(bursts[index].line, bursts[index].beat);
        rresp  = bursts[index].resp[bursts[index].beat];
        rlast  = bursts[index].beat == bursts[index].length - 1;
      end else begin
        rvalid = 1'b0;
        rdata  = {$urandom, $urandom, $urandom, $urandom};
        rid    = 10'($urandom);
        rresp  = 2'($urandom);
        rlast  = 1'($urandom);
      end

      case (ready_mode)
        0:       arready = 1'b1;
        1:       arready = $urandom_range(3) != 0;
        default: arready = (cycle % 32) < 24;
      endcase
    end
    outstanding = bursts.size();
  end

endmodule
