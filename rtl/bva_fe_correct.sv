module bva_fe_correct (
  input  logic        clk,
  input  logic [63:0] words,
  output logic [15:0] pixels
);

  logic [1:0][13:0] difference;
  logic [1:0][7:0]  gain;
  logic [1:0][21:0] partial_sum;
  logic [1:0][21:0] partial_carry;
  logic [1:0]       low_carry;
  logic [1:0][8:0]  high_sum;
  logic [1:0][8:0]  high_carry;

  for (genvar i = 0; i < 2; i++) begin : g_pixel
    logic [13:0]      raw;
    logic [9:0]       dark;
    logic [7:0][21:0] row;
    logic [21:0]      sum_a;
    logic [21:0]      carry_a;
    logic [21:0]      sum_b;
    logic [21:0]      carry_b;
    logic [21:0]      sum_c;
    logic [21:0]      carry_c;
    logic [21:0]      sum_d;
    logic [21:0]      carry_d;
    logic [21:0]      sum_e;
    logic [21:0]      carry_e;
    logic [21:0]      sum_f;
    logic [21:0]      carry_f;
    logic [8:0]       high;

    assign raw = words[32 * i +: 14];
    assign dark = words[32 * i + 14 +: 10];

    // dark offset
    always_ff @(posedge clk) begin
      difference[i] <= (raw > {4'd0, dark}) ? raw - {4'd0, dark} : 14'd0;
      gain[i] <= words[32 * i + 24 +: 8];
    end

    // gain rows reduced to two by carry-save adders
    for (genvar k = 0; k < 8; k++) begin : g_row
      assign row[k] = {8'd0, difference[i] & {14{gain[i][k]}}} << k;
    end

    assign sum_a = row[0] ^ row[1] ^ row[2];
    assign carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum_b = row[3] ^ row[4] ^ row[5];
    assign carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    assign sum_c = sum_a ^ carry_a ^ sum_b;
    assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    assign sum_d = carry_b ^ row[6] ^ row[7];
    assign carry_d = ((carry_b & row[6]) | (carry_b & row[7]) | (row[6] & row[7])) << 1;
    assign sum_e = sum_c ^ carry_c ^ sum_d;
    assign carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;
    assign sum_f = sum_e ^ carry_e ^ carry_d;
    assign carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;

    always_ff @(posedge clk) begin
      partial_sum[i] <= sum_f;
      partial_carry[i] <= carry_f;
    end

    // final sum in two halves, the low one only for its carry
    always_ff @(posedge clk) begin
      low_carry[i] <= 1'(({1'b0, partial_sum[i][12:0]} + {1'b0, partial_carry[i][12:0]}) >> 13);
      high_sum[i] <= partial_sum[i][21:13];
      high_carry[i] <= partial_carry[i][21:13];
    end

    // the product is under 2^22, so the high sum fits in nine bits
    assign high = high_sum[i] + high_carry[i] + {8'd0, low_carry[i]};

    // scale and clip
    always_ff @(posedge clk) begin
      pixels[8 * i +: 8] <= high[8] ? 8'hff : high[7:0];
    end
  end

endmodule
