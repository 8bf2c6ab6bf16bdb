// AXI4 read address port registers at the west edge.
module pyu_top_axi_ar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [43:0] in_data,          // {column[1], column[0], side, thread, slot, line}
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [39:0] m_axi_araddr,
  output logic [9:0]  m_axi_arid,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arlock,
  output logic [3:0]  m_axi_arcache,
  output logic [2:0]  m_axi_arprot,
  output logic [3:0]  m_axi_arqos
);

  logic        head_valid;
  logic        skid_valid;
  logic [43:0] head_data;
  logic [43:0] skid_data;
  logic        ready;
  logic        accept;
  logic        pop;
  logic [1:0]  count_held;         // entries after this cycle without a pop

  // HANDSHAKES
  // arready arrives late in its cycle, so it only selects between the two outcomes.
  assign accept = in_valid && ready;
  assign pop = head_valid && m_axi_arready;
  assign count_held = 2'(head_valid) + 2'(skid_valid) + 2'(accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      ready <= 1'b1;
      head_valid <= count_held != 2'd1;
      skid_valid <= 1'b0;
    end else begin
      ready <= count_held != 2'd2;
      head_valid <= count_held != 2'd0;
      skid_valid <= count_held == 2'd2;
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= skid_valid ? skid_data : in_data;
      skid_data <= in_data;
    end else begin
      head_data <= head_valid ? head_data : in_data;
      skid_data <= (head_valid && !skid_valid) ? in_data : skid_data;
    end
  end

  // FIELDS
  // The tree puts the partition number's bits in the order in which the nodes merged them.
  assign m_axi_arvalid = head_valid;
  assign m_axi_araddr = {head_data[33:0], 6'd0};
  assign m_axi_arid = {head_data[41], head_data[43], head_data[42], head_data[40:34]};
  assign m_axi_arlen = 8'd3;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_arqos = 4'd0;
  assign in_ready = ready;

endmodule
