// Crossings between the pclk register block and the clk domain.
module pyu_top_cdc (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        settings_send,
  input  logic [16:0] settings_data,   // {enable, tick period}
  output logic        settings_start,
  output logic        settings_idle,
  output logic        clk_ready,
  input  logic        command_start,
  output logic        command_refused,
  output logic        command_done,
  output logic        command_fail,
  output logic [55:0] status_data,     // {bist_done, bist_fail, drops}
  input  logic        clk,
  input  logic        rst_n,
  input  logic        preset_clk_n,    // presetn synchronized to clk
  output logic        cfg_enable,
  output logic [15:0] cfg_period,
  output logic        bist_start,
  input  logic [55:0] status_snapshot
);

  logic        settings_load;
  logic        settings_ready;

  // SETTINGS TO CLK
  // The clk side takes settings and commands only while presetn is high. Otherwise
  // rst_n released before presetn lets it take a request from a register block that
  // has not been reset yet. It stops listening before the register block's reset drops
  // the request and listens again only after, so that reset may drop it.
  pyu_top_cdc_handshake #(.WIDTH(17)) u_settings (
    .src_clk   (pclk),
    .src_rst_n (preset_n),
    .src_drop_n(preset_n),
    .src_send  (settings_send),
    .src_data  (settings_data),
    .src_start (settings_start),
    .src_idle  (settings_idle),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_listen(preset_clk_n),
    .dst_clear (1'b0),
    .dst_load  (settings_load),
    .dst_data  ({cfg_enable, cfg_period})
  );

  // CLK READY
  // Cleared by rst_n and set by the first settings taken after it. Unless a transfer
  // was under way at the reset, the low level lasts until pclk has sent the settings
  // again, so pclk cannot miss it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_ready <= 1'b0;
    end else if (settings_load) begin
      settings_ready <= 1'b1;
    end
  end

  pyu_sync #(.WIDTH(1)) u_sync_ready (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (settings_ready),
    .q    (clk_ready)
  );

  // BIST COMMAND
  pyu_top_cdc_command u_command (
    .pclk        (pclk),
    .preset_n    (preset_n),
    .start       (command_start),
    .refused     (command_refused),
    .done        (command_done),
    .fail        (command_fail),
    .clk         (clk),
    .rst_n       (rst_n),
    .preset_clk_n(preset_clk_n),
    .bist_start  (bist_start)
  );

  // STATUS TO PCLK
  // The pclk copy is cleared while the clk domain is not ready. A clk reset that pclk
  // does not see leaves the old copy until the next snapshot, a few pclk cycles later.
  // A request that the clk reset finds in flight completes, and only presetn drops it.
  pyu_top_cdc_handshake #(.WIDTH(56)) u_status (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_drop_n(preset_clk_n),
    .src_send  (1'b1),
    .src_data  (status_snapshot),
    .src_start (),
    .src_idle  (),
    .dst_clk   (pclk),
    .dst_rst_n (preset_n),
    .dst_listen(1'b1),
    .dst_clear (!clk_ready),
    .dst_load  (),
    .dst_data  (status_data)
  );

endmodule
