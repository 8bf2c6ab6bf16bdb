// Spine registers of one column, between the west column and its two partitions.
module pyu_top_column (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset_west_n,
  input  logic            cfg_enable,
  input  logic            cfg_tick,
  input  logic            bist_start,
  output logic [1:0]      part_rst_n,
  output logic [1:0]      part_enable,
  output logic [1:0]      part_tick,
  output logic [1:0]      part_bist_start,
  input  logic [1:0]      part_bist_done,
  input  logic [1:0][3:0] part_bist_fail,
  input  logic [1:0]      part_stat_drop,
  output logic [1:0]      bist_done,
  output logic [1:0][3:0] bist_fail,
  output logic [1:0]      stat_drop
);

  // TO THE PARTITIONS
  // part_rst_n takes the same stage as rst_n of the top's own logic, so both leave
  // reset on the same edge.
  always_ff @(posedge clk) begin
    part_rst_n <= {2{reset_west_n}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_enable <= 2'd0;
      part_tick <= 2'd0;
      part_bist_start <= 2'd0;
    end else begin
      part_enable <= {2{cfg_enable}};
      part_tick <= {2{cfg_tick}};
      part_bist_start <= {2{bist_start}};
    end
  end

  // FROM THE PARTITIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 2'd0;
      bist_fail <= '0;
      stat_drop <= 2'd0;
    end else begin
      bist_done <= part_bist_done;
      bist_fail <= part_bist_fail;
      stat_drop <= part_stat_drop;
    end
  end

endmodule
