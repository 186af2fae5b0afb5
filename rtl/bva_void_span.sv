module bva_void_span
  import bva_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [4:0] radius,
  input  logic [4:0] offset,
  input  logic [5:0] center_x,
  output logic       done,
  output logic [5:0] left,
  output logic [5:0] right
);

  typedef enum logic [2:0] {
    IDLE,
    RADIUS_SQUARE,
    OFFSET_SQUARE,
    DIFFERENCE,
    ROOT,
    BOUNDS
  } state_t;

  state_t      state;
  logic [9:0]  remainder;
  logic [9:0]  offset_square;
  logic [9:0]  result;
  logic [9:0]  one;
  logic [9:0]  trial;
  logic [4:0]  square_in;
  logic [9:0]  square;
  logic [6:0]  left_wide;
  logic [6:0]  right_wide;

  // one squarer for both terms
  assign square_in = (state == RADIUS_SQUARE) ? radius : offset;
  assign square = square_in * square_in;

  // digit-by-digit square root
  assign trial = result | one;

  assign left_wide = {1'b0, center_x} - {2'b0, result[4:0]};
  assign right_wide = {1'b0, center_x} + {2'b0, result[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      remainder <= '0;
      offset_square <= '0;
      result <= '0;
      one <= '0;
      done <= 1'b0;
      left <= '0;
      right <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RADIUS_SQUARE;
          end
        end

        RADIUS_SQUARE: begin
          remainder <= square;
          state <= OFFSET_SQUARE;
        end

        OFFSET_SQUARE: begin
          offset_square <= square;
          state <= DIFFERENCE;
        end

        DIFFERENCE: begin
          remainder <= remainder - offset_square;
          result <= '0;
          one <= 10'd256;
          state <= ROOT;
        end

        ROOT: begin
          if (remainder >= trial) begin
            remainder <= remainder - trial;
            result <= {1'b0, result[9:1]} | one;
          end else begin
            result <= {1'b0, result[9:1]};
          end
          one <= {2'b0, one[9:2]};
          if (one[0]) begin
            state <= BOUNDS;
          end
        end

        BOUNDS: begin
          left <= left_wide[6] ? 6'd0 : left_wide[5:0];
          right <= right_wide[6] ? 6'd63 : right_wide[5:0];
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
