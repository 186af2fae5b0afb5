module bva_vote_lane
  import bva_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        advance,
  input  logic        fill,
  input  logic [5:0]  fill_x,
  input  logic [5:0]  fill_y,
  input  logic        fill_major_x,
  input  logic        fill_x_negative,
  input  logic        fill_y_negative,
  input  logic [10:0] fill_minor2,
  input  logic [11:0] fill_diff2,
  input  logic [11:0] fill_error,
  output logic        take,
  output logic        busy,
  output logic        vote_valid,
  output logic [1:0]  vote_bank,
  output logic [8:0]  vote_word,
  output logic        vote_half
);

  // waiting point
  logic        next_valid;
  logic [5:0]  next_x;
  logic [5:0]  next_y;
  logic        next_major_x;
  logic        next_x_negative;
  logic        next_y_negative;
  logic [10:0] next_minor2;
  logic [11:0] next_diff2;
  logic [11:0] next_error;

  // point being stepped
  logic [7:0]  x;
  logic [7:0]  y;
  logic        major_x;
  logic        x_negative;
  logic        y_negative;
  logic [10:0] minor2;
  logic [11:0] diff2;
  logic [11:0] error;
  logic [4:0]  step;
  logic        last;

  logic        next_due;
  logic        load;
  logic        move_on;
  logic [7:0]  source_x;
  logic [7:0]  source_y;
  logic        source_major_x;
  logic        source_x_negative;
  logic        source_y_negative;
  logic [10:0] source_minor2;
  logic [11:0] source_diff2;
  logic [11:0] source_error;
  logic        minor_move;
  logic        x_moves;
  logic        y_moves;
  logic [7:0]  x_stepped;
  logic [7:0]  y_stepped;
  logic [11:0] error_moved;
  logic [11:0] error_kept;
  logic [11:0] error_stepped;

  assign next_due = next_valid & (~busy | last);
  assign load = advance & ~stop & next_due;
  assign move_on = advance & ~stop & busy & ~last;
  assign take = load;

  // a new point takes its first step in the cycle it is loaded
  // the source is chosen without the stall and stop, which arrive late and only enable the registers
  assign source_x = next_due ? {2'b00, next_x} : x;
  assign source_y = next_due ? {2'b00, next_y} : y;
  assign source_major_x = next_due ? next_major_x : major_x;
  assign source_x_negative = next_due ? next_x_negative : x_negative;
  assign source_y_negative = next_due ? next_y_negative : y_negative;
  assign source_minor2 = next_due ? next_minor2 : minor2;
  assign source_diff2 = next_due ? next_diff2 : diff2;
  assign source_error = next_due ? next_error : error;

  // bresenham step
  // error holds 2e + 2|minor| - |major| of the coming step, so its sign bit decides the minor move
  assign minor_move = ~source_error[11];
  assign x_moves = source_major_x | minor_move;
  assign y_moves = ~source_major_x | minor_move;

  always_comb begin
    x_stepped = source_x;
    if (x_moves) begin
      x_stepped = source_x_negative ? source_x - 8'd1 : source_x + 8'd1;
    end
    y_stepped = source_y;
    if (y_moves) begin
      y_stepped = source_y_negative ? source_y - 8'd1 : source_y + 8'd1;
    end
  end

  assign error_moved = source_error + source_diff2;
  assign error_kept = source_error + {1'b0, source_minor2};
  assign error_stepped = minor_move ? error_moved : error_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (stop) begin
        busy <= 1'b0;
      end else if (load) begin
        busy <= 1'b1;
      end else if (advance & last) begin
        busy <= 1'b0;
      end
      if (stop) begin
        next_valid <= 1'b0;
      end else if (fill) begin
        next_valid <= 1'b1;
      end else if (load) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      next_x <= fill_x;
      next_y <= fill_y;
      next_major_x <= fill_major_x;
      next_x_negative <= fill_x_negative;
      next_y_negative <= fill_y_negative;
      next_minor2 <= fill_minor2;
      next_diff2 <= fill_diff2;
      next_error <= fill_error;
    end
  end

  always_ff @(posedge clk) begin
    if (load | move_on) begin
      x <= x_stepped;
      y <= y_stepped;
      error <= error_stepped;
      step <= load ? 5'd0 : step + 5'd1;
      last <= ~load & (step == 5'(VOTE_STEPS - 2));
    end
    if (load) begin
      major_x <= next_major_x;
      x_negative <= next_x_negative;
      y_negative <= next_y_negative;
      minor2 <= next_minor2;
      diff2 <= next_diff2;
    end
  end

  // vote at the current position, none outside the tile
  assign vote_valid = busy & (x[7:6] == 2'b00) & (y[7:6] == 2'b00);
  assign vote_bank = {y[0], x[0]};
  assign vote_word = {y[5:1], x[5:2]};
  assign vote_half = x[1];

endmodule
