module pyu_top_tb;

  import pyu_top_tb_pkg::*;

  localparam int SCAN_CHAINS  = 52;
  localparam int RESET_LAG    = 5;           // clk cycles from rst_n low until the partitions are in reset
  localparam int RREADY_LAG   = 4;           // clk cycles from rst_n low until m_axi_rready falls
  localparam int PRESET_LAG   = 3;           // pclk cycles from presetn low until the register block is in reset
  localparam int STATUS_LAG   = 200;         // clk cycles for a clk-side event to show in STATUS, 12 pclk and a read
  localparam int MARCH_CYCLES = 2563;        // bist_start to bist_done with nothing to drain
  localparam int SLOW_LATENCY = 300;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real  period_ns;
  int   clk_low_ps;
  int   clk_high_ps;

  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // pclk starts out of step with clk, since the two are asynchronous
  initial begin
    pclk = 1'b0;
    #3100ps;
    forever begin
      #5000ps pclk = 1'b1;
      #5000ps pclk = 1'b0;
    end
  end

  // DUT SIGNALS
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [39:0]   m_axi_araddr;
  logic [9:0]    m_axi_arid;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arlock;
  logic [3:0]    m_axi_arcache;
  logic [2:0]    m_axi_arprot;
  logic [3:0]    m_axi_arqos;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [127:0]  m_axi_rdata;
  logic [9:0]    m_axi_rid;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          core_yield_valid   [PARTITIONS];
  logic          core_yield_ready   [PARTITIONS];
  logic [4:0]    core_yield_thread  [PARTITIONS];
  logic [3:0]    core_yield_mask    [PARTITIONS];
  logic [3:0]    core_yield_fetch   [PARTITIONS];
  logic [135:0]  core_yield_lines   [PARTITIONS];
  logic          core_yield_all     [PARTITIONS];
  logic [1:0]    core_yield_prio    [PARTITIONS];
  logic [15:0]   core_yield_timeout [PARTITIONS];
  logic          core_resume_valid  [PARTITIONS];
  logic          core_resume_ready  [PARTITIONS];
  logic [4:0]    core_resume_thread [PARTITIONS];
  logic [1:0]    core_resume_cause  [PARTITIONS];
  logic [3:0]    core_resume_landed [PARTITIONS];
  logic [3:0]    core_resume_error  [PARTITIONS];
  logic          core_ls_valid      [PARTITIONS];
  logic          core_ls_ready      [PARTITIONS];
  logic          core_ls_write      [PARTITIONS];
  logic [9:0]    core_ls_addr       [PARTITIONS];
  logic [63:0]   core_ls_wdata      [PARTITIONS];
  logic          core_ls_rvalid     [PARTITIONS];
  logic [63:0]   core_ls_rdata      [PARTITIONS];

  logic [575:0]  bus_in;
  logic [575:0]  bus_out;

  logic          test_mode;
  logic          scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic          scan_phase;

  pyu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core0_yield_valid   (core_yield_valid[0]),
    .core0_yield_ready   (core_yield_ready[0]),
    .core0_yield_thread  (core_yield_thread[0]),
    .core0_yield_mask    (core_yield_mask[0]),
    .core0_yield_fetch   (core_yield_fetch[0]),
    .core0_yield_lines   (core_yield_lines[0]),
    .core0_yield_all     (core_yield_all[0]),
    .core0_yield_prio    (core_yield_prio[0]),
    .core0_yield_timeout (core_yield_timeout[0]),
    .core0_resume_valid  (core_resume_valid[0]),
    .core0_resume_ready  (core_resume_ready[0]),
    .core0_resume_thread (core_resume_thread[0]),
    .core0_resume_cause  (core_resume_cause[0]),
    .core0_resume_landed (core_resume_landed[0]),
    .core0_resume_error  (core_resume_error[0]),
    .core0_ls_valid      (core_ls_valid[0]),
    .core0_ls_ready      (core_ls_ready[0]),
    .core0_ls_write      (core_ls_write[0]),
    .core0_ls_addr       (core_ls_addr[0]),
    .core0_ls_wdata      (core_ls_wdata[0]),
    .core0_ls_rvalid     (core_ls_rvalid[0]),
    .core0_ls_rdata      (core_ls_rdata[0]),
    .core1_yield_valid   (core_yield_valid[1]),
    .core1_yield_ready   (core_yield_ready[1]),
    .core1_yield_thread  (core_yield_thread[1]),
    .core1_yield_mask    (core_yield_mask[1]),
    .core1_yield_fetch   (core_yield_fetch[1]),
    .core1_yield_lines   (core_yield_lines[1]),
    .core1_yield_all     (core_yield_all[1]),
    .core1_yield_prio    (core_yield_prio[1]),
    .core1_yield_timeout (core_yield_timeout[1]),
    .core1_resume_valid  (core_resume_valid[1]),
    .core1_resume_ready  (core_resume_ready[1]),
    .core1_resume_thread (core_resume_thread[1]),
    .core1_resume_cause  (core_resume_cause[1]),
    .core1_resume_landed (core_resume_landed[1]),
    .core1_resume_error  (core_resume_error[1]),
    .core1_ls_valid      (core_ls_valid[1]),
    .core1_ls_ready      (core_ls_ready[1]),
    .core1_ls_write      (core_ls_write[1]),
    .core1_ls_addr       (core_ls_addr[1]),
    .core1_ls_wdata      (core_ls_wdata[1]),
    .core1_ls_rvalid     (core_ls_rvalid[1]),
    .core1_ls_rdata      (core_ls_rdata[1]),
    .core2_yield_valid   (core_yield_valid[2]),
    .core2_yield_ready   (core_yield_ready[2]),
    .core2_yield_thread  (core_yield_thread[2]),
    .core2_yield_mask    (core_yield_mask[2]),
    .core2_yield_fetch   (core_yield_fetch[2]),
    .core2_yield_lines   (core_yield_lines[2]),
    .core2_yield_all     (core_yield_all[2]),
    .core2_yield_prio    (core_yield_prio[2]),
    .core2_yield_timeout (core_yield_timeout[2]),
    .core2_resume_valid  (core_resume_valid[2]),
    .core2_resume_ready  (core_resume_ready[2]),
    .core2_resume_thread (core_resume_thread[2]),
    .core2_resume_cause  (core_resume_cause[2]),
    .core2_resume_landed (core_resume_landed[2]),
    .core2_resume_error  (core_resume_error[2]),
    .core2_ls_valid      (core_ls_valid[2]),
    .core2_ls_ready      (core_ls_ready[2]),
    .core2_ls_write      (core_ls_write[2]),
    .core2_ls_addr       (core_ls_addr[2]),
    .core2_ls_wdata      (core_ls_wdata[2]),
    .core2_ls_rvalid     (core_ls_rvalid[2]),
    .core2_ls_rdata      (core_ls_rdata[2]),
    .core3_yield_valid   (core_yield_valid[3]),
    .core3_yield_ready   (core_yield_ready[3]),
    .core3_yield_thread  (core_yield_thread[3]),
    .core3_yield_mask    (core_yield_mask[3]),
    .core3_yield_fetch   (core_yield_fetch[3]),
    .core3_yield_lines   (core_yield_lines[3]),
    .core3_yield_all     (core_yield_all[3]),
    .core3_yield_prio    (core_yield_prio[3]),
    .core3_yield_timeout (core_yield_timeout[3]),
    .core3_resume_valid  (core_resume_valid[3]),
    .core3_resume_ready  (core_resume_ready[3]),
    .core3_resume_thread (core_resume_thread[3]),
    .core3_resume_cause  (core_resume_cause[3]),
    .core3_resume_landed (core_resume_landed[3]),
    .core3_resume_error  (core_resume_error[3]),
    .core3_ls_valid      (core_ls_valid[3]),
    .core3_ls_ready      (core_ls_ready[3]),
    .core3_ls_write      (core_ls_write[3]),
    .core3_ls_addr       (core_ls_addr[3]),
    .core3_ls_wdata      (core_ls_wdata[3]),
    .core3_ls_rvalid     (core_ls_rvalid[3]),
    .core3_ls_rdata      (core_ls_rdata[3]),
    .core4_yield_valid   (core_yield_valid[4]),
    .core4_yield_ready   (core_yield_ready[4]),
    .core4_yield_thread  (core_yield_thread[4]),
    .core4_yield_mask    (core_yield_mask[4]),
    .core4_yield_fetch   (core_yield_fetch[4]),
    .core4_yield_lines   (core_yield_lines[4]),
    .core4_yield_all     (core_yield_all[4]),
    .core4_yield_prio    (core_yield_prio[4]),
    .core4_yield_timeout (core_yield_timeout[4]),
    .core4_resume_valid  (core_resume_valid[4]),
    .core4_resume_ready  (core_resume_ready[4]),
    .core4_resume_thread (core_resume_thread[4]),
    .core4_resume_cause  (core_resume_cause[4]),
    .core4_resume_landed (core_resume_landed[4]),
    .core4_resume_error  (core_resume_error[4]),
    .core4_ls_valid      (core_ls_valid[4]),
    .core4_ls_ready      (core_ls_ready[4]),
    .core4_ls_write      (core_ls_write[4]),
    .core4_ls_addr       (core_ls_addr[4]),
    .core4_ls_wdata      (core_ls_wdata[4]),
    .core4_ls_rvalid     (core_ls_rvalid[4]),
    .core4_ls_rdata      (core_ls_rdata[4]),
    .core5_yield_valid   (core_yield_valid[5]),
    .core5_yield_ready   (core_yield_ready[5]),
    .core5_yield_thread  (core_yield_thread[5]),
    .core5_yield_mask    (core_yield_mask[5]),
    .core5_yield_fetch   (core_yield_fetch[5]),
    .core5_yield_lines   (core_yield_lines[5]),
    .core5_yield_all     (core_yield_all[5]),
    .core5_yield_prio    (core_yield_prio[5]),
    .core5_yield_timeout (core_yield_timeout[5]),
    .core5_resume_valid  (core_resume_valid[5]),
    .core5_resume_ready  (core_resume_ready[5]),
    .core5_resume_thread (core_resume_thread[5]),
    .core5_resume_cause  (core_resume_cause[5]),
    .core5_resume_landed (core_resume_landed[5]),
    .core5_resume_error  (core_resume_error[5]),
    .core5_ls_valid      (core_ls_valid[5]),
    .core5_ls_ready      (core_ls_ready[5]),
    .core5_ls_write      (core_ls_write[5]),
    .core5_ls_addr       (core_ls_addr[5]),
    .core5_ls_wdata      (core_ls_wdata[5]),
    .core5_ls_rvalid     (core_ls_rvalid[5]),
    .core5_ls_rdata      (core_ls_rdata[5]),
    .core6_yield_valid   (core_yield_valid[6]),
    .core6_yield_ready   (core_yield_ready[6]),
    .core6_yield_thread  (core_yield_thread[6]),
    .core6_yield_mask    (core_yield_mask[6]),
    .core6_yield_fetch   (core_yield_fetch[6]),
    .core6_yield_lines   (core_yield_lines[6]),
    .core6_yield_all     (core_yield_all[6]),
    .core6_yield_prio    (core_yield_prio[6]),
    .core6_yield_timeout (core_yield_timeout[6]),
    .core6_resume_valid  (core_resume_valid[6]),
    .core6_resume_ready  (core_resume_ready[6]),
    .core6_resume_thread (core_resume_thread[6]),
    .core6_resume_cause  (core_resume_cause[6]),
    .core6_resume_landed (core_resume_landed[6]),
    .core6_resume_error  (core_resume_error[6]),
    .core6_ls_valid      (core_ls_valid[6]),
    .core6_ls_ready      (core_ls_ready[6]),
    .core6_ls_write      (core_ls_write[6]),
    .core6_ls_addr       (core_ls_addr[6]),
    .core6_ls_wdata      (core_ls_wdata[6]),
    .core6_ls_rvalid     (core_ls_rvalid[6]),
    .core6_ls_rdata      (core_ls_rdata[6]),
    .core7_yield_valid   (core_yield_valid[7]),
    .core7_yield_ready   (core_yield_ready[7]),
    .core7_yield_thread  (core_yield_thread[7]),
    .core7_yield_mask    (core_yield_mask[7]),
    .core7_yield_fetch   (core_yield_fetch[7]),
    .core7_yield_lines   (core_yield_lines[7]),
    .core7_yield_all     (core_yield_all[7]),
    .core7_yield_prio    (core_yield_prio[7]),
    .core7_yield_timeout (core_yield_timeout[7]),
    .core7_resume_valid  (core_resume_valid[7]),
    .core7_resume_ready  (core_resume_ready[7]),
    .core7_resume_thread (core_resume_thread[7]),
    .core7_resume_cause  (core_resume_cause[7]),
    .core7_resume_landed (core_resume_landed[7]),
    .core7_resume_error  (core_resume_error[7]),
    .core7_ls_valid      (core_ls_valid[7]),
    .core7_ls_ready      (core_ls_ready[7]),
    .core7_ls_write      (core_ls_write[7]),
    .core7_ls_addr       (core_ls_addr[7]),
    .core7_ls_wdata      (core_ls_wdata[7]),
    .core7_ls_rvalid     (core_ls_rvalid[7]),
    .core7_ls_rdata      (core_ls_rdata[7]),
    .bus_in        (bus_in),
    .bus_out       (bus_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  // BENCH-DRIVEN LINKS
  // The bench can take over a core link, or ARREADY and the R channel, to present a handshake in
  // exact cycles around a reset. The models' own outputs are then ignored.
  logic          own_link          [PARTITIONS];
  logic          own_yield_valid   [PARTITIONS];
  logic [4:0]    own_yield_thread  [PARTITIONS];
  logic [3:0]    own_yield_mask    [PARTITIONS];
  logic [3:0]    own_yield_fetch   [PARTITIONS];
  logic [33:0]   own_yield_line    [PARTITIONS];   // every slot's line
  logic          own_resume_ready  [PARTITIONS];
  logic          own_ls_valid      [PARTITIONS];
  logic          own_ls_write      [PARTITIONS];
  logic [9:0]    own_ls_addr       [PARTITIONS];
  logic [63:0]   own_ls_wdata      [PARTITIONS];
  logic          own_memory;
  logic          own_arready;
  logic          own_rvalid;
  logic [9:0]    own_rid;
  logic [127:0]  own_rdata;

  logic          memory_arready;
  logic          memory_rvalid;
  logic [127:0]  memory_rdata;
  logic [9:0]    memory_rid;
  logic [1:0]    memory_rresp;
  logic          memory_rlast;

  logic          model_yield_valid   [PARTITIONS];
  logic [4:0]    model_yield_thread  [PARTITIONS];
  logic [3:0]    model_yield_mask    [PARTITIONS];
  logic [3:0]    model_yield_fetch   [PARTITIONS];
  logic [135:0]  model_yield_lines   [PARTITIONS];
  logic          model_yield_all     [PARTITIONS];
  logic [1:0]    model_yield_prio    [PARTITIONS];
  logic [15:0]   model_yield_timeout [PARTITIONS];
  logic          model_resume_ready  [PARTITIONS];
  logic          model_ls_valid      [PARTITIONS];
  logic          model_ls_write      [PARTITIONS];
  logic [9:0]    model_ls_addr       [PARTITIONS];
  logic [63:0]   model_ls_wdata      [PARTITIONS];

  for (genvar c = 0; c < PARTITIONS; c++) begin : g_link
    assign core_yield_valid[c]   = own_link[c] ? own_yield_valid[c] : model_yield_valid[c];
    assign core_yield_thread[c]  = own_link[c] ? own_yield_thread[c] : model_yield_thread[c];
    assign core_yield_mask[c]    = own_link[c] ? own_yield_mask[c] : model_yield_mask[c];
    assign core_yield_fetch[c]   = own_link[c] ? own_yield_fetch[c] : model_yield_fetch[c];
    assign core_yield_lines[c]   = own_link[c] ? {4{own_yield_line[c]}} : model_yield_lines[c];
    assign core_yield_all[c]     = own_link[c] ? 1'b1 : model_yield_all[c];
    assign core_yield_prio[c]    = own_link[c] ? 2'd3 : model_yield_prio[c];
    assign core_yield_timeout[c] = own_link[c] ? 16'd0 : model_yield_timeout[c];
    assign core_resume_ready[c]  = own_link[c] ? own_resume_ready[c] : model_resume_ready[c];
    assign core_ls_valid[c]      = own_link[c] ? own_ls_valid[c] : model_ls_valid[c];
    assign core_ls_write[c]      = own_link[c] ? own_ls_write[c] : model_ls_write[c];
    assign core_ls_addr[c]       = own_link[c] ? own_ls_addr[c] : model_ls_addr[c];
    assign core_ls_wdata[c]      = own_link[c] ? own_ls_wdata[c] : model_ls_wdata[c];
  end

  assign m_axi_arready = own_memory ? own_arready : memory_arready;
  assign m_axi_rvalid  = own_memory ? own_rvalid : memory_rvalid;
  assign m_axi_rdata   = own_memory ? own_rdata : memory_rdata;
  assign m_axi_rid     = own_memory ? own_rid : memory_rid;
  assign m_axi_rresp   = own_memory ? 2'd0 : memory_rresp;
  assign m_axi_rlast   = own_memory ? 1'b0 : memory_rlast;

  // MEMORY
  logic       memory_active;
  int         memory_ready_mode;
  int         memory_latency_min;
  int         memory_latency_max;
  int         memory_error_permille;
  int         stray_requests;
  logic [9:0] stray_id;
  int         stray_length;
  logic       echo_last;
  logic       memory_offer_in_reset;
  int         memory_echoes;
  int         memory_outstanding;
  int         memory_failures;

  pyu_top_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .active         (memory_active),
    .ready_mode     (memory_ready_mode),
    .latency_min    (memory_latency_min),
    .latency_max    (memory_latency_max),
    .slow_latency   (SLOW_LATENCY),
    .error_permille (memory_error_permille),
    .stray_requests (stray_requests),
    .stray_id       (stray_id),
    .stray_length   (stray_length),
    .echo_last      (echo_last),
    .offer_in_reset (memory_offer_in_reset),
    .arvalid        (m_axi_arvalid),
    .arready        (memory_arready),
    .araddr         (m_axi_araddr),
    .arid           (m_axi_arid),
    .arlen          (m_axi_arlen),
    .arsize         (m_axi_arsize),
    .arburst        (m_axi_arburst),
    .arlock         (m_axi_arlock),
    .arcache        (m_axi_arcache),
    .arprot         (m_axi_arprot),
    .arqos          (m_axi_arqos),
    .rvalid         (memory_rvalid),
    .rready         (m_axi_rready),
    .rdata          (memory_rdata),
    .rid            (memory_rid),
    .rresp          (memory_rresp),
    .rlast          (memory_rlast),
    .outstanding    (memory_outstanding),
    .echoes         (memory_echoes),
    .failures       (memory_failures)
  );

  // CORES
  logic        core_checking;
  logic        traffic;
  int          pick_order;
  int          thread_base;
  int          thread_window;
  int          max_parked;
  int          fetch_max;
  int          fill_limit;
  int          nowait_permille;
  int          rewait_permille;
  int          refetch_permille;
  int          fixed_prio;
  int          fixed_timeout;
  int          timeout_permille;
  int          timeout_min;
  int          timeout_max;
  int          slow_permille;
  int          loads_per_resume;
  int          stores_per_resume;
  int          ready_mode;
  int          tick_period;
  int          tick_epoch;
  logic        scratch_lost;
  logic        quiet_loads;
  logic        sweep;
  int          pressure_thread;
  int          pressure_slot;
  logic        hold_offers;

  int          directed_requests     [PARTITIONS];
  logic [4:0]  directed_thread       [PARTITIONS];
  logic [3:0]  directed_mask         [PARTITIONS];
  logic [3:0]  directed_fetch        [PARTITIONS];
  logic        directed_all          [PARTITIONS];
  logic [1:0]  directed_prio         [PARTITIONS];
  logic [15:0] directed_timeout      [PARTITIONS];
  logic        directed_slow         [PARTITIONS];
  int          directed_resumed      [PARTITIONS];
  logic [1:0]  directed_cause        [PARTITIONS];
  logic [3:0]  directed_landed       [PARTITIONS];
  logic [3:0]  directed_error        [PARTITIONS];
  longint      directed_accept_cycle [PARTITIONS];
  longint      directed_resume_cycle [PARTITIONS];
  int          directed_delay        [PARTITIONS];

  int          parked             [PARTITIONS];
  int          fills_in_flight    [PARTITIONS];
  int          ls_pending         [PARTITIONS];
  int          yields             [PARTITIONS];
  int          resumes            [PARTITIONS];
  int          timeouts           [PARTITIONS];
  int          nowaits            [PARTITIONS];
  int          loads_checked      [PARTITIONS];
  int          error_slots_slverr [PARTITIONS];
  int          error_slots_decerr [PARTITIONS];
  int          stray_beats        [PARTITIONS];
  int          fourth_waits       [PARTITIONS];
  int          fourth_slots       [PARTITIONS];
  int          bound_max          [PARTITIONS];
  int          bound_samples      [PARTITIONS];
  int          core_failures      [PARTITIONS];

  for (genvar c = 0; c < PARTITIONS; c++) begin : g_core
    pyu_top_core u_core (
      .partition             (3'(c)),
      .clk                   (clk),
      .rst_n                 (rst_n),
      .checking              (core_checking),
      .traffic               (traffic),
      .pick_order            (pick_order),
      .thread_base           (thread_base),
      .thread_window         (thread_window),
      .max_parked            (max_parked),
      .fetch_max             (fetch_max),
      .fill_limit            (fill_limit),
      .nowait_permille       (nowait_permille),
      .rewait_permille       (rewait_permille),
      .refetch_permille      (refetch_permille),
      .fixed_prio            (fixed_prio),
      .fixed_timeout         (fixed_timeout),
      .timeout_permille      (timeout_permille),
      .timeout_min           (timeout_min),
      .timeout_max           (timeout_max),
      .slow_permille         (slow_permille),
      .loads_per_resume      (loads_per_resume),
      .stores_per_resume     (stores_per_resume),
      .ready_mode            (ready_mode),
      .tick_period           (tick_period),
      .tick_epoch            (tick_epoch),
      .scratch_lost          (scratch_lost),
      .quiet                 (quiet_loads),
      .sweep                 (sweep),
      .pressure_thread       (pressure_thread),
      .pressure_slot         (pressure_slot),
      .hold_offers           (hold_offers),
      .directed_requests     (directed_requests[c]),
      .directed_thread       (directed_thread[c]),
      .directed_mask         (directed_mask[c]),
      .directed_fetch        (directed_fetch[c]),
      .directed_all          (directed_all[c]),
      .directed_prio         (directed_prio[c]),
      .directed_timeout      (directed_timeout[c]),
      .directed_slow         (directed_slow[c]),
      .directed_resumed      (directed_resumed[c]),
      .directed_cause        (directed_cause[c]),
      .directed_landed       (directed_landed[c]),
      .directed_error        (directed_error[c]),
      .directed_accept_cycle (directed_accept_cycle[c]),
      .directed_resume_cycle (directed_resume_cycle[c]),
      .directed_delay        (directed_delay[c]),
      .yield_valid           (model_yield_valid[c]),
      .yield_ready           (core_yield_ready[c]),
      .yield_thread          (model_yield_thread[c]),
      .yield_mask            (model_yield_mask[c]),
      .yield_fetch           (model_yield_fetch[c]),
      .yield_lines           (model_yield_lines[c]),
      .yield_all             (model_yield_all[c]),
      .yield_prio            (model_yield_prio[c]),
      .yield_timeout         (model_yield_timeout[c]),
      .resume_valid          (core_resume_valid[c]),
      .resume_ready          (model_resume_ready[c]),
      .resume_thread         (core_resume_thread[c]),
      .resume_cause          (core_resume_cause[c]),
      .resume_landed         (core_resume_landed[c]),
      .resume_error          (core_resume_error[c]),
      .ls_valid              (model_ls_valid[c]),
      .ls_ready              (core_ls_ready[c]),
      .ls_write              (model_ls_write[c]),
      .ls_addr               (model_ls_addr[c]),
      .ls_wdata              (model_ls_wdata[c]),
      .ls_rvalid             (core_ls_rvalid[c]),
      .ls_rdata              (core_ls_rdata[c]),
      .ar_valid              (m_axi_arvalid),
      .ar_ready              (m_axi_arready),
      .ar_id                 (m_axi_arid),
      .ar_addr               (m_axi_araddr),
      .r_valid               (m_axi_rvalid),
      .r_ready               (m_axi_rready),
      .r_id                  (m_axi_rid),
      .r_resp                (m_axi_rresp),
      .r_last                (m_axi_rlast),
      .parked                (parked[c]),
      .fills_in_flight       (fills_in_flight[c]),
      .ls_pending            (ls_pending[c]),
      .yields                (yields[c]),
      .resumes               (resumes[c]),
      .timeouts              (timeouts[c]),
      .nowaits               (nowaits[c]),
      .loads_checked         (loads_checked[c]),
      .error_slots_slverr    (error_slots_slverr[c]),
      .error_slots_decerr    (error_slots_decerr[c]),
      .stray_beats           (stray_beats[c]),
      .fourth_waits          (fourth_waits[c]),
      .fourth_slots          (fourth_slots[c]),
      .bound_max             (bound_max[c]),
      .bound_samples         (bound_samples[c]),
      .failures              (core_failures[c])
    );
  end

  // FAILURES
  int failures;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s at cycle %0d", message, cycle);
    $error("%s", message);
  endtask

  function automatic int total_failures();
    int total;
    total = failures + memory_failures + bound_failures;
    for (int c = 0; c < PARTITIONS; c++) total += core_failures[c];
    return total;
  endfunction

  // CYCLE MONITOR
  longint       cycle;
  logic         reset_watch;                 // check the ports in reset, from power-up on when set at time 0
  int           reset_cycles;                // clk cycles since rst_n went low
  int           release_cycles;              // clk cycles since rst_n went high
  logic         enable_closed;               // every yield and load port must be closed
  logic         bist_watch;
  longint       bist_first_open [PARTITIONS];
  logic         count_beats;
  longint       window_beats;
  longint       window_cycles;
  logic         bus_check;
  int           bus_history;
  logic [575:0] bus_in_seen [8];
  logic         bus_mismatch [8];
  logic         scan_phase_seen;
  longint       scan_phase_edges [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    release_cycles <= !rst_n ? 0 : release_cycles < 1000 ? release_cycles + 1 : release_cycles;

    // Closed ports from the first edge at which rst_n is low until the logic behind them has left
    // reset, four cycles after rst_n rises for the R port and five for the rest
    if (reset_watch && (!rst_n || release_cycles < RREADY_LAG)) begin
      if (m_axi_rready !== 1'b0) fail($sformatf("m_axi_rready %b in reset (%s)", m_axi_rready, reset_phase()));
    end
    if (reset_watch && (!rst_n || release_cycles < RESET_LAG)) begin
      if (m_axi_arvalid !== 1'b0) fail($sformatf("m_axi_arvalid %b in reset (%s)", m_axi_arvalid, reset_phase()));
      for (int c = 0; c < PARTITIONS; c++) begin
        if (core_yield_ready[c] !== 1'b0) fail($sformatf("core%0d_yield_ready %b in reset (%s)", c, core_yield_ready[c], reset_phase()));
        if (core_ls_ready[c] !== 1'b0) fail($sformatf("core%0d_ls_ready %b in reset (%s)", c, core_ls_ready[c], reset_phase()));
        if (core_resume_valid[c] !== 1'b0) fail($sformatf("core%0d_resume_valid %b in reset (%s)", c, core_resume_valid[c], reset_phase()));
        if (core_ls_rvalid[c] !== 1'b0) fail($sformatf("core%0d_ls_rvalid %b in reset (%s)", c, core_ls_rvalid[c], reset_phase()));
      end
    end

    // Payloads are 0 while their valid is low
    if (rst_n && release_cycles >= RESET_LAG && core_checking) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        if (core_resume_valid[c] === 1'b0 &&
            {core_resume_thread[c], core_resume_cause[c], core_resume_landed[c], core_resume_error[c]} !== '0) begin
          fail($sformatf("core%0d_resume payload not 0 while valid is low", c));
        end
        if (core_ls_rvalid[c] === 1'b0 && core_ls_rdata[c] !== '0) fail($sformatf("core%0d_ls_rdata not 0 while rvalid is low", c));
      end
    end

    // Known control outputs out of reset
    if (rst_n && release_cycles >= RESET_LAG && core_checking && cycle > 40) begin
      if ($isunknown({m_axi_arvalid, m_axi_rready})) fail("unknown AXI control output");
      for (int c = 0; c < PARTITIONS; c++) begin
        if ($isunknown({core_yield_ready[c], core_ls_ready[c], core_resume_valid[c], core_ls_rvalid[c]})) begin
          fail($sformatf("unknown control output on core %0d", c));
        end
      end
    end

    if (enable_closed) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        if (core_yield_ready[c] !== 1'b0 || core_ls_ready[c] !== 1'b0) begin
          fail($sformatf("core %0d accepts while enable reads back 0", c));
        end
      end
    end

    if (bist_watch) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        if ((core_yield_ready[c] !== 1'b0 || core_ls_ready[c] !== 1'b0) && bist_first_open[c] < 0) begin
          bist_first_open[c] <= cycle;
        end
      end
    end

    // Memory port throughput
    if (count_beats) begin
      window_cycles <= window_cycles + 1;
      if (m_axi_rvalid && m_axi_rready) window_beats <= window_beats + 1;
    end

    // Bus pipeline, every cycle
    for (int k = 7; k > 0; k--) bus_in_seen[k] <= bus_in_seen[k-1];
    bus_in_seen[0] <= bus_in;
    if (bus_check) begin
      bus_history <= bus_history + 1;
      if (bus_history >= 8) begin
        for (int d = 1; d < 8; d++) begin
          if (bus_out !== bus_in_seen[d-1]) bus_mismatch[d] <= 1'b1;
        end
        if (bus_out !== bus_in_seen[1]) begin
          fail($sformatf("bus_out %h differs from bus_in of two cycles before %h", bus_out[63:0], bus_in_seen[1][63:0]));
        end
      end
    end else begin
      bus_history <= 0;
    end

    // Phase marker
    if (!test_mode && rst_n && cycle > 4 && scan_phase !== 1'b0) fail("scan_phase not 0 with test_mode low");
    if (scan_phase !== scan_phase_seen) scan_phase_edges.push_back(cycle);
    scan_phase_seen <= scan_phase;
  end

  function automatic string reset_phase();
    if (!rst_n) return $sformatf("clk cycle %0d with rst_n low", reset_cycles);
    return $sformatf("clk cycle %0d with rst_n high", release_cycles);
  endfunction

  // rst_n is ARESETn, so m_axi_arvalid must be low as soon as it falls.
  always @(negedge rst_n) begin
    #1ps;
    if (reset_watch && m_axi_arvalid !== 1'b0) fail($sformatf("m_axi_arvalid %b 1 ps after rst_n fell", m_axi_arvalid));
  end

  // Bus data changes between edges
  always @(negedge clk) begin
    for (int k = 0; k < 18; k++) bus_in[32*k +: 32] = $urandom;
  end

  // APB MASTER
  int   preset_cycles;
  int   preset_release;
  int   apb_access_cycles;                   // access cycles of the last transfer
  logic apb_after_reset;                     // the last transfer began while the register block was still in reset
  logic s_pready;
  logic s_pslverr;
  logic [31:0] s_prdata;

  always @(posedge pclk) begin
    preset_cycles <= presetn ? 0 : preset_cycles + 1;
    preset_release <= !presetn ? 0 : preset_release < 1000 ? preset_release + 1 : preset_release;
    s_pready  <= apb_pready;
    s_pslverr <= apb_pslverr;
    s_prdata  <= apb_prdata;
    if (reset_watch && (!presetn || preset_release < PRESET_LAG)) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b in reset (pclk cycle %0d with presetn %0s)%0s", apb_pready,
                                              presetn ? preset_release : preset_cycles, presetn ? "high" : "low",
                                              (apb_psel && apb_penable && apb_pready === 1'b1) ? ", transfer completed" : ""));
    end
    if (presetn && preset_release >= PRESET_LAG) begin
      if ($isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr unknown");
      if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0) fail("apb_pslverr high outside a completing cycle");
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) fail("apb_pready high outside an access phase");
    end
  end

  // Starts at a negedge of pclk, or waits for one, and returns at a negedge
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, input logic at_once = 1'b0);
    int waited;
    if (!at_once) @(negedge pclk);
    apb_after_reset = preset_release < PRESET_LAG;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'($urandom);
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (s_pready !== 1'b1 && waited < 4000);
    if (waited >= 4000) fail($sformatf("APB access to %h never completed", address));
    apb_access_cycles = waited;
    rdata  = s_prdata;
    slverr = s_pslverr;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 12'($urandom);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected = 1'b0,
                           input logic at_once = 1'b0);
    logic [31:0] unused;
    logic slverr;
    apb_transfer(1'b1, address, data, unused, slverr, at_once);
    if (slverr !== error_expected) fail($sformatf("APB write of %h: PSLVERR %0d, expected %0d", address, slverr, error_expected));
    if (address == REG_CMD && data[0] && !error_expected) begin
      if (apb_access_cycles > 8) fail($sformatf("CMD write took %0d access cycles", apb_access_cycles));
    end else if (!apb_after_reset && apb_access_cycles != 1) begin
      fail($sformatf("APB write of %h took %0d access cycles", address, apb_access_cycles));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic error_expected = 1'b0,
                          input logic at_once = 1'b0);
    logic slverr;
    apb_transfer(1'b0, address, 32'd0, data, slverr, at_once);
    if (slverr !== error_expected) fail($sformatf("APB read of %h: PSLVERR %0d, expected %0d", address, slverr, error_expected));
    if (!apb_after_reset && apb_access_cycles != 1) fail($sformatf("APB read of %h took %0d access cycles", address, apb_access_cycles));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== value) fail($sformatf("%s: register %h reads %h, expected %h under %h", what, address, data, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, string what);
    logic [31:0] data;
    int k;
    for (k = 0; k < reads; k++) begin
      apb_read(REG_STATUS, data);
      if ((data & mask) == value) break;
    end
    if (k == reads) fail($sformatf("%s: STATUS %h never reached %h under %h", what, data, value, mask));
  endtask

  // Settings cross to clk by handshake, so the bench waits for STATUS to clear its in-flight bit
  task automatic settle();
    repeat (6) @(negedge pclk);
    wait_status(32'h200, 32'h000, 200, "settings");
  endtask

  task automatic set_tick(int period);
    tick_epoch++;
    tick_period = -1;
    apb_write(REG_TICK, 32'(period));
    apb_expect(REG_STATUS, 32'h200, 32'h200, "STATUS[9] in the read after a TICK write");
    settle();
    apb_expect(REG_TICK, 32'hffff_ffff, 32'(period), "TICK read back");
    tick_period = period;
    tick_epoch++;
  endtask

  // TEST STEPS
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic all_cores_busy(int fills, int limit, string what);
    int waited;
    logic busy;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) begin
        if (fills_in_flight[c] < fills) busy = 1'b0;
      end
    end while (!busy && waited < limit);
    if (!busy) fail($sformatf("%s: not every partition had %0d fills in flight", what, fills));
  endtask

  task automatic drain(int limit);
    int waited;
    logic idle;
    traffic = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      // Fills of taken yields count as well as reads at the memory, because a fetch held behind a
      // fourth fill stays in the partition's queue after the memory has returned every read.
      idle = memory_outstanding == 0;
      for (int c = 0; c < PARTITIONS; c++) begin
        if (parked[c] != 0 || fills_in_flight[c] != 0 || ls_pending[c] != 0 || core_yield_valid[c]) idle = 1'b0;
      end
    end while (!idle && waited < limit);
    if (!idle) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        $display("core %0d: parked %0d fills %0d accesses %0d yield offered %0d", c, parked[c], fills_in_flight[c],
                 ls_pending[c], core_yield_valid[c]);
      end
      fail($sformatf("traffic did not drain in %0d cycles, %0d reads outstanding, %0d fills in flight", limit,
                     memory_outstanding, sum(fills_in_flight)));
    end
    clk_cycles(20);
  endtask

  task automatic traffic_defaults();
    traffic           = 1'b0;
    pick_order        = 0;
    thread_base       = 0;
    thread_window     = THREADS;
    max_parked        = THREADS - 1;
    fetch_max         = 4;
    fill_limit        = 2;
    nowait_permille   = 20;
    rewait_permille   = 50;
    refetch_permille  = 0;
    fixed_prio        = -1;
    fixed_timeout     = 0;
    timeout_permille  = 0;
    timeout_min       = 1;
    timeout_max       = 1;
    slow_permille     = 0;
    loads_per_resume  = 2;
    stores_per_resume = 1;
    ready_mode        = 0;
    memory_ready_mode     = 0;
    memory_latency_min    = 90;
    memory_latency_max    = 110;
    memory_error_permille = 0;
  endtask

  // Thread 31 of each core is kept for directed yields, and thread 30 when traffic is off
  task automatic probe(int core, logic [3:0] mask, logic [3:0] fetch, logic all, logic [15:0] timeout, logic slow,
                       int thread = THREADS - 1);
    directed_thread[core]  = 5'(thread);
    directed_mask[core]    = mask;
    directed_fetch[core]   = fetch;
    directed_all[core]     = all;
    directed_prio[core]    = 2'd3;
    directed_timeout[core] = timeout;
    directed_slow[core]    = slow;
    directed_requests[core]++;
  endtask

  task automatic wait_probes(int baseline [PARTITIONS], int limit, string what);
    int waited;
    logic done;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) begin
        if (directed_resumed[c] <= baseline[c]) done = 1'b0;
      end
    end while (!done && waited < limit);
    if (!done) fail($sformatf("%s: a directed yield did not resume in %0d cycles", what, limit));
  endtask

  // Every partition parks thread 31 on a slow line with the given timeout, and the cause is checked
  task automatic probe_ticks(logic [15:0] ticks, logic expect_timeout, string what);
    int baseline [PARTITIONS];
    for (int c = 0; c < PARTITIONS; c++) begin
      baseline[c] = directed_resumed[c];
      probe(c, 4'b0001, 4'b0001, 1'b1, ticks, 1'b1);
    end
    wait_probes(baseline, SLOW_LATENCY + int'(ticks) * (tick_period + 1) + 4000, what);
    for (int c = 0; c < PARTITIONS; c++) begin
      if (expect_timeout && (directed_cause[c] != CAUSE_TIMEOUT || directed_landed[c] != 4'b0000)) begin
        fail($sformatf("%s: core %0d resumed with cause %0d landed %b, expected a timeout", what, c, directed_cause[c],
                       directed_landed[c]));
      end
      if (!expect_timeout && (directed_cause[c] != CAUSE_ALL || directed_landed[c] != 4'b0001)) begin
        fail($sformatf("%s: core %0d resumed with cause %0d landed %b, expected all landed", what, c, directed_cause[c],
                       directed_landed[c]));
      end
      if (directed_error[c] != 4'b0000) fail($sformatf("%s: core %0d reported error %b", what, c, directed_error[c]));
    end
  endtask

  // Yields that wait for nothing, one on every core, must all come back, four cycles after the transfer when quiet
  task automatic probe_nowait(string what, logic quiet = 1'b0);
    int baseline [PARTITIONS];
    for (int c = 0; c < PARTITIONS; c++) begin
      baseline[c] = directed_resumed[c];
      probe(c, 4'b0000, 4'b0000, 1'b0, 16'd0, 1'b0);
    end
    wait_probes(baseline, 2000, what);
    for (int c = 0; c < PARTITIONS; c++) begin
      if (directed_cause[c] != CAUSE_NOWAIT) fail($sformatf("%s: core %0d cause %0d, expected no wait", what, c, directed_cause[c]));
      if (quiet && directed_resume_cycle[c] - directed_accept_cycle[c] != 4) begin
        fail($sformatf("%s: core %0d offered %0d cycles after the transfer, expected 4", what, c,
                       directed_resume_cycle[c] - directed_accept_cycle[c]));
      end
    end
  endtask

  task automatic start_up(int tick);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_watch = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_status(32'h100, 32'h100, 200, "start");
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'd0, "CTRL after reset");
    apb_expect(REG_TICK, 32'hffff_ffff, 32'd0, "TICK after reset");
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd0, "DROPS after reset");
    apb_write(REG_CTRL, 32'd1);
    settle();
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'd1, "CTRL read back");
    if (tick != 0) set_tick(tick);
  endtask

  function automatic int sum(int values [PARTITIONS]);
    int total;
    total = 0;
    for (int c = 0; c < PARTITIONS; c++) total += values[c];
    return total;
  endfunction

  function automatic int maximum(int values [PARTITIONS]);
    int top;
    top = 0;
    for (int c = 0; c < PARTITIONS; c++) if (values[c] > top) top = values[c];
    return top;
  endfunction

  task automatic summary();
    $display("yields %0d resumes %0d timeouts %0d no-wait %0d loads checked %0d stray beats %0d",
             sum(yields), sum(resumes), sum(timeouts), sum(nowaits), sum(loads_checked), sum(stray_beats));
    for (int c = 0; c < PARTITIONS; c++) begin
      if (yields[c] == 0 || resumes[c] == 0) fail($sformatf("core %0d saw no traffic", c));
    end
  endtask

  function automatic int bus_latency();
    for (int d = 1; d < 8; d++) begin
      if (!bus_mismatch[d]) return d;
    end
    return -1;
  endfunction

  // ORDER LOG
  logic   order_log;
  int     accept_threads [PARTITIONS][$];
  int     accept_prios   [PARTITIONS][$];
  longint accept_cycles  [PARTITIONS][$];
  longint first_offer    [PARTITIONS];
  int     resume_threads [PARTITIONS][$];
  longint resume_cycles  [PARTITIONS][$];
  int     resume_causes  [PARTITIONS][$];

  always @(posedge clk) begin
    if (order_log) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        if (core_yield_valid[c] && core_yield_ready[c]) begin
          accept_threads[c].push_back(int'(core_yield_thread[c]));
          accept_prios[c].push_back(int'(core_yield_prio[c]));
          accept_cycles[c].push_back(cycle);
        end
        if (core_resume_valid[c] && first_offer[c] < 0) first_offer[c] <= cycle;
        if (core_resume_valid[c] && core_resume_ready[c]) begin
          resume_threads[c].push_back(int'(core_resume_thread[c]));
          resume_cycles[c].push_back(cycle);
          resume_causes[c].push_back(int'(core_resume_cause[c]));
        end
      end
    end
  end

  task automatic clear_order_log();
    for (int c = 0; c < PARTITIONS; c++) begin
      accept_threads[c].delete();
      accept_prios[c].delete();
      accept_cycles[c].delete();
      resume_threads[c].delete();
      resume_cycles[c].delete();
      resume_causes[c].delete();
      first_offer[c] = -1;
    end
  endtask

  // YIELD QUEUE WATCH
  logic   queue_watch;
  longint ready_low   [PARTITIONS];          // first cycle of the watch with core_yield_ready low
  longint head_landed [PARTITIONS];          // first last beat of thread 31 slot 0 at the R port in the watch

  always @(posedge clk) begin
    if (queue_watch) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        if (ready_low[c] < 0 && core_yield_ready[c] === 1'b0) ready_low[c] <= cycle;
        if (head_landed[c] < 0 && m_axi_rvalid && m_axi_rready && m_axi_rlast &&
            m_axi_rid == {3'(c), 5'(THREADS - 1), 2'd0}) begin
          head_landed[c] <= cycle;
        end
      end
    end
  end

  // WORKLOAD
  task automatic run_workload();
    longint start_ns;
    longint end_ns;
    int     bound;
    int     quiet;
    start_up(16);
    timeout_permille = 100;
    timeout_min      = 200;
    timeout_max      = 1000;
    traffic          = 1'b1;
    clk_cycles(600);

    window_beats  = 0;
    window_cycles = 0;
    start_ns      = longint'($realtime / 1ns);
    count_beats   = 1'b1;
    clk_cycles(3000);
    count_beats   = 1'b0;
    end_ns        = longint'($realtime / 1ns);

    drain(10000);

    // With the partitions quiet the offer comes exactly six cycles after the last beat
    quiet = 0;
    quiet_loads = 1'b1;
    for (int slot = 0; slot < SLOTS; slot += 3) begin
      int baseline [PARTITIONS];
      for (int c = 0; c < PARTITIONS; c++) begin
        baseline[c] = directed_resumed[c];
        probe(c, 4'b0001 << slot, 4'b0001 << slot, 1'b1, 16'd0, 1'b0);
      end
      wait_probes(baseline, 1000, "quiet last-beat probe");
      for (int c = 0; c < PARTITIONS; c++) begin
        if (directed_delay[c] != SPINE_CYCLES + 4) begin
          fail($sformatf("core %0d offered %0d cycles after its last beat at the R port, expected %0d", c,
                         directed_delay[c], SPINE_CYCLES + 4));
        end
        if (directed_delay[c] > quiet) quiet = directed_delay[c];
      end
    end
    clk_cycles(50);
    quiet_loads = 1'b0;
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd0, "DROPS after the workload");
    apb_expect(REG_STATUS, 32'h3ff, 32'h100, "STATUS after the workload");
    summary();

    bound = maximum(bound_max);
    if (sum(bound_samples) == 0) fail("no resume qualified for the last-beat bound");
    if (window_beats * 1000 < window_cycles * 1000) begin
      fail($sformatf("memory port took %0d beats in %0d cycles", window_beats, window_cycles));
    end
    $display("last-beat bound measured on %0d resumes", sum(bound_samples));
    $display("FIGURE fill_beats_per_kcycle %0d", window_beats * 1000 / window_cycles);
    $display("FIGURE bus_latency_cycles %0d", bus_latency());
    $display("FIGURE r_to_resume_max %0d", bound);
    $display("FIGURE r_to_resume_quiet %0d", quiet);
    $display("FIGURE steady_start_ns %0d", start_ns);
    $display("FIGURE steady_end_ns %0d", end_ns);
  endtask

  // RESET OF rst_n ALONE
  task automatic run_rst_alone();
    longint released;
    int     yields_before [PARTITIONS];
    longint first_yield   [PARTITIONS];
    int     waited;
    logic   all_taken;
    logic [31:0] data;
    start_up(12);
    pick_order  = 1;
    max_parked  = 12;
    traffic     = 1'b1;

    // A burst nobody asked for gives DROPS a count for rst_n to clear
    stray_id = {3'd7, 5'd30, 2'd3};
    stray_requests++;
    for (int k = 0; k < 60; k++) begin
      apb_read(REG_DROPS, data);
      if (data == 32'd4) break;
    end
    if (data != 32'd4) fail($sformatf("DROPS reads %0d after a stray burst of four beats", data));
    all_cores_busy(4, 3000, "before rst_n");

    // Reset in the middle of the traffic
    @(negedge clk);
    rst_n = 1'b0;
    tick_epoch++;
    tick_period = -1;
    wait_status(32'h100, 32'h000, 100, "clk domain in reset");
    apb_expect(REG_STATUS, 32'hffff_ffff, 32'h200, "STATUS while the clk domain is in reset");
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd0, "DROPS while the clk domain is in reset");
    apb_expect(REG_BIST_FAIL, 32'hffff_ffff, 32'd0, "BIST_FAIL while the clk domain is in reset");
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'd1, "CTRL while the clk domain is in reset");
    clk_cycles(40);
    for (int c = 0; c < PARTITIONS; c++) begin
      if (!core_yield_valid[c]) fail($sformatf("core %0d holds no yield across the reset", c));
      yields_before[c] = yields[c];
      first_yield[c]   = -1;
    end

    // Release, and access APB in the first pclk cycle after it
    @(negedge clk);
    rst_n    = 1'b1;
    released = cycle;
    @(negedge pclk);
    apb_write(REG_TICK, 32'd20, 1'b0, 1'b1);
    if (apb_access_cycles != 1) fail($sformatf("TICK write after rst_n took %0d access cycles", apb_access_cycles));
    fork
      begin
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
          all_taken = 1'b1;
          for (int c = 0; c < PARTITIONS; c++) begin
            if (first_yield[c] < 0 && yields[c] != yields_before[c]) first_yield[c] = cycle - released;
            if (first_yield[c] < 0) all_taken = 1'b0;
          end
        end while (!all_taken && waited < 2000);
        if (!all_taken) fail("a yield held across rst_n was not accepted after it");
      end
      begin
        realtime limit;
        logic [31:0] data;
        // STATUS[8] reads 1 within 8 pclk cycles of the clk logic leaving reset
        limit = $realtime + (RESET_LAG + 1) * (clk_low_ps + clk_high_ps) * 1ps + 9.5 * 10ns;
        do begin
          apb_read(REG_STATUS, data);
        end while (!data[8] && $realtime < limit);
        if (!data[8]) fail("STATUS[8] still 0 eight pclk cycles after the clk domain left reset");
        settle();
      end
    join
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'd1, "CTRL after rst_n");
    apb_expect(REG_TICK, 32'hffff_ffff, 32'd20, "TICK written as rst_n ended");
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd0, "DROPS after rst_n");
    tick_period = 20;
    tick_epoch++;
    probe_ticks(16'd3, 1'b1, "ticks after rst_n");
    clk_cycles(600);
    drain(10000);
    summary();
    waited = 0;
    for (int c = 0; c < PARTITIONS; c++) if (int'(first_yield[c]) > waited) waited = int'(first_yield[c]);
    $display("FIGURE reset_to_yield_cycles %0d", waited);
  endtask

  // PORTS THROUGH A RESET OF rst_n ALONE
  // Every core link holds a yield or a store from the cycle before rst_n falls, the memory offers R
  // beats while rst_n is low, and APB reads run back to back. The ports stay closed until the logic
  // behind them has left reset, and the first yield, store and read-back after it are checked by the
  // cores' scoreboards.
  logic apb_loop;

  task automatic apb_reads_back_to_back();
    logic [31:0] data;
    logic        seen_reset;
    int          reads;
    seen_reset = 1'b0;
    reads = 0;
    while (apb_loop) begin
      apb_read(reads % 2 ? REG_STATUS : REG_CTRL, data, 1'b0, 1'b1);
      if (reads % 2 == 0 && data !== 32'd1) fail($sformatf("CTRL reads %h while rst_n is low", data));
      if (reads % 2 == 1 && data[8] === 1'b0) seen_reset = 1'b1;
      reads++;
    end
    if (!seen_reset) fail("STATUS[8] never read 0 during rst_n");
  endtask

  task automatic run_rst_ports();
    int yields_before [PARTITIONS];
    int loads_before [PARTITIONS];
    int waited;
    logic done;
    reset_watch = 1'b1;
    start_up(12);
    pick_order = 1;
    max_parked = 12;
    traffic    = 1'b1;
    for (int round = 0; round < 2; round++) begin
      all_cores_busy(3, 3000, "before rst_n");
      hold_offers = 1'b1;
      memory_offer_in_reset = 1'b1;
      clk_cycles(2);
      for (int c = 0; c < PARTITIONS; c++) begin
        if (!core_yield_valid[c] || !core_ls_valid[c]) fail($sformatf("core %0d offers no transfer as rst_n falls", c));
      end
      apb_loop = 1'b1;
      fork
        apb_reads_back_to_back();
        begin
          @(negedge clk);
          rst_n = 1'b0;
          tick_epoch++;
          tick_period = -1;
          clk_cycles(120 + 17 * round);
          for (int c = 0; c < PARTITIONS; c++) begin
            if (!core_yield_valid[c] || !core_ls_valid[c]) fail($sformatf("core %0d offers no transfer at the end of rst_n", c));
            yields_before[c] = yields[c];
            loads_before[c] = loads_checked[c];
          end
          @(negedge clk);
          rst_n = 1'b1;
          memory_offer_in_reset = 1'b0;
          apb_loop = 1'b0;
        end
      join

      // The yield and the store held through the reset are the first transfers after it
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        done = 1'b1;
        for (int c = 0; c < PARTITIONS; c++) begin
          if (yields[c] == yields_before[c] || loads_checked[c] == loads_before[c]) done = 1'b0;
        end
      end while (!done && waited < 2000);
      if (!done) fail("a yield or store held through rst_n was not taken and read back after it");
      hold_offers = 1'b0;
      settle();
      tick_period = 12;
      tick_epoch++;
      clk_cycles(300);
    end
    drain(10000);
    summary();
  endtask

  // PORTS THROUGH A RESET OF presetn ALONE
  // An APB transfer is offered in every pclk cycle from the edge at which presetn falls, and the clk
  // side keeps its traffic. No transfer completes until the register block has left reset, and one
  // that starts in the first cycle after presetn rises completes as the first after the reset.
  task automatic run_preset_ports();
    int resumes_before;
    int yields_before;
    int completed;
    reset_watch = 1'b1;
    start_up(0);
    set_tick(12);
    timeout_permille = 100;
    timeout_min      = 20;
    timeout_max      = 60;
    max_parked       = 8;
    traffic          = 1'b1;
    all_cores_busy(4, 3000, "before presetn");
    for (int round = 0; round < 3; round++) begin
      tick_epoch++;
      tick_period = -1;
      resumes_before = sum(resumes);
      yields_before = sum(yields);
      completed = 0;
      @(negedge pclk);
      presetn     = 1'b0;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = round == 1;
      apb_paddr   = round == 1 ? REG_TICK : REG_CTRL;
      apb_pwdata  = 32'd7;
      repeat (4 + 2 * round) begin
        @(negedge pclk);
        // a completed transfer is followed at once by the next
        if (s_pready === 1'b1 && apb_penable) begin
          completed++;
          apb_penable = 1'b0;
        end else begin
          apb_penable = 1'b1;
        end
      end
      if (completed != 0) fail($sformatf("round %0d: %0d APB transfers completed in presetn", round, completed));
      presetn = 1'b1;
      apb_expect_at_once(REG_CTRL, 32'd0, $sformatf("round %0d: CTRL in the first cycle after presetn", round));
      apb_expect(REG_TICK, 32'hffff_ffff, 32'd0, "TICK after presetn");
      if (sum(yields) == yields_before) fail("no yield taken while presetn was low");

      // The reset values reach the clk side, and the bench sets them again
      repeat (14) @(negedge pclk);
      if (sum(resumes) == resumes_before) fail("no resume during and after presetn");
      tick_period = 0;
      tick_epoch++;
      enable_closed = 1'b1;
      settle();
      clk_cycles(100);
      enable_closed = 1'b0;
      apb_write(REG_CTRL, 32'd1);
      set_tick(12);
      clk_cycles(200);
    end
    drain(10000);
    summary();
  endtask

  // RESET OF presetn ALONE
  task automatic reset_apb(string what);
    int resumes_before;
    int yields_before;
    tick_epoch++;
    tick_period = -1;
    resumes_before = sum(resumes);
    @(negedge pclk);
    presetn     = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;

    // The clk copies keep CTRL while the register block is in reset, so yields are still taken
    repeat (6) @(negedge pclk);
    yields_before = sum(yields);
    repeat (4) @(negedge pclk);
    if (sum(yields) == yields_before) fail({what, ": no yield taken late in presetn"});

    // The master drops the held access and starts one in the first cycle out of reset
    presetn = 1'b1;
    apb_expect_at_once(REG_CTRL, 32'd0, {what, ": CTRL in the first cycle after presetn"});
    apb_expect(REG_TICK, 32'hffff_ffff, 32'd0, {what, ": TICK after presetn"});
    if (sum(resumes) == resumes_before) fail({what, ": no resume while presetn was asserted"});

    // Enable and ticks follow the reset values within 16 pclk cycles
    repeat (14) @(negedge pclk);
    tick_period = 0;
    tick_epoch++;
    enable_closed = 1'b1;
    settle();
    apb_expect(REG_STATUS, 32'h3ff, 32'h100, {what, ": STATUS after presetn"});
    clk_cycles(300);
    enable_closed = 1'b0;
  endtask

  // The setup phase comes while the block is still in reset, so pready comes in the third access cycle
  task automatic apb_expect_at_once(input logic [11:0] address, input logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data, 1'b0, 1'b1);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    if (apb_access_cycles != 3) fail($sformatf("%s: completed after %0d access cycles, expected 3", what, apb_access_cycles));
  endtask

  task automatic run_preset_alone();
    start_up(0);
    apb_write(REG_TICK, 32'd10);
    set_tick(12);
    timeout_permille = 100;
    timeout_min      = 20;
    timeout_max      = 60;
    max_parked       = 8;
    traffic          = 1'b1;
    all_cores_busy(4, 3000, "before presetn");
    probe_ticks(16'd3, 1'b1, "ticks of 12");

    // CTRL written once and TICK twice
    reset_apb("odd CTRL and even TICK writes");
    apb_write(REG_CTRL, 32'd1);
    settle();
    probe_ticks(16'd2, 1'b0, "ticks off after the first presetn");

    // CTRL written twice and TICK once since the last reset
    apb_write(REG_CTRL, 32'd1);
    set_tick(9);
    probe_ticks(16'd3, 1'b1, "ticks of 9");
    reset_apb("even CTRL and odd TICK writes");
    apb_write(REG_CTRL, 32'd1);
    settle();
    probe_ticks(16'd2, 1'b0, "ticks off after the second presetn");

    // A command while the clk domain is in reset is refused
    @(negedge clk);
    rst_n = 1'b0;
    tick_epoch++;
    tick_period = -1;
    wait_status(32'h100, 32'h000, 100, "clk domain in reset");
    apb_write(REG_CMD, 32'd1, 1'b1);
    clk_cycles(60);
    rst_n = 1'b1;
    wait_status(32'h100, 32'h100, 100, "clk domain out of reset");
    settle();
    tick_period = 0;
    tick_epoch++;
    apb_expect(REG_STATUS, 32'h0ff, 32'h000, "BIST done after a refused command");
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'd1, "CTRL after rst_n");
    probe_nowait("yields after a refused command");
    clk_cycles(400);
    apb_expect(REG_STATUS, 32'h0ff, 32'h000, "BIST done after a refused command");
    drain(10000);
    summary();
  endtask

  // RESET OF rst_n WITHIN presetn
  // rst_n pulses while presetn is low, after CTRL 1 has reached the clk side. The clk side takes nothing
  // from the register block until presetn is back, so the readies stay closed from the fall of rst_n,
  // through the reset settings, until CTRL is written again.
  task automatic run_rst_in_preset();
    logic open;
    start_up(0);
    clk_cycles(4);
    open = 1'b1;
    for (int c = 0; c < PARTITIONS; c++) if (core_yield_ready[c] !== 1'b1 || core_ls_ready[c] !== 1'b1) open = 1'b0;
    if (!open) fail("the readies are not open with CTRL 1 before presetn");

    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    enable_closed = 1'b1;
    clk_cycles(8);
    rst_n = 1'b1;
    $display("rst_n released at cycle %0d with presetn low", cycle);

    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'd0, "CTRL after presetn");
    wait_status(32'h300, 32'h100, 100, "reset settings after presetn");
    clk_cycles(100);
    enable_closed = 1'b0;
    switch_enable(1'b1);
  endtask

  // MEMORY BIST WITH FILLS IN FLIGHT
  task automatic run_bist();
    longint done_seen [PARTITIONS];
    int     yields_after [PARTITIONS];
    longint command_cycle;
    longint done_cycle;
    int     held [PARTITIONS];
    logic [31:0] data;
    int reads;
    start_up(16);
    traffic = 1'b1;
    all_cores_busy(6, 3000, "before BIST");
    apb_expect(REG_STATUS, 32'h0ff, 32'h000, "BIST done before the command");

    command_cycle = cycle;
    apb_write(REG_CMD, 32'd1);
    scratch_lost = 1'b1;
    clk_cycles(8);
    for (int c = 0; c < PARTITIONS; c++) begin
      bist_first_open[c] = -1;
      done_seen[c]       = -1;
    end
    bist_watch = 1'b1;
    for (reads = 0; reads < 3000; reads++) begin
      apb_read(REG_STATUS, data);
      for (int c = 0; c < PARTITIONS; c++) begin
        if (data[c] && done_seen[c] < 0) done_seen[c] = cycle;
      end
      if (data[7:0] == 8'hff) break;
    end
    bist_watch = 1'b0;
    if (data[7:0] != 8'hff) fail($sformatf("BIST did not finish, STATUS %h", data));
    for (int c = 0; c < PARTITIONS; c++) begin
      if (bist_first_open[c] >= 0 && bist_first_open[c] < done_seen[c] - STATUS_LAG) begin
        fail($sformatf("core %0d accepted at cycle %0d during BIST, done seen at %0d", c, bist_first_open[c], done_seen[c]));
      end
      if (done_seen[c] < command_cycle + MARCH_CYCLES) begin
        fail($sformatf("partition %0d showed BIST done %0d cycles after the command", c, done_seen[c] - command_cycle));
      end
      yields_after[c] = yields[c];
    end
    apb_expect(REG_BIST_FAIL, 32'hffff_ffff, 32'd0, "BIST_FAIL");
    $display("BIST done at cycle %0d, after %0d STATUS reads", cycle, reads);
    scratch_lost = 1'b0;

    clk_cycles(1500);
    for (int c = 0; c < PARTITIONS; c++) begin
      if (yields[c] == yields_after[c]) fail($sformatf("core %0d accepts no yield after BIST", c));
    end
    drain(10000);
    apb_expect(REG_STATUS, 32'h0ff, 32'h0ff, "BIST done after the traffic");

    // With nothing to drain the march takes its fixed time, and a command during it is ignored
    command_cycle = cycle;
    apb_write(REG_CMD, 32'd1);
    done_cycle = cycle;
    repeat (14) @(negedge pclk);
    apb_expect(REG_STATUS, 32'h0ff, 32'h000, "BIST done cleared by a new command");
    clk_cycles(800);
    apb_write(REG_CMD, 32'd1);
    for (reads = 0; reads < 3000; reads++) begin
      apb_read(REG_STATUS, data);
      if (data[7:0] == 8'hff) break;
      if (data[7:0] != 8'h00) fail($sformatf("partitions finished a quiet BIST apart, STATUS %h", data));
    end
    if (cycle < command_cycle + MARCH_CYCLES || cycle > done_cycle + MARCH_CYCLES + STATUS_LAG) begin
      fail($sformatf("quiet BIST done seen %0d cycles after the command", cycle - command_cycle));
    end
    apb_expect(REG_BIST_FAIL, 32'hffff_ffff, 32'd0, "BIST_FAIL of the quiet BIST");

    // A fetch held at the head by a fourth fill when BIST starts is issued only after the march, so
    // the thread that waits for it resumes after the march
    for (int round = 0; round < 3; round++) begin
      int baseline [PARTITIONS];
      for (int c = 0; c < PARTITIONS; c++) begin
        baseline[c] = directed_resumed[c];
        probe(c, 4'b0000, 4'b0001, 1'b0, 16'd0, 1'b1);
      end
      wait_probes(baseline, 200, "fills before BIST");
    end
    for (int c = 0; c < PARTITIONS; c++) begin
      held[c] = directed_resumed[c];
      probe(c, 4'b0001, 4'b0001, 1'b1, 16'd0, 1'b1);
    end
    clk_cycles(20);
    command_cycle = cycle;
    apb_write(REG_CMD, 32'd1);
    repeat (14) @(negedge pclk);
    apb_expect(REG_STATUS, 32'h0ff, 32'h000, "BIST done cleared by the command with a held yield");
    for (reads = 0; reads < 3000; reads++) begin
      apb_read(REG_STATUS, data);
      if (data[7:0] == 8'hff) break;
    end
    if (data[7:0] != 8'hff) fail($sformatf("BIST with a held yield did not finish, STATUS %h", data));
    wait_probes(held, SLOW_LATENCY + 400, "yield held across BIST");
    for (int c = 0; c < PARTITIONS; c++) begin
      if (directed_resume_cycle[c] < command_cycle + MARCH_CYCLES) begin
        fail($sformatf("core %0d resumed on its held fetch %0d cycles after the BIST command, before the march ended", c,
                       directed_resume_cycle[c] - command_cycle));
      end
    end
    apb_expect(REG_BIST_FAIL, 32'hffff_ffff, 32'd0, "BIST_FAIL with a held yield");
    drain(10000);
    summary();
  endtask

  // Every partition's readies follow a CTRL write in one cycle, within 10 pclk cycles of the write
  task automatic switch_enable(logic value);
    longint written;
    longint changed [PARTITIONS];
    int waited;
    logic done;
    apb_write(REG_CTRL, 32'(value));
    written = cycle;
    for (int c = 0; c < PARTITIONS; c++) changed[c] = -1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) begin
        if (changed[c] < 0 && core_yield_ready[c] === value && core_ls_ready[c] === value) changed[c] = cycle;
        if (changed[c] < 0) done = 1'b0;
      end
    end while (!done && waited < 400);
    for (int c = 0; c < PARTITIONS; c++) begin
      if (changed[c] < 0 || changed[c] > written + 10 * 12 + 2) begin
        fail($sformatf("core %0d readies took %0d cycles to follow CTRL %0d", c, changed[c] - written, value));
      end else if (changed[c] != changed[0]) begin
        fail($sformatf("core %0d readies followed CTRL in cycle %0d, core 0 in %0d", c, changed[c], changed[0]));
      end
    end
    settle();
  endtask

  // ERROR RESPONSES AND REGISTER DECODE
  task automatic run_errors();
    logic [31:0] data;
    logic [11:0] unmapped [9] = '{12'h018, 12'h01c, 12'h040, 12'h100, 12'h800, 12'hffc, 12'h001, 12'h006, 12'h013};
    int resumes_before;
    start_up(16);
    memory_error_permille = 300;
    memory_latency_min    = 4;
    memory_latency_max    = 40;
    memory_ready_mode     = 1;
    ready_mode            = 1;
    traffic               = 1'b1;
    clk_cycles(3000);
    drain(10000);
    $display("error slots reported: %0d SLVERR, %0d DECERR", sum(error_slots_slverr), sum(error_slots_decerr));
    if (sum(error_slots_slverr) == 0) fail("no SLVERR reached an error mask");
    if (sum(error_slots_decerr) == 0) fail("no DECERR reached an error mask");

    // A stray burst is dropped and counted
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd0, "DROPS before a stray burst");
    resumes_before = resumes[5];
    stray_id = {3'd5, 5'd31, 2'd2};
    stray_requests++;
    for (int k = 0; k < 60; k++) begin
      apb_read(REG_DROPS, data);
      if (data == 32'd4) break;
    end
    if (data != 32'd4) fail($sformatf("DROPS reads %0d after a stray burst of four beats", data));
    if (resumes[5] != resumes_before) fail("a stray burst resumed a thread");

    // Addresses outside the map, unaligned ones included
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], data, 1'b1);
      if (data != 32'd0) fail($sformatf("unmapped address %h reads %h", unmapped[k], data));
      apb_write(unmapped[k], 32'hffff_ffff, 1'b1);
    end
    apb_read(REG_CMD, data);
    if (data != 32'd0) fail($sformatf("CMD reads %h", data));

    // Read-only registers ignore writes without an error, and so does a CMD write of 0
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_write(REG_BIST_FAIL, 32'hffff_ffff);
    apb_write(REG_DROPS, 32'h0000_0000);
    apb_write(REG_CMD, 32'hffff_fffe);
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'd1, "CTRL after unmapped writes");
    apb_expect(REG_TICK, 32'hffff_ffff, 32'd16, "TICK after unmapped writes");
    apb_expect(REG_STATUS, 32'hffff_ffff, 32'h100, "STATUS after writes to read-only registers");
    apb_expect(REG_BIST_FAIL, 32'hffff_ffff, 32'd0, "BIST_FAIL after writes to read-only registers");
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd4, "DROPS after writes to read-only registers");

    // One stray beat for every partition, thread and slot, each dropped and counted once
    stray_length = 1;
    for (int id = 0; id < 1024; id++) begin
      @(posedge clk);
      stray_id = 10'(id);
      stray_requests++;
    end
    clk_cycles(40);
    stray_length = 4;
    for (int k = 0; k < 60; k++) begin
      apb_read(REG_DROPS, data);
      if (data == 32'd1028) break;
    end
    if (data != 32'd1028) fail($sformatf("DROPS reads %0d after 1,024 stray beats, expected 1,028", data));

    // Dropped beats leave every count at zero, so a wait for all four slots without a fetch lands at once
    for (int t = 0; t < THREADS; t++) begin
      int baseline [PARTITIONS];
      for (int c = 0; c < PARTITIONS; c++) begin
        baseline[c] = directed_resumed[c];
        probe(c, 4'b1111, 4'b0000, 1'b1, 16'd0, 1'b0, t);
      end
      wait_probes(baseline, 200, "wait after stray beats");
      for (int c = 0; c < PARTITIONS; c++) begin
        if (directed_cause[c] != CAUSE_ALL || directed_landed[c] != 4'b1111) begin
          fail($sformatf("core %0d thread %0d resumed after stray beats with cause %0d landed %b", c, t,
                         directed_cause[c], directed_landed[c]));
        end else if (directed_resume_cycle[c] - directed_accept_cycle[c] != 4) begin
          fail($sformatf("core %0d thread %0d offered %0d cycles after its transfer, expected 4", c, t,
                         directed_resume_cycle[c] - directed_accept_cycle[c]));
        end
      end
    end

    // Bits outside the fields read 0
    tick_epoch++;
    tick_period = -1;
    apb_write(REG_CTRL, 32'hffff_ffff);
    apb_write(REG_TICK, 32'h5a5a_0010);
    apb_expect(REG_CTRL, 32'hffff_ffff, 32'd1, "CTRL written with every bit");
    apb_expect(REG_TICK, 32'hffff_ffff, 32'h0010, "TICK written with every bit");
    settle();
    tick_period = 16;
    tick_epoch++;
    ready_mode = 0;
    probe_nowait("yields after unmapped writes", 1'b1);
    switch_enable(1'b0);
    switch_enable(1'b1);
    probe_nowait("yields after enable came back", 1'b1);
    summary();
  endtask

  // Partition c times out after c+1 ticks, taken in one cycle, so the offers come exactly one period apart
  task automatic probe_tick_phase();
    int baseline [PARTITIONS];
    // Away from the negedge, so that every core sees the request at the same one
    @(posedge clk);
    for (int c = 0; c < PARTITIONS; c++) begin
      baseline[c] = directed_resumed[c];
      probe(c, 4'b0001, 4'b0001, 1'b1, 16'(c + 1), 1'b1);
    end
    wait_probes(baseline, SLOW_LATENCY + 2000, "tick phase");
    for (int c = 0; c < PARTITIONS; c++) begin
      if (directed_accept_cycle[c] != directed_accept_cycle[0]) begin
        fail($sformatf("quiet partitions took the probe in different cycles (%0d and %0d)", directed_accept_cycle[0],
                       directed_accept_cycle[c]));
      end else if (directed_cause[c] != CAUSE_TIMEOUT) begin
        fail($sformatf("tick phase: core %0d cause %0d", c, directed_cause[c]));
      end else if (directed_resume_cycle[c] - directed_resume_cycle[0] != longint'(c * tick_period)) begin
        fail($sformatf("core %0d timed out %0d cycles after core 0, expected %0d ticks of %0d", c,
                       directed_resume_cycle[c] - directed_resume_cycle[0], c, tick_period));
      end
    end
    if (directed_resume_cycle[0] < directed_accept_cycle[0] + 5 ||
        directed_resume_cycle[0] > directed_accept_cycle[0] + 4 + tick_period) begin
      fail($sformatf("one tick of %0d timed out %0d cycles after the transfer", tick_period,
                     directed_resume_cycle[0] - directed_accept_cycle[0]));
    end
    drain(10000);
  endtask

  // TIMEOUTS
  task automatic run_timeouts();
    start_up(8);
    timeout_permille = 700;
    timeout_min      = 1;
    timeout_max      = 40;
    slow_permille    = 300;
    rewait_permille  = 300;
    fill_limit       = 4;
    max_parked       = 6;
    fetch_max        = 3;
    memory_ready_mode  = 2;
    memory_latency_min = 60;
    memory_latency_max = 140;
    traffic = 1'b1;
    clk_cycles(2000);
    set_tick(5);
    clk_cycles(1000);
    probe_ticks(16'd4, 1'b1, "timeout of 4 ticks of 5");
    probe_ticks(16'd0, 1'b0, "no timeout");
    drain(10000);
    probe_tick_phase();
    $display("timeouts %0d", sum(timeouts));
    if (sum(timeouts) < 100) fail($sformatf("only %0d timeouts", sum(timeouts)));
    summary();
  endtask

  // FOURTH FILLS
  // Threads that wait for nothing come back at once and fetch their slots again, so every slot of a window of
  // threads reaches three fills in flight and the next yield waits at the head of the queue
  task automatic run_fills();
    start_up(16);
    nowait_permille    = 600;
    refetch_permille   = 800;
    rewait_permille    = 200;
    fill_limit         = 4;
    fetch_max          = 1;
    thread_window      = 4;
    memory_latency_min = 8;
    memory_latency_max = 16;
    traffic = 1'b1;
    for (int base = 0; base < THREADS - 1; base += 4) begin
      thread_base = base;
      clk_cycles(220);
    end
    drain(10000);
    $display("yields that met a fourth fill: %0d", sum(fourth_waits));
    if (sum(fourth_waits) < 8) fail($sformatf("only %0d yields met a fourth fill", sum(fourth_waits)));
    probe_past_held_head();
    for (int round = 0; round < 2; round++) probe_full_yield_queue(round);
    summary();
  endtask

  // Thread 31 has three slow fills of slot 0 in flight, so its next fetch of the slot waits at the head,
  // while thread 31 is parked waiting for it. Thread 30 yields behind it without fetches and is offered
  // four cycles after its transfer, while thread 31 still waits for its fetch.
  task automatic probe_past_held_head();
    int baseline [PARTITIONS];
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        baseline[c] = directed_resumed[c];
        probe(c, 4'b0000, 4'b0001, 1'b0, 16'd0, 1'b1);
      end
      wait_probes(baseline, 200, "slow fills before a held head");
    end
    for (int c = 0; c < PARTITIONS; c++) begin
      baseline[c] = directed_resumed[c];
      probe(c, 4'b0001, 4'b0001, 1'b1, 16'd0, 1'b1);
    end
    clk_cycles(20);
    for (int c = 0; c < PARTITIONS; c++) probe(c, 4'b0000, 4'b0000, 1'b0, 16'd0, 1'b0, THREADS - 2);
    wait_probes(baseline, 100, "yield past a held head");
    for (int c = 0; c < PARTITIONS; c++) begin
      if (directed_resumed[c] != baseline[c] + 1) begin
        fail($sformatf("core %0d resumed %0d directed yields, expected only the one past the held head", c,
                       directed_resumed[c] - baseline[c]));
      end else if (directed_cause[c] != CAUSE_NOWAIT) begin
        fail($sformatf("core %0d resumed the yield past a held head with cause %0d", c, directed_cause[c]));
      end else if (directed_resume_cycle[c] - directed_accept_cycle[c] != 4) begin
        fail($sformatf("core %0d offered the yield past a held head %0d cycles after its transfer, expected 4", c,
                       directed_resume_cycle[c] - directed_accept_cycle[c]));
      end
      baseline[c] = directed_resumed[c];
    end
    wait_probes(baseline, 2 * SLOW_LATENCY + 400, "yield held by a fourth fill");
    drain(10000);
  endtask

  // Thread 31 meets a fourth fill of slot 0 at the head, and threads 30 to 27 yield with fetches right behind it, back to
  // back. Each of them is taken in the cycle after its transfer, so those that wait for nothing, or only for landed
  // slots, are offered four cycles after the transfer although the head holds their fetches. core_yield_ready falls
  // after the fourth transfer, and the fifth yield is transferred once the head's fetch is taken, which follows the
  // write of the oldest fill's last beat, five cycles after the R port, or six when a load held the pair.
  task automatic probe_full_yield_queue(int round);
    int         threads [5] = '{THREADS - 1, THREADS - 2, THREADS - 3, THREADS - 4, THREADS - 5};
    logic [3:0] fetches [5] = '{4'b0001, 4'b0010, 4'b0110, 4'b1110, 4'b0100};
    logic [3:0] masks   [5];
    logic       modes   [5];
    int         offered [PARTITIONS];
    int         baseline [PARTITIONS];
    int         waited;
    logic       done;

    // Round 0 waits for nothing, round 1 waits for slot 0, which has landed, in all and any modes
    masks[0] = 4'b0001;
    modes[0] = 1'b1;
    for (int k = 1; k < 5; k++) begin
      masks[k] = round == 0 ? 4'b0000 : k == 2 ? 4'b1001 : 4'b0001;
      modes[k] = k % 2 == 1;
    end

    // Three slow fills of thread 31 slot 0
    for (int fill = 0; fill < 3; fill++) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        baseline[c] = directed_resumed[c];
        probe(c, 4'b0000, 4'b0001, 1'b0, 16'd0, 1'b1);
      end
      wait_probes(baseline, 200, "slow fills before a full yield queue");
    end

    // Offer each yield as soon as the one before it is on the link
    clear_order_log();
    for (int c = 0; c < PARTITIONS; c++) begin
      ready_low[c]   = -1;
      head_landed[c] = -1;
      baseline[c]    = directed_resumed[c];
      offered[c]     = 0;
      probe(c, masks[0], fetches[0], modes[0], 16'd0, 1'b1, threads[0]);
    end
    order_log   = 1'b1;
    queue_watch = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) begin
        if (offered[c] < 4 && core_yield_valid[c] && core_yield_thread[c] == 5'(threads[offered[c]])) begin
          offered[c]++;
          probe(c, masks[offered[c]], fetches[offered[c]], modes[offered[c]], 16'd0, 1'b0, threads[offered[c]]);
        end
        if (offered[c] < 4) done = 1'b0;
      end
    end while (!done && waited < 400);
    if (!done) fail($sformatf("full yield queue, round %0d: the yields were not offered in turn", round));

    // Every resume, the head's last
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) if (directed_resumed[c] < baseline[c] + 5) done = 1'b0;
    end while (!done && waited < 2 * SLOW_LATENCY + 400);
    if (!done) fail($sformatf("full yield queue, round %0d: not every yield resumed", round));
    clk_cycles(10);
    order_log   = 1'b0;
    queue_watch = 1'b0;

    for (int c = 0; c < PARTITIONS; c++) check_full_queue(c, round, threads, masks, modes);
    drain(10000);
  endtask

  task automatic check_full_queue(int core, int round, int threads [5], logic [3:0] masks [5], logic modes [5]);
    string what;
    int    early;
    what = $sformatf("full yield queue, round %0d, core %0d", round, core);
    if (accept_threads[core].size() != 5) begin
      fail($sformatf("%s: %0d yields transferred, expected 5", what, accept_threads[core].size()));
      return;
    end
    for (int k = 0; k < 5; k++) begin
      if (accept_threads[core][k] != threads[k]) begin
        fail($sformatf("%s: transfer %0d is thread %0d, expected %0d", what, k, accept_threads[core][k], threads[k]));
        return;
      end
    end

    // Four transfers back to back, then ready low until the head moves
    early = 0;
    foreach (accept_cycles[core][k]) if (ready_low[core] >= 0 && accept_cycles[core][k] < ready_low[core]) early++;
    if (ready_low[core] < 0) fail({what, ": core_yield_ready never fell"});
    else if (early != 4) fail($sformatf("%s: %0d yields transferred before core_yield_ready fell, expected 4", what, early));
    else if (ready_low[core] != accept_cycles[core][3] + 1) begin
      fail($sformatf("%s: core_yield_ready fell %0d cycles after the fourth transfer", what,
                     ready_low[core] - accept_cycles[core][3]));
    end
    for (int k = 1; k < 4; k++) begin
      if (accept_cycles[core][k] != accept_cycles[core][0] + k) begin
        fail($sformatf("%s: transfer %0d came %0d cycles after the first", what, k,
                       accept_cycles[core][k] - accept_cycles[core][0]));
      end
    end
    if (head_landed[core] < 0) begin
      fail({what, ": no last beat of the head's oldest fill"});
    end else if (accept_cycles[core][4] < head_landed[core] + 5 || accept_cycles[core][4] > head_landed[core] + 6) begin
      fail($sformatf("%s: fifth yield transferred %0d cycles after the oldest fill's last beat at the R port", what,
                     accept_cycles[core][4] - head_landed[core]));
    end

    // Every yield behind the head wakes at its taking, and the head on its fill
    for (int k = 0; k < 5; k++) begin
      int index;
      logic [1:0] cause;
      index = -1;
      foreach (resume_threads[core][r]) if (resume_threads[core][r] == threads[k]) index = r;
      if (index < 0) begin
        fail($sformatf("%s: thread %0d did not resume", what, threads[k]));
        continue;
      end
      cause = masks[k] == 4'b0000 ? CAUSE_NOWAIT : modes[k] ? CAUSE_ALL : CAUSE_ANY;
      if (resume_causes[core][index] != int'(cause)) begin
        fail($sformatf("%s: thread %0d resumed with cause %0d, expected %0d", what, threads[k], resume_causes[core][index],
                       cause));
      end
      if (k == 0 && resume_cycles[core][index] <= accept_cycles[core][4]) begin
        fail($sformatf("%s: the head resumed before its fetch was taken", what));
      end
      if (k > 0 && resume_cycles[core][index] != accept_cycles[core][k] + 4) begin
        fail($sformatf("%s: thread %0d offered %0d cycles after its transfer, expected 4", what, threads[k],
                       resume_cycles[core][index] - accept_cycles[core][k]));
      end
    end
  endtask

  // Every thread of every core fetches each slot four times in a row, so the fourth fetch of each of the
  // 1,024 slots meets three fills in flight and must wait at the head. One taken early brings its count
  // back to zero, and the beats of its older fills are then dropped.
  task automatic run_fill_sweep();
    int waited;
    logic done;
    logic [31:0] data;
    start_up(0);
    fill_limit         = 4;
    loads_per_resume   = 0;
    stores_per_resume  = 0;
    memory_latency_min = 60;
    memory_latency_max = 100;
    sweep              = 1'b1;
    traffic            = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) begin
        if (yields[c] < THREADS * SLOTS * 4) done = 1'b0;
      end
    end while (!done && waited < 60000);
    if (!done) fail($sformatf("the fill sweep took %0d yields in %0d cycles", sum(yields), waited));
    drain(10000);
    sweep = 1'b0;
    $display("fill sweep took %0d cycles", waited);
    $display("yields that met a fourth fill: %0d, in %0d slots", sum(fourth_waits), sum(fourth_slots));
    for (int c = 0; c < PARTITIONS; c++) begin
      if (fourth_slots[c] != THREADS * SLOTS) begin
        fail($sformatf("core %0d met a fourth fill in %0d of %0d slots", c, fourth_slots[c], THREADS * SLOTS));
      end
    end
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd0, "DROPS after the fill sweep");

    // Each slot's only fill is followed at once by a stray beat of its ID, while loads keep the pair busy so
    // that the last beat waits in the pair buffer. The stray beat must still be dropped.
    echo_last = 1'b1;
    for (int pair = 0; pair < 2; pair++) begin
      echo_pass(pair, THREADS - 1, 0, THREADS - 2);
      echo_pass(pair, 0, THREADS - 1, THREADS - 1);
    end
    echo_last = 1'b0;
    drain(10000);
    if (memory_echoes != PARTITIONS * THREADS * SLOTS) fail($sformatf("%0d stray beats after last beats", memory_echoes));
    for (int k = 0; k < 60; k++) begin
      apb_read(REG_DROPS, data);
      if (data == 32'(memory_echoes)) break;
    end
    if (data != 32'(memory_echoes)) fail($sformatf("DROPS reads %0d after %0d stray beats that follow last beats", data,
                                                   memory_echoes));
    summary();
  endtask

  task automatic echo_pass(int pair, int loader, int first, int last);
    int baseline [PARTITIONS];
    int waited;
    pressure_thread = loader;
    pressure_slot   = 2 * pair;
    for (int t = first; t <= last; t++) begin
      for (int c = 0; c < PARTITIONS; c++) begin
        baseline[c] = directed_resumed[c];
        probe(c, 4'b0000, pair == 0 ? 4'b0011 : 4'b1100, 1'b0, 16'd0, 1'b0, t);
      end
      wait_probes(baseline, 1000, "yield under load pressure");
    end
    waited = 0;
    while ((memory_outstanding != 0 || sum(fills_in_flight) != 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 20000) fail("fills under load pressure did not land");
    pressure_thread = -1;
  endtask

  // READY QUEUE ORDER AND RESUME BURSTS
  task automatic check_order(int core);
    int expected [$];
    int rest_threads [$];
    int rest_prios [$];
    if (accept_threads[core].size() == 0) begin
      fail($sformatf("core %0d parked no thread", core));
      return;
    end
    // A yield into an empty queue whose wait holds is offered four cycles after its transfer
    if (first_offer[core] != accept_cycles[core][0] + 4) begin
      fail($sformatf("core %0d offered its first no-wait thread %0d cycles after the transfer", core,
                     first_offer[core] - accept_cycles[core][0]));
    end
    expected.push_back(accept_threads[core][0]);
    for (int k = 1; k < accept_threads[core].size(); k++) begin
      rest_threads.push_back(accept_threads[core][k]);
      rest_prios.push_back(accept_prios[core][k]);
    end
    for (int p = 3; p >= 0; p--) begin
      foreach (rest_threads[k]) if (rest_prios[k] == p) expected.push_back(rest_threads[k]);
    end
    if (resume_threads[core].size() != expected.size()) begin
      fail($sformatf("core %0d resumed %0d threads of %0d", core, resume_threads[core].size(), expected.size()));
      return;
    end
    foreach (expected[k]) begin
      if (resume_threads[core][k] != expected[k]) begin
        fail($sformatf("core %0d resume %0d is thread %0d, expected %0d", core, k, resume_threads[core][k], expected[k]));
        break;
      end
    end
    if (resume_cycles[core][resume_cycles[core].size() - 1] - resume_cycles[core][0] + 1 != resume_cycles[core].size()) begin
      fail($sformatf("core %0d took %0d cycles for a burst of %0d resumes", core,
                     resume_cycles[core][resume_cycles[core].size() - 1] - resume_cycles[core][0] + 1,
                     resume_cycles[core].size()));
    end
  endtask

  task automatic order_round(string what, logic timed);
    int waited;
    logic full;
    int target;
    clear_order_log();
    target = thread_window < THREADS - 1 ? thread_window : THREADS - 1;
    ready_mode = 2;
    order_log  = 1'b1;
    traffic    = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      full = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) if (accept_threads[c].size() < target) full = 1'b0;
    end while (!full && waited < 2000);
    if (!full) fail({what, ": cores did not park every thread"});
    traffic = 1'b0;
    clk_cycles(timed ? 600 : 20);
    ready_mode = 0;
    clk_cycles(100);
    order_log = 1'b0;
    for (int c = 0; c < PARTITIONS; c++) begin
      if (timed) check_order_timed(c, what);
      else check_order(c);
    end
  endtask

  // Threads that time out on one tick enter together, higher class and then lower thread first. Taking is in
  // transfer order, so the takings fall into at most two tick periods, split at one point of that order.
  task automatic check_order_timed(int core, string what);
    int n;
    logic matched;
    n = accept_threads[core].size();
    matched = 1'b0;
    if (resume_threads[core].size() != n) begin
      fail($sformatf("%s: core %0d resumed %0d threads of %0d", what, core, resume_threads[core].size(), n));
      return;
    end
    for (int split = 0; split <= n && !matched; split++) begin
      int keys [$];
      int expected [$];
      int best;
      // Key: class first, then tick group, then thread
      for (int k = 0; k < n; k++) begin
        int group;
        group = split == 0 || k < split ? 0 : 1;
        keys.push_back((3 - accept_prios[core][k]) * 4096 + group * 64 + accept_threads[core][k]);
      end
      best = -1;
      for (int k = 0; k < n; k++) begin
        if ((split == 0 || k < split) && (best < 0 || keys[k] < keys[best])) best = k;
      end
      expected.push_back(accept_threads[core][best]);
      keys[best] = 1 << 20;
      for (int r = 1; r < n; r++) begin
        int low;
        low = -1;
        for (int k = 0; k < n; k++) if (keys[k] < (1 << 20) && (low < 0 || keys[k] < keys[low])) low = k;
        expected.push_back(accept_threads[core][low]);
        keys[low] = 1 << 20;
      end
      matched = 1'b1;
      foreach (expected[k]) if (resume_threads[core][k] != expected[k]) matched = 1'b0;
    end
    if (!matched) fail($sformatf("%s: core %0d resumed its timed-out threads out of order", what, core));
  endtask

  task automatic run_order();
    int timed_before;
    start_up(0);
    nowait_permille = 1000;
    fill_limit      = 0;
    order_round("random classes", 1'b0);
    fixed_prio = 2;
    order_round("one class", 1'b0);
    $display("FIGURE resume_burst_cycles %0d", burst_length());

    // Every pair of threads in both orders of entry, in one class and in classes by thread number
    for (int pattern = 0; pattern < 3; pattern++) begin
      fixed_prio = pattern == 0 ? 1 : -1 - pattern;
      pick_order = 1;
      order_round("ascending entry", 1'b0);
      pick_order = 2;
      order_round("descending entry", 1'b0);
    end
    pick_order = 0;

    // Timeouts on one tick, which comes before any of the slow lines can land
    fixed_prio      = -1;
    nowait_permille = 0;
    fixed_timeout   = 1;
    thread_window   = 16;
    set_tick(250);
    timed_before = sum(timeouts);
    order_round("timed out together", 1'b1);
    if (sum(timeouts) - timed_before != PARTITIONS * 16) begin
      fail($sformatf("%0d of %0d threads timed out in the timed round", sum(timeouts) - timed_before, PARTITIONS * 16));
    end
    fixed_timeout   = 0;
    thread_window   = THREADS;
    drain(10000);

    // Random stalls on the resume link
    nowait_permille = 200;
    fill_limit      = 2;
    fetch_max       = 2;
    thread_window   = 8;
    ready_mode      = 1;
    traffic         = 1'b1;
    clk_cycles(1500);
    ready_mode = 0;
    drain(10000);
    summary();
  endtask

  function automatic int burst_length();
    int burst;
    burst = 0;
    for (int c = 0; c < PARTITIONS; c++) begin
      if (resume_cycles[c].size() > 0) begin
        if (int'(resume_cycles[c][resume_cycles[c].size() - 1] - resume_cycles[c][0] + 1) > burst) begin
          burst = int'(resume_cycles[c][resume_cycles[c].size() - 1] - resume_cycles[c][0] + 1);
        end
      end
    end
    return burst;
  endfunction

  // SCAN CLOCKS
  task automatic run_scan_static();
    int yields_before;
    int count;
    longint edges [$];
    longint shift_start;
    longint last_shift;
    longint previous;
    longint released;
    start_up(16);
    traffic = 1'b1;
    clk_cycles(400);
    drain(10000);
    yields_before = sum(yields);

    // test_mode is static, so it changes only in reset
    core_checking = 1'b0;
    memory_active = 1'b0;
    bus_check     = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(8);
    test_mode = 1'b1;
    clk_cycles(12);
    scan_phase_edges.delete();
    rst_n = 1'b1;
    released = cycle;
    clk_cycles(16);

    // Every gate is open in reset, so shift_clk0 pulses once at the edge that ends it, and then the window is idle
    if (scan_phase_edges.size() != 1 || scan_phase_edges[0] != released + RESET_LAG) begin
      fail($sformatf("%0d scan_phase edges in and after reset, the first %0d cycles after the release", scan_phase_edges.size(),
                     scan_phase_edges.size() != 0 ? scan_phase_edges[0] - released : -1));
    end
    scan_phase_edges.delete();

    // Shift: edges four cycles apart once the generator has taken scan_en
    scan_en = 1'b1;
    shift_start = cycle;
    clk_cycles(48);
    edges = scan_phase_edges;
    previous = -1;
    count = 0;
    foreach (edges[k]) begin
      if (previous >= 0 && edges[k] - previous != 4) fail($sformatf("scan_phase edges %0d cycles apart in shift", edges[k] - previous));
      previous = edges[k];
      count++;
    end
    if (count < 10) fail($sformatf("only %0d scan_phase edges in 48 shift cycles", count));

    // The tester drops scan_en just after a shift_clk0 pulse, and capture pulses come five and six cycles after it
    count = scan_phase_edges.size();
    while (scan_phase_edges.size() == count) @(negedge clk);
    scan_en = 1'b0;
    last_shift = scan_phase_edges[scan_phase_edges.size() - 1];
    clk_cycles(20);
    edges = scan_phase_edges;
    count = 0;
    foreach (edges[k]) begin
      if (edges[k] > last_shift) begin
        if (edges[k] != last_shift + 5 + count) fail($sformatf("scan_phase edge %0d cycles after the last shift pulse", edges[k] - last_shift));
        count++;
      end
    end
    if (count != 2) fail($sformatf("%0d scan_phase edges in capture, expected 2", count));

    // Shift again after the capture
    scan_phase_edges.delete();
    scan_en = 1'b1;
    clk_cycles(32);
    edges = scan_phase_edges;
    previous = -1;
    foreach (edges[k]) begin
      if (previous >= 0 && edges[k] - previous != 4) fail($sformatf("scan_phase edges %0d cycles apart in the second shift", edges[k] - previous));
      previous = edges[k];
    end
    if (edges.size() < 6) fail($sformatf("only %0d scan_phase edges in the second shift", edges.size()));
    scan_en = 1'b0;
    clk_cycles(16);

    // Back to functional mode through a reset
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(8);
    if (scan_phase !== 1'b0) fail("scan_phase not 0 in reset");
    test_mode = 1'b0;
    clk_cycles(12);
    memory_active = 1'b1;
    core_checking = 1'b1;
    bus_check     = 1'b1;
    rst_n = 1'b1;
    wait_status(32'h100, 32'h100, 100, "clk domain out of reset");
    settle();
    traffic = 1'b1;
    clk_cycles(800);
    drain(10000);
    if (sum(yields) == yields_before) fail("no yield after test mode");
    summary();
  endtask

  // BENCH-DRIVEN CORE LINKS
  logic        took_yield  [PARTITIONS];
  logic        took_access [PARTITIONS];
  logic        load_back   [PARTITIONS];
  logic [63:0] load_data   [PARTITIONS];

  always @(posedge clk) begin
    for (int c = 0; c < PARTITIONS; c++) begin
      took_yield[c]  <= core_yield_valid[c] === 1'b1 && core_yield_ready[c] === 1'b1;
      took_access[c] <= core_ls_valid[c] === 1'b1 && core_ls_ready[c] === 1'b1;
      load_back[c]   <= core_ls_rvalid[c] === 1'b1;
      load_data[c]   <= core_ls_rdata[c];
    end
  end

  function automatic logic [9:0] word_address(int thread, int slot, int beat, int half);
    return {5'(thread), 2'(slot), 2'(beat), 1'(half)};
  endfunction

  task automatic own_links(logic value);
    for (int c = 0; c < PARTITIONS; c++) begin
      own_link[c]         = value;
      own_yield_valid[c]  = 1'b0;
      own_resume_ready[c] = 1'b1;
      own_ls_valid[c]     = 1'b0;
    end
  endtask

  // Presents an access from the next negedge until it is taken, and returns at the negedge after the transfer
  task automatic link_access(int core, logic write, logic [9:0] address, logic [63:0] data);
    int waited;
    @(negedge clk);
    own_ls_valid[core] = 1'b1;
    own_ls_write[core] = write;
    own_ls_addr[core]  = address;
    own_ls_wdata[core] = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!took_access[core] && waited < 4000);
    own_ls_valid[core] = 1'b0;
    if (!took_access[core]) fail($sformatf("core %0d took no access to %h in %0d cycles", core, address, waited));
  endtask

  task automatic link_load(int core, logic [9:0] address, output logic [63:0] data);
    int waited;
    link_access(core, 1'b0, address, 64'd0);
    waited = 0;
    while (!load_back[core] && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    data = load_back[core] ? load_data[core] : 'x;
    if (!load_back[core]) fail($sformatf("core %0d returned no data for a load of %h", core, address));
  endtask

  task automatic link_yield(int core, int thread, logic [3:0] mask, logic [3:0] fetch, logic [33:0] line);
    int waited;
    @(negedge clk);
    own_yield_valid[core]  = 1'b1;
    own_yield_thread[core] = 5'(thread);
    own_yield_mask[core]   = mask;
    own_yield_fetch[core]  = fetch;
    own_yield_line[core]   = line;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!took_yield[core] && waited < 4000);
    own_yield_valid[core] = 1'b0;
    if (!took_yield[core]) fail($sformatf("core %0d took no yield of thread %0d in %0d cycles", core, thread, waited));
  endtask

  // Just after a short reset STATUS can still read the clk domain as ready, so the wait begins once the
  // clk logic has left reset and pclk has since taken the ready flag through its synchronizer
  task automatic settings_after_rst(string what);
    clk_cycles(RESET_LAG + 1);
    repeat (3) @(posedge pclk);
    wait_status(32'h300, 32'h100, 100, what);
  endtask

  // HANDSHAKES REFUSED IN A RESET OF rst_n ALONE
  // Round k presents each handshake input in cycle a+k alone, while rst_n is low from cycle a to a+11 and
  // the port shows its ready or valid low: a store on every core, a yield that fetches on core 3, the ready for
  // an offer that core 4 held, ARREADY for a pending read, and an R beat for a slot of core 5 that has a
  // fill in flight. After the reset none of them may show. The words stored before it read back, no AR
  // is presented and no thread is offered.
  logic       refused_watch;
  logic [1:0] refused_seen;                  // an AR and an offer already reported in this round

  always @(posedge clk) begin
    if (refused_watch) begin
      if (m_axi_arvalid !== 1'b0 && !refused_seen[0]) begin
        refused_seen[0] <= 1'b1;
        fail($sformatf("m_axi_arvalid %b with ARID %h after rst_n fell, with no yield taken since", m_axi_arvalid, m_axi_arid));
      end
      for (int c = 0; c < PARTITIONS; c++) begin
        if (core_resume_valid[c] !== 1'b0 && !refused_seen[1]) begin
          refused_seen[1] <= 1'b1;
          fail($sformatf("core%0d_resume_valid %b for thread %0d after rst_n fell, with no yield taken since", c,
                         core_resume_valid[c], core_resume_thread[c]));
        end
      end
    end
  end

  task automatic refused_round(int k);
    int          thread;
    logic [9:0]  store_address;
    logic [63:0] old_words [PARTITIONS];
    logic [63:0] fill_words [2];
    logic [63:0] data;
    int          waited;
    string       what;
    thread        = 8 + k;
    what          = $sformatf("presented in cycle a+%0d", k);
    store_address = word_address(thread, 2, 2, 1);

    // A store taken and written before the reset, on every core
    for (int c = 0; c < PARTITIONS; c++) begin
      old_words[c] = 64'h0123_4567_89ab_cde0 | 64'(c);
      link_access(c, 1'b1, store_address, old_words[c]);
      link_load(c, store_address, data);
      if (data !== old_words[c]) fail($sformatf("core %0d read back %h for the store before the reset", c, data));
    end

    // Beat 0 of a slot that then has a fill in flight, whose read waits at AR
    memory_active = 1'b0;
    for (int h = 0; h < 2; h++) begin
      fill_words[h] = {$urandom, $urandom};
      link_access(5, 1'b1, word_address(thread, 1, 0, h), fill_words[h]);
    end
    link_yield(5, thread, 4'b0000, 4'b0010, 34'h0_5a5a_0000 + 34'(k));
    waited = 0;
    while (!(m_axi_arvalid === 1'b1 && m_axi_arid == {3'd5, 5'(thread), 2'd1}) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 200) fail("core 5: the fetch before the reset did not reach AR");

    // An offer that the core holds
    own_resume_ready[4] = 1'b0;
    link_yield(4, thread, 4'b0000, 4'b0000, 34'd0);
    waited = 0;
    while (core_resume_valid[4] !== 1'b1 && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    if (core_resume_valid[4] !== 1'b1) fail("core 4: no thread offered before the reset");

    // rst_n low from cycle a to a+11
    @(negedge clk);
    own_memory          = 1'b1;
    own_rid             = {3'd5, 5'(thread), 2'd1};
    own_rdata           = {$urandom, $urandom, $urandom, $urandom};
    for (int c = 0; c < PARTITIONS; c++) begin
      own_ls_write[c] = 1'b1;
      own_ls_addr[c]  = store_address;
      own_ls_wdata[c] = 64'hdead_0000_0000_0000 | 64'(c);
    end
    own_yield_thread[3] = 5'(thread);
    own_yield_mask[3]   = 4'b0000;
    own_yield_fetch[3]  = 4'b0001;
    own_yield_line[3]   = 34'h0_a5a5_0000 + 34'(k);
    rst_n = 1'b0;
    refused_seen  = 2'b00;
    refused_watch = 1'b1;
    for (int step = 0; step < 12; step++) begin
      for (int c = 0; c < PARTITIONS; c++) own_ls_valid[c] = step == k;
      own_yield_valid[3]  = step == k;
      own_resume_ready[4] = step == k;
      own_arready         = step == k;
      own_rvalid          = step == k;
      @(negedge clk);
    end
    rst_n = 1'b1;
    own_memory    = 1'b0;
    memory_active = 1'b1;

    // With the settings back, the words stored before the reset read back
    settings_after_rst("settings after rst_n");
    for (int c = 0; c < PARTITIONS; c++) begin
      link_load(c, store_address, data);
      if (data !== old_words[c]) begin
        fail($sformatf("a store on core %0d %s with core%0d_ls_ready low was written: the word reads %h", c, what, c, data));
      end
    end
    for (int h = 0; h < 2; h++) begin
      link_load(5, word_address(thread, 1, 0, h), data);
      if (data !== fill_words[h]) begin
        fail($sformatf("an R beat %s with m_axi_rready low was written to core 5 thread %0d slot 1: half %0d reads %h, expected %h",
                       what, thread, h, data, fill_words[h]));
      end
    end
    clk_cycles(20);
    refused_watch = 1'b0;
  endtask

  // A CMD write presented from the pclk cycle in which presetn falls, and dropped before the register block
  // leaves reset, starts no BIST. A march would close the readies and overwrite row 0 of bank 0.
  task automatic refused_command();
    logic [63:0] pattern;
    logic [63:0] data;
    int          waited;
    logic        open;
    pattern = {$urandom, $urandom} | 64'd1;
    link_access(0, 1'b1, word_address(0, 0, 0, 0), pattern);
    @(negedge pclk);
    presetn     = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_CMD;
    apb_pwdata  = 32'd1;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (2) @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    repeat (PRESET_LAG) @(negedge pclk);
    apb_write(REG_CTRL, 32'd1);
    settle();
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      open = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) if (core_yield_ready[c] !== 1'b1 || core_ls_ready[c] !== 1'b1) open = 1'b0;
    end while (!open && waited < 40);
    if (!open) fail("the readies stayed low after a CMD write presented while presetn was low");
    link_load(0, word_address(0, 0, 0, 0), data);
    if (data !== pattern) fail($sformatf("a CMD write presented while presetn was low changed row 0 of core 0 to %h", data));
  endtask

  task automatic run_rst_refused();
    start_up(0);
    core_checking = 1'b0;
    own_links(1'b1);
    for (int k = 0; k <= RESET_LAG; k++) refused_round(k);
    refused_command();
  endtask

  // BIST COMMAND AGAINST A RESET OF rst_n ALONE
  // A CMD write meets an rst_n pulse of 4 or 8 clk cycles, which starts 0 to 21 clk cycles after the pclk edge
  // that begins the write's setup phase. Each partition holds a word in row 0 of bank 0, which the first
  // march element overwrites, so a BIST that the reset cut short still shows there.
  logic command_watch;
  logic command_acted;                       // the readies fell for BIST before rst_n did
  int   command_points [4];                  // refused, carried out before the reset, refused after it began, carried out after

  always @(posedge clk) begin
    if (command_watch && rst_n) begin
      for (int c = 0; c < PARTITIONS; c++) if (core_yield_ready[c] !== 1'b1) command_acted <= 1'b1;
    end
  end

  task automatic store_rows(logic [63:0] words [PARTITIONS]);
    for (int c = 0; c < PARTITIONS; c++) link_access(c, 1'b1, word_address(0, 0, 0, 0), words[c]);
  endtask

  task automatic command_point(int start, int length, logic [63:0] words [PARTITIONS]);
    logic [31:0] unused;
    logic [63:0] data;
    logic        slverr;
    logic        changed;
    logic        open;
    int          waited;
    string       what;
    what = $sformatf("CMD write with rst_n low for %0d clk cycles from %0d after its setup edge", length, start);
    @(posedge pclk);
    command_acted = 1'b0;
    command_watch = 1'b1;
    fork
      begin
        @(negedge pclk);
        apb_transfer(1'b1, REG_CMD, 32'd1, unused, slverr, 1'b1);
      end
      begin
        @(posedge clk);
        repeat (start) @(posedge clk);
        @(negedge clk);
        command_watch = 1'b0;
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    settings_after_rst({what, ": settings after the reset"});

    // A march after the reset keeps the readies low, and a second reset cuts it short
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      open = 1'b1;
      for (int c = 0; c < PARTITIONS; c++) if (core_yield_ready[c] !== 1'b1 || core_ls_ready[c] !== 1'b1) open = 1'b0;
    end while (!open && waited < 40);
    if (!open) begin
      fail($sformatf("%s: completed with PSLVERR %0d, and BIST ran after the reset", what, slverr));
      command_points[3]++;
      @(negedge clk);
      rst_n = 1'b0;
      clk_cycles(4);
      rst_n = 1'b1;
      settings_after_rst("settings after the reset that cut BIST");
      store_rows(words);
      return;
    end

    changed = 1'b0;
    for (int c = 0; c < PARTITIONS; c++) begin
      link_load(c, word_address(0, 0, 0, 0), data);
      if (data !== words[c]) changed = 1'b1;
    end
    if (!slverr && !command_acted && !changed) begin
      fail($sformatf("%s: completed with PSLVERR 0, but no BIST began before the reset", what));
    end
    if (command_acted || changed) begin
      command_points[slverr ? 2 : 1]++;
      store_rows(words);
    end else begin
      command_points[0]++;
    end
  endtask

  task automatic run_rst_command();
    logic [63:0] words [PARTITIONS];
    start_up(0);
    core_checking = 1'b0;
    own_links(1'b1);
    for (int c = 0; c < PARTITIONS; c++) words[c] = {$urandom, $urandom} | 64'd1;
    store_rows(words);
    command_points = '{default: 0};
    for (int length = 4; length <= 8; length += 4) begin
      for (int start = 0; start <= 21; start++) command_point(start, length, words);
    end
    $display("command sweep: %0d refused, %0d carried out before the reset, %0d refused after BIST began, %0d carried out after the reset",
             command_points[0], command_points[1], command_points[2], command_points[3]);
  endtask

  // STATUS THROUGH A RESET OF rst_n ALONE
  // STATUS is read back to back while rst_n pulses low, placed half a pclk period later against the reads
  // in each round. The rounds with resets of 4 to 12 clk cycles follow a BIST, so that STATUS[7:0] has bits
  // to clear, and every round follows a stray burst, so that DROPS has. The last rounds also read DROPS and
  // BIST_FAIL, which can be judged only between two reads of STATUS[8] 0. Their resets are longer, so that
  // two such reads can fall before a copy that the reset did not clear is refreshed.
  task automatic status_reads(logic mixed, string what);
    logic [31:0] data;
    logic [31:0] copy_data;
    logic [11:0] address;
    logic [11:0] copy_address;
    logic        copy_read;
    logic        low_before;
    logic        seen_low;
    logic        done;
    int          reads;
    copy_read  = 1'b0;
    low_before = 1'b0;
    seen_low   = 1'b0;
    done       = 1'b0;
    reads      = 0;
    while (!done && reads < 400) begin
      address = !mixed || reads % 2 == 0 ? REG_STATUS : reads % 4 == 1 ? REG_DROPS : REG_BIST_FAIL;
      apb_read(address, data, 1'b0, 1'b1);
      reads++;
      if (address != REG_STATUS) begin
        copy_read    = 1'b1;
        copy_address = address;
        copy_data    = data;
      end else begin
        if (data[8] === 1'b0) begin
          seen_low = 1'b1;
          if (data[7:0] !== 8'd0 || data[9] !== 1'b1) fail($sformatf("%s: STATUS reads %h with STATUS[8] 0", what, data));
          if (copy_read && low_before && copy_data !== 32'd0) begin
            fail($sformatf("%s: register %h reads %h between two reads of STATUS[8] 0", what, copy_address, copy_data));
          end
        end
        done       = seen_low && data[9:8] == 2'b01;
        low_before = data[8] === 1'b0;
        copy_read  = 1'b0;
      end
    end
    if (!done) fail($sformatf("%s: STATUS[8] did not read 0 and then 1 in %0d reads", what, reads));
  endtask

  task automatic stray_drops(int partition);
    logic [31:0] data;
    stray_id = {3'(partition), 5'd31, 2'd3};
    stray_requests++;
    for (int k = 0; k < 60; k++) begin
      apb_read(REG_DROPS, data);
      if (data == 32'd4) break;
    end
    if (data != 32'd4) fail($sformatf("DROPS reads %0d after a stray burst of four beats", data));
  endtask

  task automatic status_round(int round, int length, logic with_bist);
    string what;
    what = $sformatf("round %0d, rst_n low for %0d clk cycles", round, length);
    if (with_bist) begin
      apb_write(REG_CMD, 32'd1);
      wait_status(32'h3ff, 32'h1ff, 300, "BIST before the reset");
    end
    stray_drops(round);
    @(negedge pclk);
    fork
      status_reads(!with_bist, what);
      begin
        #((30 + 5 * round) * 1ns);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    apb_expect(REG_STATUS, 32'h3ff, 32'h100, {what, ": STATUS after the reset"});
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd0, {what, ": DROPS after the reset"});
  endtask

  // A status source that starts a transfer at the edge at which it leaves a long reset then makes one
  // every six pclk cycles, so the bench knows the pclk edges at which the destination's first flop takes
  // a request. A four-cycle reset placed just after such an edge ends before that request's word is
  // loaded, and the source must not load a new word before the round trip is complete.
  task automatic status_hazard(int attempt);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(48);
    rst_n = 1'b1;
    repeat (RESET_LAG) @(posedge clk);
    @(posedge pclk);
    stray_id = {3'(attempt), 5'd30, 2'd2};
    stray_requests++;
    repeat (12 + attempt) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(4);
    rst_n = 1'b1;
    settings_after_rst("settings after a reset against the status crossing");
  endtask

  task automatic run_rst_status();
    start_up(0);
    status_round(0, 4, 1'b1);
    status_round(1, 9, 1'b1);
    status_round(2, 5, 1'b1);
    status_round(3, 12, 1'b1);
    status_round(4, 48, 1'b0);
    status_round(5, 96, 1'b0);
    for (int attempt = 0; attempt < 3; attempt++) status_hazard(attempt);
    apb_expect(REG_STATUS, 32'h3ff, 32'h100, "STATUS after the resets");
    apb_expect(REG_DROPS, 32'hffff_ffff, 32'd0, "DROPS after the resets");
  endtask

  // BIST COMMAND RIGHT AFTER STATUS[8] RISES
  // Each round resets rst_n alone while STATUS is read back to back, and writes CMD = 1 in the transfer
  // after the first read of STATUS[8] 1. The next round's reset cuts the march short, and only the last
  // march runs to the end. A refused command of this kind shows only in windows of reset length and phase
  // against pclk, so the rounds of 42, 108, 112 and 184 cycles stand in the middle of such windows.
  int  ready_rounds;
  int  ready_refused;                        // commands refused after STATUS[8] read 1
  int  ready_no_march;                       // commands after which a partition's readies were open
  int  ready_waits [2];                      // fewest and most access cycles of an accepted command
  real ready_late_ns;                        // latest read of STATUS[8] 0 after cycle b+5

  task automatic ready_round(int length, int delay_ps, logic march);
    logic [31:0] data;
    logic [31:0] unused;
    logic        slverr;
    logic        seen_low;
    int          reads;
    int          open_cycles;
    realtime     started;
    realtime     last_low;
    realtime     ready_by;
    string       what;
    what = $sformatf("rst_n low for %0d clk cycles from %0d ps after a read began", length, delay_ps);
    ready_rounds++;
    seen_low = 1'b0;
    reads    = 0;
    last_low = 0;
    ready_by = 0;
    @(negedge pclk);
    fork
      begin
        do begin
          started = $realtime;
          apb_read(REG_STATUS, data, 1'b0, 1'b1);
          reads++;
          if (data[8] === 1'b0) begin
            seen_low = 1'b1;
            last_low = started + 5ns;        // the setup phase's pclk edge, half a period after the start
            if (data !== 32'h200) fail($sformatf("%s: STATUS reads %h with STATUS[8] 0", what, data));
          end
        end while (!(seen_low && data[8] === 1'b1) && reads < 200);
        if (reads == 200) fail($sformatf("%s: STATUS[8] did not read 0 and then 1 in %0d reads", what, reads));
        apb_transfer(1'b1, REG_CMD, 32'd1, unused, slverr, 1'b1);
      end
      begin
        #(delay_ps * 1ps);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        // cycle b+5 ends RESET_LAG + 1 clk periods after rst_n rises, as in run_rst_alone
        ready_by = $realtime + (RESET_LAG + 1) * (clk_low_ps + clk_high_ps) * 1ps;
      end
    join

    if ((last_low - ready_by) / 1ns > ready_late_ns) ready_late_ns = (last_low - ready_by) / 1ns;
    if (last_low > ready_by + 8 * 10ns) begin
      fail($sformatf("%s: STATUS[8] read 0 at %.1f pclk cycles after cycle b+5", what, (last_low - ready_by) / 10ns));
    end

    // The command read as ready is sent, and the write completes with the acknowledge
    if (slverr !== 1'b0 || apb_access_cycles == 1) begin
      ready_refused++;
      fail($sformatf("%s: CMD write right after STATUS read %h completed in %0d access cycles with PSLVERR %0d",
                     what, data, apb_access_cycles, slverr));
    end else begin
      if (apb_access_cycles > 8) fail($sformatf("%s: CMD write took %0d access cycles", what, apb_access_cycles));
      if (apb_access_cycles < ready_waits[0]) ready_waits[0] = apb_access_cycles;
      if (apb_access_cycles > ready_waits[1]) ready_waits[1] = apb_access_cycles;
    end

    // bist_start closes every partition's readies, which nothing else does with enable set
    open_cycles = 0;
    repeat (48) begin
      @(negedge clk);
      for (int c = 0; c < PARTITIONS; c++) begin
        if (core_yield_ready[c] !== 1'b0 || core_ls_ready[c] !== 1'b0) begin
          open_cycles++;
          break;
        end
      end
    end
    if (open_cycles != 0) begin
      ready_no_march++;
      fail($sformatf("%s: a partition's readies were open in %0d of the 48 clk cycles after the CMD write, so no BIST began",
                     what, open_cycles));
    end
    if (march) begin
      wait_status(32'h0ff, 32'h0ff, 300, {what, ": BIST_DONE after the command"});
      apb_expect(REG_BIST_FAIL, 32'hffff_ffff, 32'd0, {what, ": BIST_FAIL after the march"});
    end
  endtask

  task automatic run_rst_ready();
    int lengths [9];
    int delays  [9];
    lengths = '{4, 42, 8, 112, 12, 150, 108, 200, 184};
    delays  = '{2500, 3000, 6500, 4000, 9000, 7500, 7000, 5500, 4000};
    start_up(0);
    core_checking  = 1'b0;
    own_links(1'b1);
    ready_rounds   = 0;
    ready_refused  = 0;
    ready_no_march = 0;
    ready_waits    = '{1000, 0};
    ready_late_ns  = -1000.0;
    for (int r = 0; r < 9; r++) ready_round(lengths[r], delays[r], r == 8);
    if (ready_waits[0] > ready_waits[1]) ready_waits[0] = 0;
    $display("ready sweep: %0d resets of 4 to 200 clk cycles, %0d commands refused, %0d without a march, sent ones in %0d to %0d access cycles, STATUS[8] 0 at most %.1f ns after cycle b+5",
             ready_rounds, ready_refused, ready_no_march, ready_waits[0], ready_waits[1], ready_late_ns);
  endtask

  // MAIN
  task automatic run_test(string test);
    case (test)
      "workload":     run_workload();
      "rst_alone":    run_rst_alone();
      "preset_alone": run_preset_alone();
      "rst_ports":    run_rst_ports();
      "preset_ports": run_preset_ports();
      "bist":         run_bist();
      "errors":       run_errors();
      "timeouts":     run_timeouts();
      "order":        run_order();
      "fills":        run_fills();
      "fill_sweep":   run_fill_sweep();
      "scan_static":  run_scan_static();
      "rst_refused":  run_rst_refused();
      "rst_command":  run_rst_command();
      "rst_status":   run_rst_status();
      "rst_ready":    run_rst_ready();
      "rst_in_preset": run_rst_in_preset();
      default:        fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    string test;
    int seed;
    int first;
    failures       = 0;
    cycle          = 0;
    reset_cycles   = 0;
    release_cycles = 0;
    preset_cycles  = 0;
    preset_release = 0;
    reset_watch    = 1'b0;
    hold_offers    = 1'b0;
    memory_offer_in_reset = 1'b0;
    rst_n          = 1'b0;
    presetn        = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    enable_closed  = 1'b0;
    bist_watch     = 1'b0;
    count_beats    = 1'b0;
    window_beats   = 0;
    window_cycles  = 0;
    bus_check      = 1'b1;
    bus_history    = 0;
    scan_phase_seen = 1'b0;
    order_log      = 1'b0;
    queue_watch    = 1'b0;
    memory_active  = 1'b1;
    stray_requests = 0;
    stray_id       = '0;
    stray_length   = 4;
    apb_loop       = 1'b0;
    core_checking  = 1'b1;
    tick_period    = 0;
    tick_epoch     = 0;
    scratch_lost   = 1'b0;
    quiet_loads    = 1'b0;
    sweep          = 1'b0;
    pressure_thread = -1;
    pressure_slot  = 0;
    echo_last      = 1'b0;
    refused_watch  = 1'b0;
    command_watch  = 1'b0;
    command_acted  = 1'b0;
    own_memory     = 1'b0;
    own_arready    = 1'b0;
    own_rvalid     = 1'b0;
    own_rid        = '0;
    own_rdata      = '0;
    own_links(1'b0);
    for (int d = 0; d < 8; d++) bus_mismatch[d] = 1'b0;
    for (int c = 0; c < PARTITIONS; c++) begin
      directed_requests[c] = 0;
      directed_thread[c]   = '0;
      directed_mask[c]     = '0;
      directed_fetch[c]    = '0;
      directed_all[c]      = 1'b0;
      directed_prio[c]     = '0;
      directed_timeout[c]  = '0;
      directed_slow[c]     = 1'b0;
    end
    traffic_defaults();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("test %s, seed %0d, clk period %0d ps", test, seed, clk_low_ps + clk_high_ps);

    // A run may chain tests, as in +test=rst_ports+rst_refused
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        run_test(test.substr(first, i - 1));
        first = i + 1;
      end
    end

    clk_cycles(10);
    $display("run ended at cycle %0d", cycle);
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d mismatches", total_failures());
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog expired");
    $finish;
  end

endmodule
