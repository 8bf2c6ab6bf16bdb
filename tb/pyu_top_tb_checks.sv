// Held word of a crossing, stable from the taken request to its load.
module pyu_top_held_check #(
  parameter int WIDTH = 1
) (
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_listen,
  input  logic             dst_load,
  input  logic             request,
  input  logic [WIDTH-1:0] held
);

  import pyu_top_tb_pkg::*;

  logic             request_taken = 1'b0;    // the request as the destination's first flop holds it
  logic             armed = 1'b0;
  logic [WIDTH-1:0] taken_word;

  // A destination in reset or not listening loads nothing, so the watch ends there too
  always @(posedge dst_clk) begin
    request_taken <= request;
    if (armed && (dst_load || !dst_rst_n || !dst_listen)) begin
      armed <= 1'b0;
    end else if (request && !request_taken) begin
      armed      <= 1'b1;
      taken_word <= held;
    end
  end

  always @(held) begin
    if (armed && held !== taken_word) begin
      bound_failures++;
      $display("BENCH FAIL %m: held word changed from %h to %h after the destination took its request, at %t",
               taken_word, held, $realtime);
      $error("%m: held word changed before the destination loaded it");
    end
  end

endmodule

bind pyu_top_cdc_handshake pyu_top_held_check #(.WIDTH(WIDTH)) u_held_check (
  .dst_clk   (dst_clk),
  .dst_rst_n (dst_rst_n),
  .dst_listen(dst_listen),
  .dst_load  (dst_load),
  .request   (request),
  .held      (held)
);
