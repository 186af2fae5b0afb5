module bva_void_area
  import bva_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [4:0]  radius,
  input  logic [5:0]  center_x,
  input  logic [5:0]  center_y,
  output logic        busy,
  output logic [11:0] area
);

  logic [5:0] row;
  logic [5:0] last_row;
  logic [6:0] first_wide;
  logic [6:0] last_wide;
  logic [4:0] offset;
  logic       span_start;
  logic       span_done;
  logic [5:0] left;
  logic [5:0] right;

  // rows within the radius, clamped to the tile
  assign first_wide = {1'b0, center_y} - {2'b0, radius};
  assign last_wide = {1'b0, center_y} + {2'b0, radius};
  assign offset = (row >= center_y) ? 5'(row - center_y) : 5'(center_y - row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row <= '0;
      last_row <= '0;
      area <= '0;
      span_start <= 1'b0;
    end else begin
      span_start <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        row <= first_wide[6] ? 6'd0 : first_wide[5:0];
        last_row <= last_wide[6] ? 6'd63 : last_wide[5:0];
        area <= '0;
        span_start <= 1'b1;
      end else if (span_done) begin
        area <= area + {6'd0, right} - {6'd0, left} + 12'd1;
        row <= row + 6'd1;
        if (row == last_row) begin
          busy <= 1'b0;
        end else begin
          span_start <= 1'b1;
        end
      end
    end
  end

  bva_void_span u_span (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (span_start),
    .radius   (radius),
    .offset   (offset),
    .center_x (center_x),
    .done     (span_done),
    .left     (left),
    .right    (right)
  );

endmodule
