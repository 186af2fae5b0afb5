module bva_fe_correct (
  input  logic        clk,
  input  logic [63:0] words,
  output logic [15:0] pixels
);

  logic [1:0][13:0] difference;
  logic [1:0][7:0]  gain;
  logic [1:0][17:0] product_low;
  logic [1:0][17:0] product_high;
  logic [1:0][21:0] product;

  for (genvar i = 0; i < 2; i++) begin : g_pixel
    logic [13:0] raw;
    logic [9:0]  dark;

    assign raw = words[32 * i +: 14];
    assign dark = words[32 * i + 14 +: 10];

    // dark offset
    always_ff @(posedge clk) begin
      difference[i] <= (raw > {4'd0, dark}) ? raw - {4'd0, dark} : 14'd0;
      gain[i] <= words[32 * i + 24 +: 8];
    end

    // gain, split into two nibble products
    always_ff @(posedge clk) begin
      product_low[i] <= {4'd0, difference[i]} * {14'd0, gain[i][3:0]};
      product_high[i] <= {4'd0, difference[i]} * {14'd0, gain[i][7:4]};
    end

    assign product[i] = {4'd0, product_low[i]} + {product_high[i], 4'd0};

    // scale and clip
    always_ff @(posedge clk) begin
      pixels[8 * i +: 8] <= product[i][21] ? 8'hff : product[i][20:13];
    end
  end

endmodule
