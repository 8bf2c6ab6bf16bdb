// Top level of the thread memory unit, with its eight partitions and the logic between them.
module pyu_top
  import pyu_pkg::PART_CHAINS;
#(
  parameter int TOP_CHAINS = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,

  // AXI4 READ ADDRESS
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  output logic [39:0]    m_axi_araddr,
  output logic [9:0]     m_axi_arid,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  output logic           m_axi_arlock,
  output logic [3:0]     m_axi_arcache,
  output logic [2:0]     m_axi_arprot,
  output logic [3:0]     m_axi_arqos,

  // AXI4 READ DATA
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,
  input  logic [127:0]   m_axi_rdata,
  input  logic [9:0]     m_axi_rid,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,

  // APB3
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // CORE 0
  input  logic           core0_yield_valid,
  output logic           core0_yield_ready,
  input  logic [4:0]     core0_yield_thread,
  input  logic [3:0]     core0_yield_mask,
  input  logic [3:0]     core0_yield_fetch,
  input  logic [135:0]   core0_yield_lines,
  input  logic           core0_yield_all,
  input  logic [1:0]     core0_yield_prio,
  input  logic [15:0]    core0_yield_timeout,
  output logic           core0_resume_valid,
  input  logic           core0_resume_ready,
  output logic [4:0]     core0_resume_thread,
  output logic [1:0]     core0_resume_cause,
  output logic [3:0]     core0_resume_landed,
  output logic [3:0]     core0_resume_error,
  input  logic           core0_ls_valid,
  output logic           core0_ls_ready,
  input  logic           core0_ls_write,
  input  logic [9:0]     core0_ls_addr,
  input  logic [63:0]    core0_ls_wdata,
  output logic           core0_ls_rvalid,
  output logic [63:0]    core0_ls_rdata,

  // CORE 1
  input  logic           core1_yield_valid,
  output logic           core1_yield_ready,
  input  logic [4:0]     core1_yield_thread,
  input  logic [3:0]     core1_yield_mask,
  input  logic [3:0]     core1_yield_fetch,
  input  logic [135:0]   core1_yield_lines,
  input  logic           core1_yield_all,
  input  logic [1:0]     core1_yield_prio,
  input  logic [15:0]    core1_yield_timeout,
  output logic           core1_resume_valid,
  input  logic           core1_resume_ready,
  output logic [4:0]     core1_resume_thread,
  output logic [1:0]     core1_resume_cause,
  output logic [3:0]     core1_resume_landed,
  output logic [3:0]     core1_resume_error,
  input  logic           core1_ls_valid,
  output logic           core1_ls_ready,
  input  logic           core1_ls_write,
  input  logic [9:0]     core1_ls_addr,
  input  logic [63:0]    core1_ls_wdata,
  output logic           core1_ls_rvalid,
  output logic [63:0]    core1_ls_rdata,

  // CORE 2
  input  logic           core2_yield_valid,
  output logic           core2_yield_ready,
  input  logic [4:0]     core2_yield_thread,
  input  logic [3:0]     core2_yield_mask,
  input  logic [3:0]     core2_yield_fetch,
  input  logic [135:0]   core2_yield_lines,
  input  logic           core2_yield_all,
  input  logic [1:0]     core2_yield_prio,
  input  logic [15:0]    core2_yield_timeout,
  output logic           core2_resume_valid,
  input  logic           core2_resume_ready,
  output logic [4:0]     core2_resume_thread,
  output logic [1:0]     core2_resume_cause,
  output logic [3:0]     core2_resume_landed,
  output logic [3:0]     core2_resume_error,
  input  logic           core2_ls_valid,
  output logic           core2_ls_ready,
  input  logic           core2_ls_write,
  input  logic [9:0]     core2_ls_addr,
  input  logic [63:0]    core2_ls_wdata,
  output logic           core2_ls_rvalid,
  output logic [63:0]    core2_ls_rdata,

  // CORE 3
  input  logic           core3_yield_valid,
  output logic           core3_yield_ready,
  input  logic [4:0]     core3_yield_thread,
  input  logic [3:0]     core3_yield_mask,
  input  logic [3:0]     core3_yield_fetch,
  input  logic [135:0]   core3_yield_lines,
  input  logic           core3_yield_all,
  input  logic [1:0]     core3_yield_prio,
  input  logic [15:0]    core3_yield_timeout,
  output logic           core3_resume_valid,
  input  logic           core3_resume_ready,
  output logic [4:0]     core3_resume_thread,
  output logic [1:0]     core3_resume_cause,
  output logic [3:0]     core3_resume_landed,
  output logic [3:0]     core3_resume_error,
  input  logic           core3_ls_valid,
  output logic           core3_ls_ready,
  input  logic           core3_ls_write,
  input  logic [9:0]     core3_ls_addr,
  input  logic [63:0]    core3_ls_wdata,
  output logic           core3_ls_rvalid,
  output logic [63:0]    core3_ls_rdata,

  // CORE 4
  input  logic           core4_yield_valid,
  output logic           core4_yield_ready,
  input  logic [4:0]     core4_yield_thread,
  input  logic [3:0]     core4_yield_mask,
  input  logic [3:0]     core4_yield_fetch,
  input  logic [135:0]   core4_yield_lines,
  input  logic           core4_yield_all,
  input  logic [1:0]     core4_yield_prio,
  input  logic [15:0]    core4_yield_timeout,
  output logic           core4_resume_valid,
  input  logic           core4_resume_ready,
  output logic [4:0]     core4_resume_thread,
  output logic [1:0]     core4_resume_cause,
  output logic [3:0]     core4_resume_landed,
  output logic [3:0]     core4_resume_error,
  input  logic           core4_ls_valid,
  output logic           core4_ls_ready,
  input  logic           core4_ls_write,
  input  logic [9:0]     core4_ls_addr,
  input  logic [63:0]    core4_ls_wdata,
  output logic           core4_ls_rvalid,
  output logic [63:0]    core4_ls_rdata,

  // CORE 5
  input  logic           core5_yield_valid,
  output logic           core5_yield_ready,
  input  logic [4:0]     core5_yield_thread,
  input  logic [3:0]     core5_yield_mask,
  input  logic [3:0]     core5_yield_fetch,
  input  logic [135:0]   core5_yield_lines,
  input  logic           core5_yield_all,
  input  logic [1:0]     core5_yield_prio,
  input  logic [15:0]    core5_yield_timeout,
  output logic           core5_resume_valid,
  input  logic           core5_resume_ready,
  output logic [4:0]     core5_resume_thread,
  output logic [1:0]     core5_resume_cause,
  output logic [3:0]     core5_resume_landed,
  output logic [3:0]     core5_resume_error,
  input  logic           core5_ls_valid,
  output logic           core5_ls_ready,
  input  logic           core5_ls_write,
  input  logic [9:0]     core5_ls_addr,
  input  logic [63:0]    core5_ls_wdata,
  output logic           core5_ls_rvalid,
  output logic [63:0]    core5_ls_rdata,

  // CORE 6
  input  logic           core6_yield_valid,
  output logic           core6_yield_ready,
  input  logic [4:0]     core6_yield_thread,
  input  logic [3:0]     core6_yield_mask,
  input  logic [3:0]     core6_yield_fetch,
  input  logic [135:0]   core6_yield_lines,
  input  logic           core6_yield_all,
  input  logic [1:0]     core6_yield_prio,
  input  logic [15:0]    core6_yield_timeout,
  output logic           core6_resume_valid,
  input  logic           core6_resume_ready,
  output logic [4:0]     core6_resume_thread,
  output logic [1:0]     core6_resume_cause,
  output logic [3:0]     core6_resume_landed,
  output logic [3:0]     core6_resume_error,
  input  logic           core6_ls_valid,
  output logic           core6_ls_ready,
  input  logic           core6_ls_write,
  input  logic [9:0]     core6_ls_addr,
  input  logic [63:0]    core6_ls_wdata,
  output logic           core6_ls_rvalid,
  output logic [63:0]    core6_ls_rdata,

  // CORE 7
  input  logic           core7_yield_valid,
  output logic           core7_yield_ready,
  input  logic [4:0]     core7_yield_thread,
  input  logic [3:0]     core7_yield_mask,
  input  logic [3:0]     core7_yield_fetch,
  input  logic [135:0]   core7_yield_lines,
  input  logic           core7_yield_all,
  input  logic [1:0]     core7_yield_prio,
  input  logic [15:0]    core7_yield_timeout,
  output logic           core7_resume_valid,
  input  logic           core7_resume_ready,
  output logic [4:0]     core7_resume_thread,
  output logic [1:0]     core7_resume_cause,
  output logic [3:0]     core7_resume_landed,
  output logic [3:0]     core7_resume_error,
  input  logic           core7_ls_valid,
  output logic           core7_ls_ready,
  input  logic           core7_ls_write,
  input  logic [9:0]     core7_ls_addr,
  input  logic [63:0]    core7_ls_wdata,
  output logic           core7_ls_rvalid,
  output logic [63:0]    core7_ls_rdata,

  // BUS
  input  logic [575:0]   bus_in,
  output logic [575:0]   bus_out,

  // TEST
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [8*PART_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [8*PART_CHAINS+TOP_CHAINS-1:0] scan_out,
  output logic           scan_phase
);

  // CLOCKS AND RESETS
  logic [3:0]            phase_enable;
  logic                  scan_shift;          // shift enable of every scan flop
  logic [3:0]            clk_pair;            // partitions 2k and 2k+1
  logic                  clk_west;
  logic [3:0]            clk_column;          // request node and column registers of spine column k
  logic [1:0]            clk_node2;           // second request level, west and east half
  logic                  clk_root;
  logic                  clk_fill;
  logic                  clk_east;
  logic                  reset_west_n;
  logic                  reset_top_n;
  logic                  reset_gates_n;
  logic                  preset_n;
  logic                  preset_clk_n;
  logic [7:0]            part_rst_n;

  // READ PATH
  logic                  ar_valid;
  logic                  r_ready;
  logic [7:0]            req_valid;
  logic [7:0]            req_ready;
  logic [7:0]            req_grant;
  logic [7:0][4:0]       req_thread;
  logic [7:0][1:0]       req_slot;
  logic [7:0][33:0]      req_line;
  logic [3:0]            node1_valid;
  logic [3:0]            node1_ready;
  logic [3:0][41:0]      node1_data;
  logic [1:0]            node2_valid;
  logic [1:0]            node2_ready;
  logic [1:0][42:0]      node2_data;
  logic                  node3_valid;
  logic                  node3_ready;
  logic [43:0]           node3_data;
  logic                  beat_valid;
  logic [9:0]            beat_id;
  logic [1:0]            beat_resp;
  logic                  beat_last;
  logic [127:0]          beat_data;
  logic [7:0]            fill_valid;
  logic [7:0]            fill_select;
  logic [4:0]            fill_thread;
  logic [1:0]            fill_slot;
  logic                  fill_last;
  logic [1:0]            fill_resp;
  logic [127:0]          fill_data;

  // CONFIGURATION AND STATUS
  logic                  settings_send;
  logic [16:0]           settings_data;
  logic                  settings_start;
  logic                  settings_idle;
  logic                  clk_ready;
  logic                  command_start;
  logic                  command_refused;
  logic                  command_done;
  logic                  command_fail;
  logic [55:0]           status_data;
  logic [55:0]           status_snapshot;
  logic                  cfg_enable;
  logic [15:0]           cfg_period;
  logic                  cfg_tick;
  logic                  bist_start;
  logic [7:0]            part_enable;
  logic [7:0]            part_tick;
  logic [7:0]            part_bist_start;
  logic [7:0]            part_bist_done;
  logic [7:0][3:0]       part_bist_fail;
  logic [7:0]            part_stat_drop;
  logic [7:0]            bist_done;
  logic [7:0][3:0]       bist_fail;
  logic [7:0]            stat_drop;
  logic [15:0]           drops;
  logic [575:0]          bus_middle;

  // HANDSHAKES BEFORE THE PORT GATES
  logic                  apb_ready;
  logic [7:0]            part_yield_ready;
  logic [7:0]            part_resume_valid;
  logic [7:0]            part_ls_ready;
  logic [7:0]            part_ls_rvalid;
  logic                  ar_ready;
  logic                  r_valid;
  logic                  apb_select;
  logic [7:0]            part_yield_valid;
  logic [7:0]            part_resume_ready;
  logic [7:0]            part_ls_valid;

  // RESETS
  pyu_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .reset_west_n (reset_west_n),
    .reset_top_n  (reset_top_n),
    .reset_gates_n(reset_gates_n),
    .preset_n     (preset_n),
    .preset_clk_n (preset_clk_n)
  );

  // SHIFT CLOCK GENERATOR
  pyu_top_clkgen u_clkgen (
    .clk         (clk),
    .rst_n       (reset_gates_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .phase_enable(phase_enable),
    .scan_shift  (scan_shift)
  );

  // PHASE CLOCK GATES
  // The phase gates must never open on scan_en, so their test pins are tied low.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    pyu_clock_gate u_gate (
      .clk        (clk),
      .enable     (phase_enable[pair]),
      .test_enable(1'b0),
      .gclk       (clk_pair[pair])
    );
  end

  pyu_clock_gate u_gate_west (
    .clk        (clk),
    .enable     (phase_enable[0]),
    .test_enable(1'b0),
    .gclk       (clk_west)
  );

  // Every spine region has a gate of its own on the same enable, so that each is clocked from
  // its own tap of the trunk. One gate for all spine registers was 340 ps deep alone (run T01).
  for (genvar column = 0; column < 4; column++) begin : g_spine_column
    pyu_clock_gate u_gate (
      .clk        (clk),
      .enable     (phase_enable[0]),
      .test_enable(1'b0),
      .gclk       (clk_column[column])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_spine_node2
    pyu_clock_gate u_gate (
      .clk        (clk),
      .enable     (phase_enable[0]),
      .test_enable(1'b0),
      .gclk       (clk_node2[half])
    );
  end

  pyu_clock_gate u_gate_root (
    .clk        (clk),
    .enable     (phase_enable[0]),
    .test_enable(1'b0),
    .gclk       (clk_root)
  );

  pyu_clock_gate u_gate_fill (
    .clk        (clk),
    .enable     (phase_enable[0]),
    .test_enable(1'b0),
    .gclk       (clk_fill)
  );

  pyu_clock_gate u_gate_east (
    .clk        (clk),
    .enable     (phase_enable[0]),
    .test_enable(1'b0),
    .gclk       (clk_east)
  );

  pyu_top_marker u_marker (
    .clk       (clk_west),
    .rst_n     (reset_top_n),
    .test_mode (test_mode),
    .scan_phase(scan_phase)
  );

  // REQUEST TREE
  // Column k merges partition k of the north row with partition k+4 of the south row.
  for (genvar column = 0; column < 4; column++) begin : g_node1
    pyu_top_axi_arb #(.WIDTH(41)) u_node (
      .clk      (clk_column[column]),
      .rst_n    (reset_top_n),
      .in_valid ({req_valid[column+4], req_valid[column]}),
      .in_ready ({req_grant[column+4], req_grant[column]}),
      .in_data  ({{req_thread[column+4], req_slot[column+4], req_line[column+4]}, {req_thread[column], req_slot[column], req_line[column]}}),
      .out_valid(node1_valid[column]),
      .out_ready(node1_ready[column]),
      .out_data (node1_data[column])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_node2
    pyu_top_axi_arb #(.WIDTH(42)) u_node (
      .clk      (clk_node2[half]),
      .rst_n    (reset_top_n),
      .in_valid (node1_valid[2*half +: 2]),
      .in_ready (node1_ready[2*half +: 2]),
      .in_data  (node1_data[2*half +: 2]),
      .out_valid(node2_valid[half]),
      .out_ready(node2_ready[half]),
      .out_data (node2_data[half])
    );
  end

  pyu_top_axi_arb #(.WIDTH(43)) u_node3 (
    .clk      (clk_root),
    .rst_n    (reset_top_n),
    .in_valid (node2_valid),
    .in_ready (node2_ready),
    .in_data  (node2_data),
    .out_valid(node3_valid),
    .out_ready(node3_ready),
    .out_data (node3_data)
  );

  pyu_top_axi_ar u_axi_ar (
    .clk          (clk_west),
    .rst_n        (reset_top_n),
    .in_valid     (node3_valid),
    .in_ready     (node3_ready),
    .in_data      (node3_data),
    .m_axi_arvalid(ar_valid),
    .m_axi_arready(ar_ready),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arid   (m_axi_arid),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arlock (m_axi_arlock),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot (m_axi_arprot),
    .m_axi_arqos  (m_axi_arqos)
  );

  // READ DATA
  pyu_top_axi_r u_axi_r (
    .clk          (clk_west),
    .rst_n        (reset_top_n),
    .reset_early_n(reset_west_n),
    .m_axi_rvalid (r_valid),
    .m_axi_rready (r_ready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .beat_valid   (beat_valid),
    .beat_id      (beat_id),
    .beat_resp    (beat_resp),
    .beat_last    (beat_last),
    .beat_data    (beat_data)
  );

  pyu_top_fill u_fill (
    .clk        (clk_fill),
    .rst_n      (reset_top_n),
    .beat_valid (beat_valid),
    .beat_id    (beat_id),
    .beat_resp  (beat_resp),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .fill_valid (fill_select),
    .fill_thread(fill_thread),
    .fill_slot  (fill_slot),
    .fill_last  (fill_last),
    .fill_resp  (fill_resp),
    .fill_data  (fill_data)
  );

  // REGISTER BLOCK
  pyu_top_regs u_regs (
    .pclk           (pclk),
    .preset_n       (preset_n),
    .apb_psel       (apb_select),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_ready),
    .apb_pslverr    (apb_pslverr),
    .settings_send  (settings_send),
    .settings_data  (settings_data),
    .settings_start (settings_start),
    .settings_idle  (settings_idle),
    .clk_ready      (clk_ready),
    .command_start  (command_start),
    .command_refused(command_refused),
    .command_done   (command_done),
    .command_fail   (command_fail),
    .status_data    (status_data)
  );

  pyu_top_cdc u_cdc (
    .pclk           (pclk),
    .preset_n       (preset_n),
    .settings_send  (settings_send),
    .settings_data  (settings_data),
    .settings_start (settings_start),
    .settings_idle  (settings_idle),
    .clk_ready      (clk_ready),
    .command_start  (command_start),
    .command_refused(command_refused),
    .command_done   (command_done),
    .command_fail   (command_fail),
    .status_data    (status_data),
    .clk            (clk_west),
    .rst_n          (reset_top_n),
    .preset_clk_n   (preset_clk_n),
    .cfg_enable     (cfg_enable),
    .cfg_period     (cfg_period),
    .bist_start     (bist_start),
    .status_snapshot(status_snapshot)
  );

  // CLK SIDE SETTINGS AND STATUS
  pyu_top_tick u_tick (
    .clk   (clk_west),
    .rst_n (reset_top_n),
    .period(cfg_period),
    .tick  (cfg_tick)
  );

  pyu_top_drops u_drops (
    .clk  (clk_west),
    .rst_n(reset_top_n),
    .drop (stat_drop),
    .count(drops)
  );

  assign status_snapshot = {bist_done, bist_fail, drops};

  // SPINE COLUMNS
  for (genvar column = 0; column < 4; column++) begin : g_column
    pyu_top_column u_column (
      .clk            (clk_column[column]),
      .rst_n          (reset_top_n),
      .reset_west_n   (reset_west_n),
      .cfg_enable     (cfg_enable),
      .cfg_tick       (cfg_tick),
      .bist_start     (bist_start),
      .part_rst_n     ({part_rst_n[column+4], part_rst_n[column]}),
      .part_enable    ({part_enable[column+4], part_enable[column]}),
      .part_tick      ({part_tick[column+4], part_tick[column]}),
      .part_bist_start({part_bist_start[column+4], part_bist_start[column]}),
      .part_bist_done ({part_bist_done[column+4], part_bist_done[column]}),
      .part_bist_fail ({part_bist_fail[column+4], part_bist_fail[column]}),
      .part_stat_drop ({part_stat_drop[column+4], part_stat_drop[column]}),
      .bist_done      ({bist_done[column+4], bist_done[column]}),
      .bist_fail      ({bist_fail[column+4], bist_fail[column]}),
      .stat_drop      ({stat_drop[column+4], stat_drop[column]})
    );
  end

  // BUS PIPELINE
  // The two stages are apart on purpose: the first is placed in the west column and
  // the second near the east edge.
  pyu_top_bus #(.WIDTH(576)) u_bus_west (
    .clk(clk_west),
    .d  (bus_in),
    .q  (bus_middle)
  );

  pyu_top_bus #(.WIDTH(576)) u_bus_east (
    .clk(clk_east),
    .d  (bus_middle),
    .q  (bus_out)
  );

  // SCAN
  // The top's own chains are stitched in the layout, so the RTL leaves them open.
  assign scan_out[8*PART_CHAINS +: TOP_CHAINS] = '0;

  // PORT GATES
  // A handshake bit is held low by the pin from the cycle in which its reset falls, and by
  // the synchronized reset until the registers behind it hold their reset values. The pins
  // also cover power-up, while those registers are unknown. reset_west_n covers the cycles
  // after a short reset before the AR register has been reset, and it drives fewer loads
  // than reset_top_n.
  assign m_axi_arvalid = ar_valid & rst_n & reset_west_n;
  assign m_axi_rready = r_ready & rst_n;
  assign apb_pready = apb_ready & presetn & preset_n;

  // The handshake inputs take the same gates, so no logic behind a port acts on a transfer
  // that the port does not show.
  assign ar_ready = m_axi_arready & rst_n & reset_west_n;
  assign r_valid = m_axi_rvalid & rst_n;
  assign apb_select = apb_psel & presetn & preset_n;

  // The partitions hold these low with their own rst_n, so the pin covers the cycles before it.
  assign core0_yield_ready = part_yield_ready[0] & rst_n;
  assign core0_resume_valid = part_resume_valid[0] & rst_n;
  assign core0_ls_ready = part_ls_ready[0] & rst_n;
  assign core0_ls_rvalid = part_ls_rvalid[0] & rst_n;
  assign core1_yield_ready = part_yield_ready[1] & rst_n;
  assign core1_resume_valid = part_resume_valid[1] & rst_n;
  assign core1_ls_ready = part_ls_ready[1] & rst_n;
  assign core1_ls_rvalid = part_ls_rvalid[1] & rst_n;
  assign core2_yield_ready = part_yield_ready[2] & rst_n;
  assign core2_resume_valid = part_resume_valid[2] & rst_n;
  assign core2_ls_ready = part_ls_ready[2] & rst_n;
  assign core2_ls_rvalid = part_ls_rvalid[2] & rst_n;
  assign core3_yield_ready = part_yield_ready[3] & rst_n;
  assign core3_resume_valid = part_resume_valid[3] & rst_n;
  assign core3_ls_ready = part_ls_ready[3] & rst_n;
  assign core3_ls_rvalid = part_ls_rvalid[3] & rst_n;
  assign core4_yield_ready = part_yield_ready[4] & rst_n;
  assign core4_resume_valid = part_resume_valid[4] & rst_n;
  assign core4_ls_ready = part_ls_ready[4] & rst_n;
  assign core4_ls_rvalid = part_ls_rvalid[4] & rst_n;
  assign core5_yield_ready = part_yield_ready[5] & rst_n;
  assign core5_resume_valid = part_resume_valid[5] & rst_n;
  assign core5_ls_ready = part_ls_ready[5] & rst_n;
  assign core5_ls_rvalid = part_ls_rvalid[5] & rst_n;
  assign core6_yield_ready = part_yield_ready[6] & rst_n;
  assign core6_resume_valid = part_resume_valid[6] & rst_n;
  assign core6_ls_ready = part_ls_ready[6] & rst_n;
  assign core6_ls_rvalid = part_ls_rvalid[6] & rst_n;
  assign core7_yield_ready = part_yield_ready[7] & rst_n;
  assign core7_resume_valid = part_resume_valid[7] & rst_n;
  assign core7_ls_ready = part_ls_ready[7] & rst_n;
  assign core7_ls_rvalid = part_ls_rvalid[7] & rst_n;

  // Inputs from the cores, gated as their readies and valids are
  assign part_yield_valid[0] = core0_yield_valid & rst_n;
  assign part_resume_ready[0] = core0_resume_ready & rst_n;
  assign part_ls_valid[0] = core0_ls_valid & rst_n;
  assign part_yield_valid[1] = core1_yield_valid & rst_n;
  assign part_resume_ready[1] = core1_resume_ready & rst_n;
  assign part_ls_valid[1] = core1_ls_valid & rst_n;
  assign part_yield_valid[2] = core2_yield_valid & rst_n;
  assign part_resume_ready[2] = core2_resume_ready & rst_n;
  assign part_ls_valid[2] = core2_ls_valid & rst_n;
  assign part_yield_valid[3] = core3_yield_valid & rst_n;
  assign part_resume_ready[3] = core3_resume_ready & rst_n;
  assign part_ls_valid[3] = core3_ls_valid & rst_n;
  assign part_yield_valid[4] = core4_yield_valid & rst_n;
  assign part_resume_ready[4] = core4_resume_ready & rst_n;
  assign part_ls_valid[4] = core4_ls_valid & rst_n;
  assign part_yield_valid[5] = core5_yield_valid & rst_n;
  assign part_resume_ready[5] = core5_resume_ready & rst_n;
  assign part_ls_valid[5] = core5_ls_valid & rst_n;
  assign part_yield_valid[6] = core6_yield_valid & rst_n;
  assign part_resume_ready[6] = core6_resume_ready & rst_n;
  assign part_ls_valid[6] = core6_ls_valid & rst_n;
  assign part_yield_valid[7] = core7_yield_valid & rst_n;
  assign part_resume_ready[7] = core7_resume_ready & rst_n;
  assign part_ls_valid[7] = core7_ls_valid & rst_n;

  // Toward the partitions the gates take each partition's own rst_n, from the spine register
  // beside it, so no request or beat crosses into a partition in reset.
  assign req_ready[0] = req_grant[0] & part_rst_n[0];
  assign req_ready[1] = req_grant[1] & part_rst_n[1];
  assign req_ready[2] = req_grant[2] & part_rst_n[2];
  assign req_ready[3] = req_grant[3] & part_rst_n[3];
  assign req_ready[4] = req_grant[4] & part_rst_n[4];
  assign req_ready[5] = req_grant[5] & part_rst_n[5];
  assign req_ready[6] = req_grant[6] & part_rst_n[6];
  assign req_ready[7] = req_grant[7] & part_rst_n[7];
  assign fill_valid[0] = fill_select[0] & part_rst_n[0];
  assign fill_valid[1] = fill_select[1] & part_rst_n[1];
  assign fill_valid[2] = fill_select[2] & part_rst_n[2];
  assign fill_valid[3] = fill_select[3] & part_rst_n[3];
  assign fill_valid[4] = fill_select[4] & part_rst_n[4];
  assign fill_valid[5] = fill_select[5] & part_rst_n[5];
  assign fill_valid[6] = fill_select[6] & part_rst_n[6];
  assign fill_valid[7] = fill_select[7] & part_rst_n[7];

  // PARTITIONS

  pyu_part u_part0 (
    .clk                (clk_pair[0]),
    .rst_n              (part_rst_n[0]),
    .core_yield_valid   (part_yield_valid[0]),
    .core_yield_ready   (part_yield_ready[0]),
    .core_yield_thread  (core0_yield_thread),
    .core_yield_mask    (core0_yield_mask),
    .core_yield_fetch   (core0_yield_fetch),
    .core_yield_lines   (core0_yield_lines),
    .core_yield_all     (core0_yield_all),
    .core_yield_prio    (core0_yield_prio),
    .core_yield_timeout (core0_yield_timeout),
    .core_resume_valid  (part_resume_valid[0]),
    .core_resume_ready  (part_resume_ready[0]),
    .core_resume_thread (core0_resume_thread),
    .core_resume_cause  (core0_resume_cause),
    .core_resume_landed (core0_resume_landed),
    .core_resume_error  (core0_resume_error),
    .core_ls_valid      (part_ls_valid[0]),
    .core_ls_ready      (part_ls_ready[0]),
    .core_ls_write      (core0_ls_write),
    .core_ls_addr       (core0_ls_addr),
    .core_ls_wdata      (core0_ls_wdata),
    .core_ls_rvalid     (part_ls_rvalid[0]),
    .core_ls_rdata      (core0_ls_rdata),
    .fill_valid         (fill_valid[0]),
    .fill_thread        (fill_thread),
    .fill_slot          (fill_slot),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_data          (fill_data),
    .req_valid          (req_valid[0]),
    .req_ready          (req_ready[0]),
    .req_thread         (req_thread[0]),
    .req_slot           (req_slot[0]),
    .req_line           (req_line[0]),
    .cfg_tick           (part_tick[0]),
    .cfg_enable         (part_enable[0]),
    .bist_start         (part_bist_start[0]),
    .bist_done          (part_bist_done[0]),
    .bist_fail          (part_bist_fail[0]),
    .stat_drop          (part_stat_drop[0]),
    .scan_en            (scan_shift),
    .scan_in            (scan_in[0 +: PART_CHAINS]),
    .scan_out           (scan_out[0 +: PART_CHAINS])
  );

  pyu_part u_part1 (
    .clk                (clk_pair[0]),
    .rst_n              (part_rst_n[1]),
    .core_yield_valid   (part_yield_valid[1]),
    .core_yield_ready   (part_yield_ready[1]),
    .core_yield_thread  (core1_yield_thread),
    .core_yield_mask    (core1_yield_mask),
    .core_yield_fetch   (core1_yield_fetch),
    .core_yield_lines   (core1_yield_lines),
    .core_yield_all     (core1_yield_all),
    .core_yield_prio    (core1_yield_prio),
    .core_yield_timeout (core1_yield_timeout),
    .core_resume_valid  (part_resume_valid[1]),
    .core_resume_ready  (part_resume_ready[1]),
    .core_resume_thread (core1_resume_thread),
    .core_resume_cause  (core1_resume_cause),
    .core_resume_landed (core1_resume_landed),
    .core_resume_error  (core1_resume_error),
    .core_ls_valid      (part_ls_valid[1]),
    .core_ls_ready      (part_ls_ready[1]),
    .core_ls_write      (core1_ls_write),
    .core_ls_addr       (core1_ls_addr),
    .core_ls_wdata      (core1_ls_wdata),
    .core_ls_rvalid     (part_ls_rvalid[1]),
    .core_ls_rdata      (core1_ls_rdata),
    .fill_valid         (fill_valid[1]),
    .fill_thread        (fill_thread),
    .fill_slot          (fill_slot),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_data          (fill_data),
    .req_valid          (req_valid[1]),
    .req_ready          (req_ready[1]),
    .req_thread         (req_thread[1]),
    .req_slot           (req_slot[1]),
    .req_line           (req_line[1]),
    .cfg_tick           (part_tick[1]),
    .cfg_enable         (part_enable[1]),
    .bist_start         (part_bist_start[1]),
    .bist_done          (part_bist_done[1]),
    .bist_fail          (part_bist_fail[1]),
    .stat_drop          (part_stat_drop[1]),
    .scan_en            (scan_shift),
    .scan_in            (scan_in[PART_CHAINS +: PART_CHAINS]),
    .scan_out           (scan_out[PART_CHAINS +: PART_CHAINS])
  );

  pyu_part u_part2 (
    .clk                (clk_pair[1]),
    .rst_n              (part_rst_n[2]),
    .core_yield_valid   (part_yield_valid[2]),
    .core_yield_ready   (part_yield_ready[2]),
    .core_yield_thread  (core2_yield_thread),
    .core_yield_mask    (core2_yield_mask),
    .core_yield_fetch   (core2_yield_fetch),
    .core_yield_lines   (core2_yield_lines),
    .core_yield_all     (core2_yield_all),
    .core_yield_prio    (core2_yield_prio),
    .core_yield_timeout (core2_yield_timeout),
    .core_resume_valid  (part_resume_valid[2]),
    .core_resume_ready  (part_resume_ready[2]),
    .core_resume_thread (core2_resume_thread),
    .core_resume_cause  (core2_resume_cause),
    .core_resume_landed (core2_resume_landed),
    .core_resume_error  (core2_resume_error),
    .core_ls_valid      (part_ls_valid[2]),
    .core_ls_ready      (part_ls_ready[2]),
    .core_ls_write      (core2_ls_write),
    .core_ls_addr       (core2_ls_addr),
    .core_ls_wdata      (core2_ls_wdata),
    .core_ls_rvalid     (part_ls_rvalid[2]),
    .core_ls_rdata      (core2_ls_rdata),
    .fill_valid         (fill_valid[2]),
    .fill_thread        (fill_thread),
    .fill_slot          (fill_slot),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_data          (fill_data),
    .req_valid          (req_valid[2]),
    .req_ready          (req_ready[2]),
    .req_thread         (req_thread[2]),
    .req_slot           (req_slot[2]),
    .req_line           (req_line[2]),
    .cfg_tick           (part_tick[2]),
    .cfg_enable         (part_enable[2]),
    .bist_start         (part_bist_start[2]),
    .bist_done          (part_bist_done[2]),
    .bist_fail          (part_bist_fail[2]),
    .stat_drop          (part_stat_drop[2]),
    .scan_en            (scan_shift),
    .scan_in            (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  pyu_part u_part3 (
    .clk                (clk_pair[1]),
    .rst_n              (part_rst_n[3]),
    .core_yield_valid   (part_yield_valid[3]),
    .core_yield_ready   (part_yield_ready[3]),
    .core_yield_thread  (core3_yield_thread),
    .core_yield_mask    (core3_yield_mask),
    .core_yield_fetch   (core3_yield_fetch),
    .core_yield_lines   (core3_yield_lines),
    .core_yield_all     (core3_yield_all),
    .core_yield_prio    (core3_yield_prio),
    .core_yield_timeout (core3_yield_timeout),
    .core_resume_valid  (part_resume_valid[3]),
    .core_resume_ready  (part_resume_ready[3]),
    .core_resume_thread (core3_resume_thread),
    .core_resume_cause  (core3_resume_cause),
    .core_resume_landed (core3_resume_landed),
    .core_resume_error  (core3_resume_error),
    .core_ls_valid      (part_ls_valid[3]),
    .core_ls_ready      (part_ls_ready[3]),
    .core_ls_write      (core3_ls_write),
    .core_ls_addr       (core3_ls_addr),
    .core_ls_wdata      (core3_ls_wdata),
    .core_ls_rvalid     (part_ls_rvalid[3]),
    .core_ls_rdata      (core3_ls_rdata),
    .fill_valid         (fill_valid[3]),
    .fill_thread        (fill_thread),
    .fill_slot          (fill_slot),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_data          (fill_data),
    .req_valid          (req_valid[3]),
    .req_ready          (req_ready[3]),
    .req_thread         (req_thread[3]),
    .req_slot           (req_slot[3]),
    .req_line           (req_line[3]),
    .cfg_tick           (part_tick[3]),
    .cfg_enable         (part_enable[3]),
    .bist_start         (part_bist_start[3]),
    .bist_done          (part_bist_done[3]),
    .bist_fail          (part_bist_fail[3]),
    .stat_drop          (part_stat_drop[3]),
    .scan_en            (scan_shift),
    .scan_in            (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  pyu_part u_part4 (
    .clk                (clk_pair[2]),
    .rst_n              (part_rst_n[4]),
    .core_yield_valid   (part_yield_valid[4]),
    .core_yield_ready   (part_yield_ready[4]),
    .core_yield_thread  (core4_yield_thread),
    .core_yield_mask    (core4_yield_mask),
    .core_yield_fetch   (core4_yield_fetch),
    .core_yield_lines   (core4_yield_lines),
    .core_yield_all     (core4_yield_all),
    .core_yield_prio    (core4_yield_prio),
    .core_yield_timeout (core4_yield_timeout),
    .core_resume_valid  (part_resume_valid[4]),
    .core_resume_ready  (part_resume_ready[4]),
    .core_resume_thread (core4_resume_thread),
    .core_resume_cause  (core4_resume_cause),
    .core_resume_landed (core4_resume_landed),
    .core_resume_error  (core4_resume_error),
    .core_ls_valid      (part_ls_valid[4]),
    .core_ls_ready      (part_ls_ready[4]),
    .core_ls_write      (core4_ls_write),
    .core_ls_addr       (core4_ls_addr),
    .core_ls_wdata      (core4_ls_wdata),
    .core_ls_rvalid     (part_ls_rvalid[4]),
    .core_ls_rdata      (core4_ls_rdata),
    .fill_valid         (fill_valid[4]),
    .fill_thread        (fill_thread),
    .fill_slot          (fill_slot),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_data          (fill_data),
    .req_valid          (req_valid[4]),
    .req_ready          (req_ready[4]),
    .req_thread         (req_thread[4]),
    .req_slot           (req_slot[4]),
    .req_line           (req_line[4]),
    .cfg_tick           (part_tick[4]),
    .cfg_enable         (part_enable[4]),
    .bist_start         (part_bist_start[4]),
    .bist_done          (part_bist_done[4]),
    .bist_fail          (part_bist_fail[4]),
    .stat_drop          (part_stat_drop[4]),
    .scan_en            (scan_shift),
    .scan_in            (scan_in[4*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (scan_out[4*PART_CHAINS +: PART_CHAINS])
  );

  pyu_part u_part5 (
    .clk                (clk_pair[2]),
    .rst_n              (part_rst_n[5]),
    .core_yield_valid   (part_yield_valid[5]),
    .core_yield_ready   (part_yield_ready[5]),
    .core_yield_thread  (core5_yield_thread),
    .core_yield_mask    (core5_yield_mask),
    .core_yield_fetch   (core5_yield_fetch),
    .core_yield_lines   (core5_yield_lines),
    .core_yield_all     (core5_yield_all),
    .core_yield_prio    (core5_yield_prio),
    .core_yield_timeout (core5_yield_timeout),
    .core_resume_valid  (part_resume_valid[5]),
    .core_resume_ready  (part_resume_ready[5]),
    .core_resume_thread (core5_resume_thread),
    .core_resume_cause  (core5_resume_cause),
    .core_resume_landed (core5_resume_landed),
    .core_resume_error  (core5_resume_error),
    .core_ls_valid      (part_ls_valid[5]),
    .core_ls_ready      (part_ls_ready[5]),
    .core_ls_write      (core5_ls_write),
    .core_ls_addr       (core5_ls_addr),
    .core_ls_wdata      (core5_ls_wdata),
    .core_ls_rvalid     (part_ls_rvalid[5]),
    .core_ls_rdata      (core5_ls_rdata),
    .fill_valid         (fill_valid[5]),
    .fill_thread        (fill_thread),
    .fill_slot          (fill_slot),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_data          (fill_data),
    .req_valid          (req_valid[5]),
    .req_ready          (req_ready[5]),
    .req_thread         (req_thread[5]),
    .req_slot           (req_slot[5]),
    .req_line           (req_line[5]),
    .cfg_tick           (part_tick[5]),
    .cfg_enable         (part_enable[5]),
    .bist_start         (part_bist_start[5]),
    .bist_done          (part_bist_done[5]),
    .bist_fail          (part_bist_fail[5]),
    .stat_drop          (part_stat_drop[5]),
    .scan_en            (scan_shift),
    .scan_in            (scan_in[5*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (scan_out[5*PART_CHAINS +: PART_CHAINS])
  );

  pyu_part u_part6 (
    .clk                (clk_pair[3]),
    .rst_n              (part_rst_n[6]),
    .core_yield_valid   (part_yield_valid[6]),
    .core_yield_ready   (part_yield_ready[6]),
    .core_yield_thread  (core6_yield_thread),
    .core_yield_mask    (core6_yield_mask),
    .core_yield_fetch   (core6_yield_fetch),
    .core_yield_lines   (core6_yield_lines),
    .core_yield_all     (core6_yield_all),
    .core_yield_prio    (core6_yield_prio),
    .core_yield_timeout (core6_yield_timeout),
    .core_resume_valid  (part_resume_valid[6]),
    .core_resume_ready  (part_resume_ready[6]),
    .core_resume_thread (core6_resume_thread),
    .core_resume_cause  (core6_resume_cause),
    .core_resume_landed (core6_resume_landed),
    .core_resume_error  (core6_resume_error),
    .core_ls_valid      (part_ls_valid[6]),
    .core_ls_ready      (part_ls_ready[6]),
    .core_ls_write      (core6_ls_write),
    .core_ls_addr       (core6_ls_addr),
    .core_ls_wdata      (core6_ls_wdata),
    .core_ls_rvalid     (part_ls_rvalid[6]),
    .core_ls_rdata      (core6_ls_rdata),
    .fill_valid         (fill_valid[6]),
    .fill_thread        (fill_thread),
    .fill_slot          (fill_slot),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_data          (fill_data),
    .req_valid          (req_valid[6]),
    .req_ready          (req_ready[6]),
    .req_thread         (req_thread[6]),
    .req_slot           (req_slot[6]),
    .req_line           (req_line[6]),
    .cfg_tick           (part_tick[6]),
    .cfg_enable         (part_enable[6]),
    .bist_start         (part_bist_start[6]),
    .bist_done          (part_bist_done[6]),
    .bist_fail          (part_bist_fail[6]),
    .stat_drop          (part_stat_drop[6]),
    .scan_en            (scan_shift),
    .scan_in            (scan_in[6*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (scan_out[6*PART_CHAINS +: PART_CHAINS])
  );

  pyu_part u_part7 (
    .clk                (clk_pair[3]),
    .rst_n              (part_rst_n[7]),
    .core_yield_valid   (part_yield_valid[7]),
    .core_yield_ready   (part_yield_ready[7]),
    .core_yield_thread  (core7_yield_thread),
    .core_yield_mask    (core7_yield_mask),
    .core_yield_fetch   (core7_yield_fetch),
    .core_yield_lines   (core7_yield_lines),
    .core_yield_all     (core7_yield_all),
    .core_yield_prio    (core7_yield_prio),
    .core_yield_timeout (core7_yield_timeout),
    .core_resume_valid  (part_resume_valid[7]),
    .core_resume_ready  (part_resume_ready[7]),
    .core_resume_thread (core7_resume_thread),
    .core_resume_cause  (core7_resume_cause),
    .core_resume_landed (core7_resume_landed),
    .core_resume_error  (core7_resume_error),
    .core_ls_valid      (part_ls_valid[7]),
    .core_ls_ready      (part_ls_ready[7]),
    .core_ls_write      (core7_ls_write),
    .core_ls_addr       (core7_ls_addr),
    .core_ls_wdata      (core7_ls_wdata),
    .core_ls_rvalid     (part_ls_rvalid[7]),
    .core_ls_rdata      (core7_ls_rdata),
    .fill_valid         (fill_valid[7]),
    .fill_thread        (fill_thread),
    .fill_slot          (fill_slot),
    .fill_last          (fill_last),
    .fill_resp          (fill_resp),
    .fill_data          (fill_data),
    .req_valid          (req_valid[7]),
    .req_ready          (req_ready[7]),
    .req_thread         (req_thread[7]),
    .req_slot           (req_slot[7]),
    .req_line           (req_line[7]),
    .cfg_tick           (part_tick[7]),
    .cfg_enable         (part_enable[7]),
    .bist_start         (part_bist_start[7]),
    .bist_done          (part_bist_done[7]),
    .bist_fail          (part_bist_fail[7]),
    .stat_drop          (part_stat_drop[7]),
    .scan_en            (scan_shift),
    .scan_in            (scan_in[7*PART_CHAINS +: PART_CHAINS]),
    .scan_out           (scan_out[7*PART_CHAINS +: PART_CHAINS])
  );

endmodule
