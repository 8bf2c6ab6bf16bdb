// APB3 register block on pclk.
module pyu_top_regs (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        settings_send,
  output logic [16:0] settings_data,
  input  logic        settings_start,
  input  logic        settings_idle,
  input  logic        clk_ready,
  output logic        command_start,
  input  logic        command_refused,
  input  logic        command_done,
  input  logic        command_fail,
  input  logic [55:0] status_data
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_TICK = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h010;
  localparam logic [11:0] ADDR_DROPS = 12'h014;

  logic        enable;
  logic [15:0] period;
  logic        dirty;               // a setting written since the last transfer started
  logic        waiting;             // CMD write waits for the clk side
  logic        start;
  logic        finish;
  logic        known;
  logic        bist_write;
  logic        ready;               // STATUS[8]
  logic        in_flight;
  logic [7:0]  bist_done;
  logic [31:0] bist_fail;
  logic [15:0] drops;
  logic [55:0] status_copy;
  logic [31:0] read_data;

  // DECODE
  // A transfer is taken at its first cycle with psel and no response under way. That
  // is normally the setup phase, but it is the access phase when presetn ended in
  // the setup phase, which the synchronizer still held in reset.
  assign start = apb_psel && !apb_pready && !waiting;
  assign finish = apb_psel && apb_penable && apb_pready;
  assign known = apb_paddr == ADDR_CTRL || apb_paddr == ADDR_TICK || apb_paddr == ADDR_CMD || apb_paddr == ADDR_STATUS || apb_paddr == ADDR_BIST_FAIL || apb_paddr == ADDR_DROPS;
  assign bist_write = start && apb_pwrite && apb_paddr == ADDR_CMD && apb_pwdata[0];
  // STATUS[8] takes in the command's refusal as well as clk_ready, because after a long clk reset
  // the refusal outlasts clk_ready's rise by a few pclk cycles while the reset's token returns.
  assign ready = clk_ready && !command_refused;
  assign command_start = bist_write && ready;

  // READ DATA
  // The copies are cleared one cycle after clk_ready falls, so they are masked in that cycle.
  assign status_copy = ready ? status_data : 56'd0;
  assign bist_done = status_copy[55:48];
  assign bist_fail = status_copy[47:16];
  assign drops = status_copy[15:0];
  assign in_flight = dirty || !settings_idle || !ready;

  always_comb begin
    case (apb_paddr)
      ADDR_CTRL: read_data = {31'd0, enable};
      ADDR_TICK: read_data = {16'd0, period};
      ADDR_STATUS: read_data = {22'd0, in_flight, ready, bist_done};
      ADDR_BIST_FAIL: read_data = bist_fail;
      ADDR_DROPS: read_data = {16'd0, drops};
      default: read_data = 32'd0;
    endcase
  end

  // TRANSFER
  // pready, prdata and pslverr are registered at the start, so a transfer that
  // needs no wait completes in its first access cycle.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      waiting <= 1'b0;
    end else if (finish) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (command_start) begin
      waiting <= 1'b1;
    end else if (start) begin
      apb_pready <= 1'b1;
      apb_pslverr <= !known || bist_write;
    end else if (waiting && (command_done || command_fail)) begin
      apb_pready <= 1'b1;
      apb_pslverr <= command_fail;
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      apb_prdata <= 32'd0;
    end else if (start) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_data;
    end
  end

  // SETTINGS
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      enable <= 1'b0;
      period <= 16'd0;
    end else if (finish && apb_pwrite) begin
      if (apb_paddr == ADDR_CTRL) begin
        enable <= apb_pwdata[0];
      end
      if (apb_paddr == ADDR_TICK) begin
        period <= apb_pwdata[15:0];
      end
    end
  end

  // A write that finishes as a transfer starts leaves dirty set, so the new value follows.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      dirty <= 1'b1;
    end else if (finish && apb_pwrite && (apb_paddr == ADDR_CTRL || apb_paddr == ADDR_TICK)) begin
      dirty <= 1'b1;
    end else if (settings_start) begin
      dirty <= 1'b0;
    end
  end

  assign settings_send = dirty || !clk_ready;
  assign settings_data = {enable, period};

endmodule
