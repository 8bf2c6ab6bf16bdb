// March C- test of the four scratch banks.
module pyu_part_bist
  import pyu_pkg::*;
#(
  parameter int ROWS = 256
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_start,
  input  logic                      drain_idle,
  output logic                      bist_hold,
  output logic                      bist_busy,
  output logic                      bist_march,
  output logic                      bist_write,
  output logic [$clog2(ROWS)-1:0]   bist_row,
  output logic [WORD_BITS-1:0]      bist_wdata,
  input  logic [4*WORD_BITS-1:0]    bist_rdata,
  output logic                      bist_done,
  output logic [3:0]                bist_fail
);

  localparam int ROW_BITS = $clog2(ROWS);
  localparam logic [ROW_BITS-1:0] TOP_ROW = ROW_BITS'(ROWS - 1);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    FINISH,
    DONE
  } state_t;

  state_t              state_q;
  logic [2:0]          element_q;
  logic [ROW_BITS-1:0] row_q;
  logic                second_q;     // write half of a read-write element
  logic                check_q;
  logic                expect_q;

  // ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  logic has_read;
  logic has_write;
  logic descending;
  logic read_value;
  logic write_value;
  logic op_read;
  logic row_done;
  logic last_row;
  logic next_descending;

  assign has_read        = element_q != 3'd0;
  assign has_write       = element_q != 3'd5;
  assign descending      = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_value      = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value     = (element_q == 3'd1) | (element_q == 3'd3);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign op_read         = has_read & ~second_q;
  assign row_done        = ~op_read | ~has_write;
  assign last_row        = descending ? (row_q == '0) : (row_q == TOP_ROW);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      element_q <= '0;
      row_q     <= '0;
      second_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE, DONE: begin
          if (bist_start) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_idle) begin
            state_q   <= MARCH;
            element_q <= '0;
            row_q     <= '0;
            second_q  <= 1'b0;
          end
        end
        MARCH: begin
          if (!row_done) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_row) begin
              row_q <= descending ? row_q - 1'b1 : row_q + 1'b1;
            end else if (element_q == 3'd5) begin
              state_q <= FINISH;
            end else begin
              element_q <= element_q + 1'b1;
              row_q     <= next_descending ? TOP_ROW : '0;
            end
          end
        end
        FINISH: begin
          state_q <= DONE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign bist_march  = state_q == MARCH;
  assign bist_busy   = (state_q == DRAIN) | bist_march | (state_q == FINISH);
  assign bist_hold   = bist_start | bist_busy;
  assign bist_write  = ~op_read;
  assign bist_row    = row_q;
  assign bist_wdata  = {WORD_BITS{write_value}};

  // READ CHECK
  // Read data arrives in the cycle after the read, so the compare is one
  // cycle behind the march.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q   <= 1'b0;
      expect_q  <= 1'b0;
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      check_q  <= bist_march & op_read;
      expect_q <= read_value;
      if (bist_start && (state_q == IDLE || state_q == DONE)) begin
        bist_fail <= '0;
        bist_done <= 1'b0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (check_q && bist_rdata[b*WORD_BITS +: WORD_BITS] != {WORD_BITS{expect_q}}) begin
            bist_fail[b] <= 1'b1;
          end
        end
        bist_done <= bist_done | (state_q == FINISH);
      end
    end
  end

endmodule
