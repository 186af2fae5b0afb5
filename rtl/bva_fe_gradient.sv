module bva_fe_gradient (
  input  logic            clk,
  input  logic [15:0]     pixels,
  input  logic            interior,
  output logic [1:0][10:0] magnitude,
  output logic [1:0][1:0]  direction,
  output logic [1:0][19:0] half_gradient
);

  localparam logic [1:0] HORIZONTAL = 2'd0;
  localparam logic [1:0] VERTICAL = 2'd1;
  localparam logic [1:0] DIAGONAL_SAME = 2'd2;
  localparam logic [1:0] DIAGONAL_OTHER = 2'd3;

  logic [15:0]      line [64];
  logic [1:0][9:0]  column_sum;
  logic [1:0][8:0]  column_difference;
  logic [1:0][9:0]  previous_sum;
  logic [1:0][8:0]  previous_difference;
  logic [1:0][10:0] gradient_x;
  logic [1:0][10:0] gradient_y;
  logic [1:0][10:0] next_x;
  logic [1:0][10:0] next_y;
  logic [1:0][9:0]  absolute_x;
  logic [1:0][9:0]  absolute_y;
  logic [1:0]       same_sign;
  logic [1:0][19:0] halves;

  // two rows of pixel pairs
  always_ff @(posedge clk) begin
    line[0] <= pixels;
    for (int i = 1; i < 64; i++) begin
      line[i] <= line[i - 1];
    end
  end

  // column sums over three rows
  for (genvar i = 0; i < 2; i++) begin : g_column
    logic [7:0] top;
    logic [7:0] middle;
    logic [7:0] bottom;

    assign top = line[63][8 * i +: 8];
    assign middle = line[31][8 * i +: 8];
    assign bottom = pixels[8 * i +: 8];

    always_ff @(posedge clk) begin
      column_sum[i] <= {2'd0, top} + {1'b0, middle, 1'b0} + {2'd0, bottom};
      column_difference[i] <= {1'b0, bottom} - {1'b0, top};
    end
  end

  always_ff @(posedge clk) begin
    previous_sum <= column_sum;
    previous_difference <= column_difference;
  end

  // sobel, pixel 0 at column 2c-1 and pixel 1 at column 2c
  assign next_x[0] = {1'b0, column_sum[0]} - {1'b0, previous_sum[0]};
  assign next_x[1] = {1'b0, column_sum[1]} - {1'b0, previous_sum[1]};
  assign next_y[0] = {{2{previous_difference[0][8]}}, previous_difference[0]}
                   + {previous_difference[1][8], previous_difference[1], 1'b0}
                   + {{2{column_difference[0][8]}}, column_difference[0]};
  assign next_y[1] = {{2{previous_difference[1][8]}}, previous_difference[1]}
                   + {column_difference[0][8], column_difference[0], 1'b0}
                   + {{2{column_difference[1][8]}}, column_difference[1]};

  always_ff @(posedge clk) begin
    gradient_x <= next_x;
    gradient_y <= next_y;
  end

  // magnitudes and direction class
  for (genvar i = 0; i < 2; i++) begin : g_class
    logic [9:0]  negative_x;
    logic [9:0]  negative_y;
    logic        horizontal;
    logic        vertical;

    assign negative_x = -gradient_x[i][9:0];
    assign negative_y = -gradient_y[i][9:0];

    always_ff @(posedge clk) begin
      absolute_x[i] <= gradient_x[i][10] ? negative_x : gradient_x[i][9:0];
      absolute_y[i] <= gradient_y[i][10] ? negative_y : gradient_y[i][9:0];
      same_sign[i] <= gradient_x[i][10] == gradient_y[i][10];
      halves[i] <= {gradient_y[i][10:1], gradient_x[i][10:1]};
    end

    // 5|gy| <= 2|gx| exactly when 5|gy| - 2|gx| - 1 is negative
    assign horizontal = 1'(({2'd0, absolute_y[i], 2'd0} + {4'd0, absolute_y[i]} + ~{3'd0, absolute_x[i], 1'b0}) >> 13);
    assign vertical = 1'(({2'd0, absolute_x[i], 2'd0} + {4'd0, absolute_x[i]} + ~{3'd0, absolute_y[i], 1'b0}) >> 13);

    // border pixels have no gradient
    always_ff @(posedge clk) begin
      magnitude[i] <= interior ? {1'b0, absolute_x[i]} + {1'b0, absolute_y[i]} : 11'd0;
      if (horizontal) begin
        direction[i] <= HORIZONTAL;
      end else if (vertical) begin
        direction[i] <= VERTICAL;
      end else if (same_sign[i]) begin
        direction[i] <= DIAGONAL_SAME;
      end else begin
        direction[i] <= DIAGONAL_OTHER;
      end
      half_gradient[i] <= halves[i];
    end
  end

endmodule
