// BIST start command from the pclk register block to the clk domain.
module pyu_top_cdc_command (
  input  logic pclk,
  input  logic preset_n,
  input  logic start,
  output logic refused,
  output logic done,
  output logic fail,
  input  logic clk,
  input  logic rst_n,
  input  logic preset_clk_n,
  output logic bist_start
);

  logic       pending;
  logic       request;
  logic       echo;
  logic       request_sync;
  logic       request_seen;
  logic       echo_sync;
  logic       acknowledge;
  logic       refuse;
  logic       token;
  logic [2:0] answer_sync;
  logic       token_sync;
  logic       acknowledge_sync;

  // PCLK SIDE
  // A token that differs from echo is a clk reset that pclk has not yet answered. It refuses
  // for the one cycle in which echo takes it, so whatever is pending then fails.
  assign token_sync = answer_sync[2];
  assign acknowledge_sync = answer_sync[0];
  assign refused = answer_sync[1] || token_sync != echo;
  assign done = request && acknowledge_sync;
  assign fail = (request && !acknowledge_sync && refused) || (pending && !request && refused);

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      echo <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (pending && !request && (refused || !acknowledge_sync)) begin
        pending <= 1'b0;
      end
      if (pending && !request && !refused && !acknowledge_sync) begin
        request <= 1'b1;
      end else if (done || fail) begin
        request <= 1'b0;
      end
      echo <= token_sync;
    end
  end

  pyu_sync #(.WIDTH(3)) u_sync_answer (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    ({token, refuse, acknowledge}),
    .q    (answer_sync)
  );

  // CLK SIDE
  // No synchronizer is reset, or the other side's level would look low for two cycles
  // after a reset. The request is read as low while presetn is low, since the pclk side is
  // then being reset.
  pyu_sync #(.WIDTH(1)) u_sync_request (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_sync)
  );

  pyu_sync #(.WIDTH(1)) u_sync_echo (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (echo),
    .q    (echo_sync)
  );

  assign request_seen = request_sync && preset_clk_n;

  // Each clk reset leaves a token that pclk has not echoed yet, even when an answer to an
  // earlier reset is still crossing, since the reset is longer than the synchronizer.
  always_ff @(posedge clk) begin
    if (!preset_clk_n) begin
      token <= 1'b0;
    end else if (!rst_n) begin
      token <= !echo_sync;
    end
  end

  // refuse holds from the reset until pclk has echoed its token and the request is seen low.
  // A request that was raised before pclk answered is then failed and never starts BIST.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse <= 1'b1;
      acknowledge <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      refuse <= refuse && !(echo_sync == token && !request_seen);
      acknowledge <= request_seen && !refuse;
      bist_start <= request_seen && !refuse && !acknowledge;
    end
  end

endmodule
