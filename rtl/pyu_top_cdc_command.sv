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
  logic       request_sync;
  logic       request_seen;
  logic       acknowledge;
  logic       refuse;
  logic [1:0] answer_sync;
  logic       acknowledge_sync;

  // PCLK SIDE
  assign acknowledge_sync = answer_sync[0];
  assign refused = answer_sync[1];
  assign done = request && acknowledge_sync;
  assign fail = (request && !acknowledge_sync && refused) || (pending && !request && refused);

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pending <= 1'b0;
      request <= 1'b0;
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
    end
  end

  pyu_sync #(.WIDTH(2)) u_sync_answer (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    ({refuse, acknowledge}),
    .q    (answer_sync)
  );

  // CLK SIDE
  // refuse is set by reset and clears only once the request is seen low, so a
  // request that was high across a clk reset is answered with an error and never
  // starts BIST. Neither synchronizer is reset, or the request would look low for
  // two cycles after a reset and clear refuse. The request is read as low while
  // presetn is low, since the pclk side is then being reset.
  pyu_sync #(.WIDTH(1)) u_sync_request (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_sync)
  );

  assign request_seen = request_sync && preset_clk_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse <= 1'b1;
      acknowledge <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      refuse <= refuse && request_seen;
      acknowledge <= request_seen && !refuse;
      bist_start <= request_seen && !refuse && !acknowledge;
    end
  end

endmodule
