// Request and acknowledge transfer of a held word between two clock domains.
module pyu_top_cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_drop_n,      // drops the request, only while the destination cannot take it
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_start,
  output logic             src_idle,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_listen,
  input  logic             dst_clear,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_sync;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;

  // SOURCE SIDE
  // A transfer starts only with both request and acknowledge low. The source's own reset
  // stops new transfers but leaves a request in flight to finish its round trip, because
  // the destination may already have taken it and load held afterwards.
  // Neither synchronizer is reset, because a reset one would show the other side's
  // level as low for two cycles after a reset.
  assign src_idle = !request && !acknowledge_sync;
  assign src_start = src_send && src_idle && src_rst_n && src_drop_n;

  always_ff @(posedge src_clk) begin
    if (!src_drop_n) begin
      request <= 1'b0;
    end else if (src_start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_start) begin
      held <= src_data;
    end
  end

  pyu_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk  (src_clk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // DESTINATION SIDE
  // A request that is still high when the destination leaves reset is taken again,
  // because held has not changed since that request rose. While dst_listen is low the
  // request is read as low.
  pyu_sync #(.WIDTH(1)) u_sync_request (
    .clk  (dst_clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_sync)
  );

  assign request_seen = request_sync && dst_listen;
  assign dst_load = request_seen && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n || dst_clear) begin
      dst_data <= '0;
    end else if (dst_load) begin
      dst_data <= held;
    end
  end

endmodule
