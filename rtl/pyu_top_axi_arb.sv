// Two-input round-robin node of the read request tree, with a two-entry output buffer.
module pyu_top_axi_arb #(
  parameter int WIDTH = 41
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH:0]        out_data   // source input above the request
);

  logic [1:0]     grant;
  logic [1:0]     accept;
  logic [1:0]     waiting;
  logic [1:0]     single;              // grant when one entry will be free
  logic           last;                // input that won last
  logic           first;               // input placed first when both are accepted
  logic           head_valid;
  logic           skid_valid;
  logic [WIDTH:0] head_data;
  logic [WIDTH:0] skid_data;
  logic [WIDTH:0] first_data;
  logic [WIDTH:0] second_data;
  logic           pop;
  logic [1:0]     count;
  logic [1:0]     count_held;          // entries after this cycle without a pop
  logic [1:0]     count_popped;        // entries after this cycle with a pop

  // ACCEPT
  // in_ready is the grant register, so an input is taken whenever it is valid under a grant.
  assign accept = in_valid & grant;
  assign waiting = in_valid & ~grant;
  assign first = (accept == 2'b11) ? !last : accept[1];
  assign first_data = {first, in_data[first]};
  assign second_data = {!first, in_data[!first]};

  // ENTRY COUNTS
  // Both outcomes of the pop are formed first, so out_ready, which comes from the
  // next node across the spine, only selects between them.
  assign pop = head_valid && out_ready;
  assign count = 2'(head_valid) + 2'(skid_valid);
  assign count_held = count + 2'(accept[0]) + 2'(accept[1]);
  assign count_popped = count_held - 2'd1;

  // NEXT GRANT
  // Two free entries grant both inputs. One free entry goes to an input that is
  // waiting, round robin between two, and else to the input that did not win last.
  always_comb begin
    if (waiting == 2'b11) begin
      single = last ? 2'b01 : 2'b10;
    end else if (waiting != 2'b00) begin
      single = waiting;
    end else if (accept != 2'b00) begin
      single = accept[0] ? 2'b10 : 2'b01;
    end else begin
      single = last ? 2'b01 : 2'b10;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 2'b00;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      grant <= (count_popped == 2'd0) ? 2'b11 : single;
      head_valid <= count_popped != 2'd0;
      skid_valid <= count_popped == 2'd2;
    end else begin
      grant <= (count_held == 2'd0) ? 2'b11 : ((count_held == 2'd1) ? single : 2'b00);
      head_valid <= count_held != 2'd0;
      skid_valid <= count_held == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 1'b1;
    end else if (accept != 2'b00) begin
      last <= (accept == 2'b11) ? !first : accept[1];
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= skid_valid ? skid_data : first_data;
      skid_data <= skid_valid ? first_data : second_data;
    end else begin
      head_data <= head_valid ? head_data : first_data;
      skid_data <= !head_valid ? second_data : (skid_valid ? skid_data : first_data);
    end
  end

  assign in_ready = grant;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
