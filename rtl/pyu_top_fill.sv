// Spine register that broadcasts each read beat to the partitions.
module pyu_top_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [9:0]   beat_id,
  input  logic [1:0]   beat_resp,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic [7:0]   fill_valid,
  output logic [4:0]   fill_thread,
  output logic [1:0]   fill_slot,
  output logic         fill_last,
  output logic [1:0]   fill_resp,
  output logic [127:0] fill_data
);

  // PARTITION SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 8'd0;
    end else begin
      for (int part = 0; part < 8; part++) begin
        fill_valid[part] <= beat_valid && beat_id[9:7] == 3'(part);
      end
    end
  end

  // SHARED FIELDS
  always_ff @(posedge clk) begin
    fill_thread <= beat_id[6:2];
    fill_slot <= beat_id[1:0];
    fill_last <= beat_last;
    fill_resp <= beat_resp;
    fill_data <= beat_data;
  end

endmodule
