module bva_peak_finder
  import bva_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             evaluate,
  output logic             scan_valid,
  output logic [8:0]       scan_word,
  input  logic [3:0][31:0] scan_data,
  output logic             busy,
  output logic [5:0]       center_x,
  output logic [5:0]       center_y
);

  // scan addresses
  logic       start_delay1;
  logic       start_delay2;
  logic       scoring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_word <= '0;
      start_delay1 <= 1'b0;
      start_delay2 <= 1'b0;
      scoring <= 1'b0;
    end else begin
      start_delay1 <= start;
      start_delay2 <= start_delay1;
      if (start) begin
        scan_valid <= 1'b1;
        scan_word <= '0;
        scoring <= evaluate;
      end else if (scan_valid) begin
        scan_word <= scan_word + 9'd1;
        if (scan_word == 9'd511) begin
          scan_valid <= 1'b0;
        end
      end
    end
  end

  // fold: word groups in scan order, then one row pair of zeros
  // group position {pair, column group} runs to 527, and the data of word w arrives with position w
  logic       fold_valid;
  logic [9:0] fold_position;
  logic [5:0] fold_pair;
  logic [3:0] fold_group;

  assign fold_pair = fold_position[9:4];
  assign fold_group = fold_position[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_position <= '0;
    end else begin
      if (start_delay2) begin
        fold_valid <= 1'b1;
        fold_position <= '0;
      end else if (fold_valid) begin
        fold_position <= fold_position + 10'd1;
        if (fold_position == 10'd527) begin
          fold_valid <= 1'b0;
        end
      end
    end
  end

  // counters of the word group, rows 2p and 2p + 1, columns 4g to 4g + 3
  // only nine bits are kept, because a point votes at most once per position and a tile keeps at most 256 points
  logic [3:0][8:0] row0;
  logic [3:0][8:0] row1;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row0[j] = scan_data[j % 2][16 * (j / 2) +: 9];
      row1[j] = scan_data[2 + j % 2][16 * (j / 2) +: 9];
      if (fold_position[9]) begin
        row0[j] = '0;
        row1[j] = '0;
      end
    end
  end

  // previous row pair, one column group a stage
  logic [15:0][3:0][8:0] history0;
  logic [15:0][3:0][8:0] history1;
  logic [3:0][8:0]       above0;
  logic [3:0][8:0]       above1;

  always_ff @(posedge clk) begin
    history0 <= {history0[14:0], row0};
    history1 <= {history1[14:0], row1};
  end

  assign above0 = (fold_pair == 6'd0) ? '0 : history0[15];
  assign above1 = (fold_pair == 6'd0) ? '0 : history1[15];

  // column sums over three rows, for rows 2p - 1 (upper) and 2p (lower)
  logic             column_valid;
  logic [5:0]       column_pair;
  logic [3:0]       column_group;
  logic [3:0][9:0]  column_upper;
  logic [3:0][9:0]  column_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_pair <= fold_pair;
    column_group <= fold_group;
    for (int j = 0; j < 4; j++) begin
      column_upper[j] <= 10'(above0[j]) + 10'(above1[j]) + 10'(row0[j]);
      column_lower[j] <= 10'(above1[j]) + 10'(row0[j]) + 10'(row1[j]);
    end
  end

  // window sums of the group before, once the first column of the next group is known
  logic             window_valid;
  logic [5:0]       window_pair;
  logic [3:0]       window_group;
  logic [3:0][9:0]  window_upper;
  logic [3:0][9:0]  window_lower;
  logic [9:0]       left_upper;
  logic [9:0]       left_lower;
  logic [5:0][9:0]  span_upper;
  logic [5:0][9:0]  span_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_pair <= column_pair;
    window_group <= column_group;
    window_upper <= column_upper;
    window_lower <= column_lower;
    left_upper <= window_upper[3];
    left_lower <= window_lower[3];
  end

  // columns -1 and 64 are outside the tile
  always_comb begin
    span_upper[0] = (window_group == 4'd0) ? '0 : left_upper;
    span_lower[0] = (window_group == 4'd0) ? '0 : left_lower;
    span_upper[4:1] = window_upper;
    span_lower[4:1] = window_lower;
    span_upper[5] = (window_group == 4'd15) ? '0 : column_upper[0];
    span_lower[5] = (window_group == 4'd15) ? '0 : column_lower[0];
  end

  logic             score_valid;
  logic [5:0]       score_pair;
  logic [3:0]       score_group;
  logic [3:0][11:0] score_upper;
  logic [3:0][11:0] score_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_pair <= window_pair;
    score_group <= window_group;
    for (int j = 0; j < 4; j++) begin
      score_upper[j] <= 12'(span_upper[j]) + 12'(span_upper[j + 1]) + 12'(span_upper[j + 2]);
      score_lower[j] <= 12'(span_lower[j]) + 12'(span_lower[j + 1]) + 12'(span_lower[j + 2]);
    end
  end

  // best of each row in the group, the left one on a tie
  logic             pick_valid;
  logic [5:0]       pick_pair;
  logic [3:0]       pick_group;
  logic [1:0][11:0] pick_upper;
  logic [1:0][11:0] pick_lower;
  logic [1:0]       pick_upper_right;
  logic [1:0]       pick_lower_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_pair <= score_pair;
    pick_group <= score_group;
    for (int k = 0; k < 2; k++) begin
      pick_upper_right[k] <= score_upper[2 * k + 1] > score_upper[2 * k];
      pick_upper[k] <= (score_upper[2 * k + 1] > score_upper[2 * k]) ? score_upper[2 * k + 1] : score_upper[2 * k];
      pick_lower_right[k] <= score_lower[2 * k + 1] > score_lower[2 * k];
      pick_lower[k] <= (score_lower[2 * k + 1] > score_lower[2 * k]) ? score_lower[2 * k + 1] : score_lower[2 * k];
    end
  end

  logic        row_valid;
  logic [5:0]  row_pair;
  logic [11:0] row_upper;
  logic [11:0] row_lower;
  logic [5:0]  row_upper_x;
  logic [5:0]  row_lower_x;
  logic        upper_far;
  logic        lower_far;

  assign upper_far = pick_upper[1] > pick_upper[0];
  assign lower_far = pick_lower[1] > pick_lower[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_pair <= pick_pair;
    row_upper <= upper_far ? pick_upper[1] : pick_upper[0];
    row_lower <= lower_far ? pick_lower[1] : pick_lower[0];
    row_upper_x <= {pick_group, upper_far, upper_far ? pick_upper_right[1] : pick_upper_right[0]};
    row_lower_x <= {pick_group, lower_far, lower_far ? pick_lower_right[1] : pick_lower_right[0]};
  end

  // row 2p - 1 comes first in raster order, so the lower row needs a larger sum
  // no upper row before pair 1, no lower row in the closing pair 32
  logic        upper_in_tile;
  logic        lower_in_tile;
  logic        take_lower;
  logic        candidate_valid;
  logic [11:0] candidate_score;
  logic [5:0]  candidate_x;
  logic [5:0]  candidate_y;

  assign upper_in_tile = row_pair != 6'd0;
  assign lower_in_tile = ~row_pair[5];
  assign take_lower = lower_in_tile & (~upper_in_tile | (row_lower > row_upper));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_score <= take_lower ? row_lower : row_upper;
    candidate_x <= take_lower ? row_lower_x : row_upper_x;
    candidate_y <= take_lower ? {row_pair[4:0], 1'b0} : {row_pair[4:0], 1'b0} - 6'd1;
  end

  // running best
  // candidates of two rows interleave, so a tie goes to the earlier position
  logic [11:0] best_score;
  logic        candidate_wins;

  assign candidate_wins = scoring & candidate_valid & ((candidate_score > best_score) | ((candidate_score == best_score) & ({candidate_y, candidate_x} < {center_y, center_x})));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score <= '0;
      center_x <= '0;
      center_y <= '0;
    end else begin
      if (start) begin
        best_score <= '0;
        center_x <= '0;
        center_y <= '0;
      end else if (candidate_wins) begin
        best_score <= candidate_score;
        center_x <= candidate_x;
        center_y <= candidate_y;
      end
    end
  end

  assign busy = start_delay1 | start_delay2 | scan_valid | fold_valid | column_valid | window_valid | score_valid | pick_valid | row_valid | candidate_valid;

endmodule
