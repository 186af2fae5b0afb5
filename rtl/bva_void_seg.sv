module bva_void_seg
  import bva_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             half,
  input  logic [5:0]       center_x,
  input  logic [5:0]       center_y,
  input  logic [4:0]       radius,
  input  logic [2:0]       margin,
  input  logic             invert,
  input  logic [7:0]       void_low,
  input  logic [7:0]       void_high,
  output logic             busy,
  output logic [11:0]      ball_area,

  output logic [3:0]       tile_p0_en,
  output logic [3:0][8:0]  tile_p0_addr,
  input  logic [3:0][31:0] tile_p0_rdata,
  output logic [3:0]       tile_p1_en,
  output logic [3:0][8:0]  tile_p1_addr,
  input  logic [3:0][31:0] tile_p1_rdata,

  output logic             word_valid,
  output logic [3:0]       word_candidate,
  output logic [3:0]       word_seed,
  input  logic             word_taken
);

  // one pass reads one word column a cycle for 16 cycles
  // first and second rows update the column sums through port 0, the centre row comes through port 1
  typedef struct packed {
    logic       first_en;
    logic [5:0] first_row;
    logic       second_en;
    logic [5:0] second_row;
    logic       second_sub;
    logic       clear;
    logic       centre_en;
    logic [5:0] centre_row;
    logic       out_en;
    logic       judged;
    logic [5:0] left;
    logic [5:0] right;
  } pass_t;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PRE,
    MAIN,
    FLUSH,
    DRAIN,
    AREA_WAIT
  } state_t;

  localparam int WORDS = 16;

  logic        gated_clk;
  state_t      state;
  logic [3:0]  phase;
  logic        period_end;
  pass_t       pass_now;
  pass_t       pass_before;
  pass_t       pass_next;
  logic        read_first_odd;
  logic        read_second_odd;
  logic        update_first_en;
  logic        update_second_en;
  logic        update_second_sub;
  logic        update_clear;
  logic        centre_en;
  logic [5:0]  centre_row;
  logic        excess_centre_odd;
  logic        excess_out_en;
  logic        excess_judged;
  logic [5:0]  excess_left;
  logic [5:0]  excess_right;

  logic [4:0]  judged_radius;
  logic        judged_none;
  logic [4:0]  tile_radius;
  logic [6:0]  first_row_wide;
  logic [6:0]  last_row_wide;
  logic [5:0]  first_row;
  logic [5:0]  last_row;
  logic [3:0]  phase_next;
  logic        read_new;
  logic        update_new;
  logic        centre_new;
  logic        excess_new;
  logic [1:0]  pre_index;
  logic [5:0]  row;
  logic [5:0]  enter_row;
  logic [5:0]  leave_row;
  logic        split_row;
  logic        split_done;
  logic [4:0]  drain_count;
  logic [5:0]  outstanding;
  logic        room;
  logic        load_out;
  logic        dark_voids;
  logic [13:0] low_threshold;
  logic [13:0] high_threshold;

  logic [5:0]  span_row;
  logic [4:0]  span_offset;
  logic        span_start;
  logic        span_done;
  logic        span_ready;
  logic [5:0]  span_left;
  logic [5:0]  span_right;
  logic        area_busy;

  logic [31:0]           first_data;
  logic [31:0]           second_data;
  logic [3:0][10:0]      column_update;
  logic [WORDS-1:0][3:0][10:0] column_sum;

  logic [3:0]            sum_word;
  logic [10:0]           left_1;
  logic [10:0]           left_2;
  logic [10:0]           left_3;
  logic [10:0]           right_0;
  logic [10:0]           right_1;
  logic [10:0]           right_2;
  logic [12:0]           middle_sum;
  logic [3:0][12:0]      side_sum;
  logic [3:0][13:0]      window_sum;

  logic [3:0]            excess_word;
  logic [31:0]           centre_data;
  logic [3:0][14:0]      excess;
  logic [3:0]            judged;
  logic                  excess_out;

  // row clamp
  function automatic logic [5:0] clamp_row(input logic [7:0] value);
    if (value[7]) begin
      return 6'd0;
    end else if (value[6]) begin
      return 6'd63;
    end else begin
      return value[5:0];
    end
  endfunction

  // clock gate
  // the clock also runs in reset, so that a reset held from power-up reaches these registers
  bva_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | (state != IDLE) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign busy = (state != IDLE);

  // judged rows
  assign first_row_wide = {1'b0, center_y} - {2'b0, judged_radius};
  assign last_row_wide = {1'b0, center_y} + {2'b0, judged_radius};
  assign first_row = first_row_wide[6] ? 6'd0 : first_row_wide[5:0];
  assign last_row = last_row_wide[6] ? 6'd63 : last_row_wide[5:0];

  // pass sequence
  // the pre passes sum rows y0 - 4 to y0 + 2, then each row step adds row y + 3 and removes row y - 4,
  // all clamped. Port 0 reads one row of a macro, so a step whose two rows differ in one macro takes two passes.
  assign enter_row = clamp_row({2'd0, row} + 8'd3);
  assign leave_row = clamp_row({2'd0, row} - 8'd4);
  assign split_row = (enter_row[0] == leave_row[0]) & (enter_row != leave_row);
  // an output pass starts only when the labeller's 32-word queue can take its 16 words
  assign room = (outstanding <= 6'd16);
  assign period_end = (phase == 4'd15);

  always_comb begin
    pass_next = '0;
    load_out = 1'b0;
    case (state)
      PRE: begin
        pass_next.first_en = 1'b1;
        pass_next.first_row = clamp_row({2'd0, first_row} - 8'd4 + {5'd0, pre_index, 1'b0});
        pass_next.second_en = (pre_index != 2'd3);
        pass_next.second_row = clamp_row({2'd0, first_row} - 8'd3 + {5'd0, pre_index, 1'b0});
        pass_next.clear = (pre_index == 2'd0);
      end

      MAIN: begin
        if (split_row && !split_done) begin
          pass_next.first_en = 1'b1;
          pass_next.first_row = enter_row;
        end else if (room && span_ready) begin
          load_out = 1'b1;
          pass_next.first_en = ~split_done;
          pass_next.first_row = enter_row;
          pass_next.second_en = 1'b1;
          pass_next.second_row = leave_row;
          pass_next.second_sub = 1'b1;
          pass_next.centre_en = 1'b1;
          pass_next.centre_row = row;
          pass_next.out_en = 1'b1;
          pass_next.judged = 1'b1;
          pass_next.left = span_left;
          pass_next.right = span_right;
        end
      end

      FLUSH: begin
        if (room) begin
          load_out = 1'b1;
          pass_next.out_en = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  assign span_offset = (span_row >= center_y) ? 5'(span_row - center_y) : 5'(center_y - span_row);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= '0;
      pass_now <= '0;
      pass_before <= '0;
      pre_index <= '0;
      row <= '0;
      split_done <= 1'b0;
      drain_count <= '0;
      outstanding <= '0;
      dark_voids <= 1'b0;
      low_threshold <= '0;
      high_threshold <= '0;
      tile_radius <= '0;
      judged_radius <= '0;
      judged_none <= 1'b1;
      span_row <= '0;
      span_start <= 1'b0;
      span_ready <= 1'b0;
    end else begin
      span_start <= 1'b0;
      phase <= phase + 4'd1;

      if (span_done) begin
        span_ready <= 1'b1;
      end

      if (period_end) begin
        pass_before <= pass_now;
        pass_now <= pass_next;
      end

      outstanding <= outstanding + (period_end && load_out ? 6'd16 : 6'd0) - {5'd0, word_taken};

      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            tile_radius <= radius;
            judged_radius <= radius - {2'd0, margin};
            judged_none <= (radius <= {2'd0, margin});
            dark_voids <= invert;
            low_threshold <= {1'b0, void_low, 5'd0} + {2'b0, void_low, 4'd0} + {6'd0, void_low};
            high_threshold <= {1'b0, void_high, 5'd0} + {2'b0, void_high, 4'd0} + {6'd0, void_high};
          end
        end

        SETUP: begin
          phase <= 4'd15;
          pass_now <= '0;
          pass_before <= '0;
          pre_index <= '0;
          row <= first_row;
          split_done <= 1'b0;
          outstanding <= '0;
          span_row <= first_row;
          span_ready <= 1'b0;
          if (judged_none) begin
            state <= AREA_WAIT;
          end else begin
            state <= PRE;
            span_start <= 1'b1;
          end
        end

        PRE: begin
          if (period_end) begin
            pre_index <= pre_index + 2'd1;
            if (pre_index == 2'd3) begin
              state <= MAIN;
            end
          end
        end

        MAIN: begin
          if (period_end) begin
            if (split_row && !split_done) begin
              split_done <= 1'b1;
            end else if (load_out) begin
              split_done <= 1'b0;
              if (row == last_row) begin
                state <= FLUSH;
              end else begin
                row <= row + 6'd1;
                span_row <= row + 6'd1;
                span_ready <= 1'b0;
                span_start <= 1'b1;
              end
            end
          end
        end

        // the flush pass sends one empty row, which closes every open void
        FLUSH: begin
          if (period_end && load_out) begin
            state <= DRAIN;
            drain_count <= 5'd26;
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 5'd1;
          if (drain_count == 5'd0) begin
            state <= AREA_WAIT;
          end
        end

        AREA_WAIT: begin
          if (!area_busy) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // span of judged pixels in the next row
  bva_void_span u_span (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (span_start),
    .radius   (judged_radius),
    .offset   (span_offset),
    .center_x (center_x),
    .done     (span_done),
    .left     (span_left),
    .right    (span_right)
  );

  // ball area
  bva_void_area u_area (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (state == SETUP),
    .radius   (tile_radius),
    .center_x (center_x),
    .center_y (center_y),
    .busy     (area_busy),
    .area     (ball_area)
  );

  // stage pass selection
  // stage k works on the word issued k cycles earlier, which belongs to the previous pass while phase < k
  assign phase_next = (state == SETUP) ? 4'd15 : phase + 4'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_new <= 1'b0;
      update_new <= 1'b0;
      centre_new <= 1'b0;
      excess_new <= 1'b0;
    end else begin
      read_new <= phase_next >= 4'd2;
      update_new <= phase_next >= 4'd3;
      centre_new <= phase_next >= 4'd5;
      excess_new <= phase_next >= 4'd7;
    end
  end

  assign read_first_odd = read_new ? pass_now.first_row[0] : pass_before.first_row[0];
  assign read_second_odd = read_new ? pass_now.second_row[0] : pass_before.second_row[0];
  assign update_first_en = update_new ? pass_now.first_en : pass_before.first_en;
  assign update_second_en = update_new ? pass_now.second_en : pass_before.second_en;
  assign update_second_sub = update_new ? pass_now.second_sub : pass_before.second_sub;
  assign update_clear = update_new ? pass_now.clear : pass_before.clear;
  assign centre_en = centre_new ? pass_now.centre_en : pass_before.centre_en;
  assign centre_row = centre_new ? pass_now.centre_row : pass_before.centre_row;
  assign excess_centre_odd = excess_new ? pass_now.centre_row[0] : pass_before.centre_row[0];
  assign excess_out_en = excess_new ? pass_now.out_en : pass_before.out_en;
  assign excess_judged = excess_new ? pass_now.judged : pass_before.judged;
  assign excess_left = excess_new ? pass_now.left : pass_before.left;
  assign excess_right = excess_new ? pass_now.right : pass_before.right;

  // tile reads
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic first_here;
      logic second_here;
      first_here = (i / 2 == int'(half)) & pass_now.first_en & (pass_now.first_row[0] == i[0]);
      second_here = (i / 2 == int'(half)) & pass_now.second_en & (pass_now.second_row[0] == i[0]);
      tile_p0_en[i] = first_here | second_here;
      tile_p0_addr[i] = {first_here ? pass_now.first_row[5:1] : pass_now.second_row[5:1], phase};
      tile_p1_en[i] = (i / 2 == int'(half)) & centre_en & (centre_row[0] == i[0]);
      tile_p1_addr[i] = {centre_row[5:1], phase - 4'd5};
    end
  end

  // column sums, one word column a cycle around a ring
  always_ff @(posedge gated_clk) begin
    first_data <= tile_p0_rdata[{half, read_first_odd}];
    second_data <= tile_p0_rdata[{half, read_second_odd}];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [10:0] base;
      logic [10:0] first_term;
      logic [10:0] second_term;
      base = update_clear ? 11'd0 : column_sum[0][j];
      first_term = update_first_en ? {3'd0, first_data[8*j +: 8]} : 11'd0;
      second_term = update_second_en ? {3'd0, second_data[8*j +: 8]} : 11'd0;
      if (update_second_sub) begin
        column_update[j] = base + first_term - second_term;
      end else begin
        column_update[j] = base + first_term + second_term;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    column_sum <= {column_update, column_sum[WORDS-1:1]};
  end

  // window sums
  // the ring holds the word before, at and after the summed word in entries 13 to 15
  assign sum_word = phase - 4'd5;
  assign left_1 = (sum_word == 4'd0) ? column_sum[14][0] : column_sum[13][1];
  assign left_2 = (sum_word == 4'd0) ? column_sum[14][0] : column_sum[13][2];
  assign left_3 = (sum_word == 4'd0) ? column_sum[14][0] : column_sum[13][3];
  assign right_0 = (sum_word == 4'd15) ? column_sum[14][3] : column_sum[15][0];
  assign right_1 = (sum_word == 4'd15) ? column_sum[14][3] : column_sum[15][1];
  assign right_2 = (sum_word == 4'd15) ? column_sum[14][3] : column_sum[15][2];

  always_ff @(posedge gated_clk) begin
    middle_sum <= {2'd0, column_sum[14][0]} + {2'd0, column_sum[14][1]}
                + {2'd0, column_sum[14][2]} + {2'd0, column_sum[14][3]};
    side_sum[0] <= {1'b0, left_1} + {1'b0, left_2} + {1'b0, left_3};
    side_sum[1] <= {1'b0, left_2} + {1'b0, left_3} + {1'b0, right_0};
    side_sum[2] <= {1'b0, left_3} + {1'b0, right_0} + {1'b0, right_1};
    side_sum[3] <= {1'b0, right_0} + {1'b0, right_1} + {1'b0, right_2};
    for (int i = 0; i < 4; i++) begin
      window_sum[i] <= {1'b0, middle_sum} + {1'b0, side_sum[i]};
    end
  end

  // excess over the local mean, 49 p - S, or S - 49 p for dark voids
  assign excess_word = phase - 4'd7;
  assign centre_data = tile_p1_rdata[{half, excess_centre_odd}];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [14:0] pixel;
      logic [14:0] scaled;
      logic [5:0]  x;
      pixel = {7'd0, centre_data[8*i +: 8]};
      scaled = (pixel << 5) + (pixel << 4) + pixel;
      x = {excess_word, 2'(i)};
      if (dark_voids) begin
        excess[i] <= {1'b0, window_sum[i]} - scaled;
      end else begin
        excess[i] <= scaled - {1'b0, window_sum[i]};
      end
      judged[i] <= excess_judged & (x >= excess_left) & (x <= excess_right);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_out <= 1'b0;
    end else begin
      excess_out <= excess_out_en;
    end
  end

  // candidates and seeds
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_candidate <= '0;
      word_seed <= '0;
    end else begin
      word_valid <= excess_out;
      for (int i = 0; i < 4; i++) begin
        logic low_met;
        logic high_met;
        low_met = ~excess[i][14] & (excess[i][13:0] >= low_threshold);
        high_met = ~excess[i][14] & (excess[i][13:0] >= high_threshold);
        word_candidate[i] <= judged[i] & low_met;
        word_seed[i] <= judged[i] & low_met & high_met;
      end
    end
  end

endmodule
