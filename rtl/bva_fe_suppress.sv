module bva_fe_suppress (
  input  logic             clk,
  input  logic [1:0][10:0] magnitude,
  input  logic [1:0][1:0]  direction,
  input  logic [1:0][19:0] half_gradient,
  input  logic             interior,
  input  logic [10:0]      threshold,
  input  logic             decide,
  output logic [1:0]       edge_found,
  output logic [1:0][19:0] edge_gradient
);

  // a pair holds the pixels at raster positions 2k-1 and 2k, so the pixel
  // one row below sits 32 pairs later; pair 0 is the input and pair 33 is decided
  logic [1:0][10:0] level [1:33];
  logic [1:0]       candidate [1:33];
  logic [1:0][1:0]  class_of [1:33];
  logic [1:0][19:0] gradient_of [1:33];

  logic [1:0][10:0] earlier;
  logic [1:0][10:0] later;
  logic [1:0]       candidate_next;
  logic [1:0]       found;

  // earlier neighbour of the input pair
  always_comb begin
    case (direction[0])
      2'd0:    earlier[0] = level[1][1];
      2'd1:    earlier[0] = level[32][0];
      2'd2:    earlier[0] = level[33][1];
      default: earlier[0] = level[32][1];
    endcase
    case (direction[1])
      2'd0:    earlier[1] = magnitude[0];
      2'd1:    earlier[1] = level[32][1];
      2'd2:    earlier[1] = level[32][0];
      default: earlier[1] = level[31][0];
    endcase
  end

  for (genvar i = 0; i < 2; i++) begin : g_candidate
    assign candidate_next[i] = interior & (magnitude[i] >= threshold) & (magnitude[i] > earlier[i]);
  end

  // later neighbour of the decided pair
  always_comb begin
    case (class_of[33][0])
      2'd0:    later[0] = level[33][1];
      2'd1:    later[0] = level[1][0];
      2'd2:    later[0] = level[1][1];
      default: later[0] = level[2][1];
    endcase
    case (class_of[33][1])
      2'd0:    later[1] = level[32][0];
      2'd1:    later[1] = level[1][1];
      2'd2:    later[1] = magnitude[0];
      default: later[1] = level[1][0];
    endcase
  end

  for (genvar i = 0; i < 2; i++) begin : g_found
    assign found[i] = decide & candidate[33][i] & (level[33][i] >= later[i]);
  end

  // one row of pairs
  always_ff @(posedge clk) begin
    level[1] <= magnitude;
    candidate[1] <= candidate_next;
    class_of[1] <= direction;
    gradient_of[1] <= half_gradient;
    for (int k = 2; k <= 33; k++) begin
      level[k] <= level[k - 1];
      candidate[k] <= candidate[k - 1];
      class_of[k] <= class_of[k - 1];
      gradient_of[k] <= gradient_of[k - 1];
    end
  end

  // decision register
  always_ff @(posedge clk) begin
    edge_found <= found;
    edge_gradient <= gradient_of[33];
  end

endmodule
