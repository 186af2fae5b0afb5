module bva_radius
  import bva_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        half,
  input  logic [8:0]  edge_count,
  input  logic [5:0]  center_x,
  input  logic [5:0]  center_y,
  input  logic [4:0]  radius_min,
  input  logic [7:0]  accept_fraction,
  output logic        done,
  output logic [4:0]  radius,
  output logic [5:0]  diameter,
  output logic        accepted,

  output logic        edge_rd_en,
  output logic [8:0]  edge_rd_addr,
  input  logic        edge_rd_grant,
  input  logic [11:0] edge_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SCAN,
    FACTOR,
    PRODUCT,
    DECIDE
  } phase_t;

  localparam int BINS = 32;
  localparam logic [7:0] RIM_FACTOR = 8'd181;

  logic       gated_clk;
  phase_t     phase;
  logic [8:0] issue_count;
  logic       granted;
  logic       read_busy;

  logic       fetch_1;
  logic       fetch_2;
  logic       near_valid;
  logic [4:0] near_x;
  logic [4:0] near_y;
  logic       square_valid;
  logic [9:0] square_x;
  logic [9:0] square_y;
  logic       distance_valid;
  logic [10:0] distance;
  logic [BINS-1:0] bin_hit;
  logic        bin_valid;
  logic [4:0]  bin;
  logic [4:0]  bin_next;
  logic [BINS-1:0] bin_reached;

  logic [5:0] edge_x;
  logic [5:0] edge_y;
  logic [5:0] offset_x;
  logic [5:0] offset_y;

  logic [BINS-1:0][8:0] histogram;
  logic [4:0] bin_index;
  logic [4:0] low_bin;
  logic       in_range;
  logic [8:0] previous_count;
  logic [8:0] best_count;
  logic [8:0] best_below;
  logic [8:0] best_above;
  logic       capture_above;
  logic [9:0] rim_count;

  logic [2:0]  step;
  logic [15:0] factor;
  logic [20:0] product;
  logic [7:0]  multiplier;
  logic [15:0] product_addend;
  logic [20:0] product_next;

  // clock gate
  // the clock also runs in reset, so that a reset held from power-up reaches these registers
  bva_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | (phase != IDLE) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // edge reads
  assign edge_rd_en = (phase == READ) & (issue_count != edge_count);
  assign edge_rd_addr = {half, issue_count[7:0]};
  assign granted = edge_rd_en & edge_rd_grant;
  assign read_busy = fetch_1 | fetch_2 | near_valid | square_valid | distance_valid | bin_valid;

  // distance pipeline
  // only words fetched by this unit are taken from the shared read bus
  assign edge_x = edge_rd_data[5:0];
  assign edge_y = edge_rd_data[11:6];
  assign offset_x = (edge_x >= center_x) ? edge_x - center_x : center_x - edge_x;
  assign offset_y = (edge_y >= center_y) ? edge_y - center_y : center_y - edge_y;

  // 4 d2 < (2k + 1)^2 holds exactly when d2 <= k (k + 1)
  for (genvar k = 0; k < BINS; k++) begin : g_bin
    assign bin_reached[k] = distance <= 11'(k * (k + 1));
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      near_valid <= 1'b0;
      square_valid <= 1'b0;
      distance_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      fetch_1 <= granted;
      fetch_2 <= fetch_1;
      near_valid <= fetch_2 & ~offset_x[5] & ~offset_y[5];
      square_valid <= near_valid;
      distance_valid <= square_valid;
      bin_valid <= distance_valid & bin_reached[BINS-1];
    end
  end

  // first bin reached
  assign bin_hit = bin_reached & ~{bin_reached[BINS-2:0], 1'b0};

  always_comb begin
    bin_next = '0;
    for (int k = 0; k < BINS; k++) begin
      bin_next = bin_next | ({5{bin_hit[k]}} & 5'(k));
    end
  end

  always_ff @(posedge gated_clk) begin
    bin <= bin_next;
    near_x <= offset_x[4:0];
    near_y <= offset_y[4:0];
    square_x <= near_x * near_x;
    square_y <= near_y * near_y;
    distance <= {1'b0, square_x} + {1'b0, square_y};
  end

  // radius search
  assign low_bin = (radius_min == 5'd0) ? 5'd1 : ((radius_min == 5'd31) ? 5'd30 : radius_min);
  assign in_range = (bin_index >= low_bin) & (bin_index != 5'd31);

  // acceptance product 181 x accept_fraction x radius, built msb first
  // both sides of 65536 rim >= 1448 accept_fraction r are divided by 8
  assign product_addend = (phase == FACTOR) ? {8'd0, RIM_FACTOR} : factor;
  assign product_next = {product[19:0], 1'b0} + (multiplier[7] ? {5'd0, product_addend} : 21'd0);
  assign done = (phase == DECIDE);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      issue_count <= '0;
      histogram <= '0;
      bin_index <= '0;
      step <= '0;
      radius <= '0;
      diameter <= '0;
      accepted <= 1'b0;
      previous_count <= '0;
      best_count <= '0;
      best_below <= '0;
      best_above <= '0;
      capture_above <= 1'b0;
      rim_count <= '0;
      factor <= '0;
      product <= '0;
      multiplier <= '0;
    end else begin
      if (phase == SCAN) begin
        histogram <= {9'd0, histogram[BINS-1:1]};
      end else begin
        // one shared incrementer
        if (bin_valid) begin
          histogram[bin] <= histogram[bin] + 9'd1;
        end
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= READ;
            issue_count <= '0;
          end
        end

        READ: begin
          if (granted) begin
            issue_count <= issue_count + 9'd1;
          end
          if (!edge_rd_en && !read_busy) begin
            phase <= SCAN;
            bin_index <= '0;
            capture_above <= 1'b0;
          end
        end

        // bins stream out of entry 0, so the histogram ends cleared
        SCAN: begin
          bin_index <= bin_index + 5'd1;
          previous_count <= histogram[0];
          if (capture_above) begin
            best_above <= histogram[0];
          end
          capture_above <= 1'b0;
          if (in_range && ((bin_index == low_bin) || (histogram[0] > best_count))) begin
            best_count <= histogram[0];
            best_below <= previous_count;
            radius <= bin_index;
            capture_above <= 1'b1;
          end
          if (bin_index == 5'd31) begin
            phase <= FACTOR;
            step <= '0;
            product <= '0;
            multiplier <= accept_fraction;
          end
        end

        FACTOR: begin
          rim_count <= {1'b0, best_below} + {1'b0, best_count} + {1'b0, best_above};
          product <= product_next;
          multiplier <= {multiplier[6:0], 1'b0};
          step <= step + 3'd1;
          if (step == 3'd7) begin
            factor <= product_next[15:0];
            product <= '0;
            multiplier <= {radius, 3'd0};
            phase <= PRODUCT;
            step <= '0;
          end
        end

        PRODUCT: begin
          product <= product_next;
          multiplier <= {multiplier[6:0], 1'b0};
          step <= step + 3'd1;
          if (step == 3'd4) begin
            phase <= DECIDE;
          end
        end

        DECIDE: begin
          accepted <= {rim_count, 13'd0} >= {2'd0, product};
          diameter <= {radius, 1'b0} + {5'd0, best_above > best_below};
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
