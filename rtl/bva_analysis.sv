module bva_analysis
  import bva_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // the contexts and the edge words carry fields that only other units use
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_t [1:0]   contexts,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             center_valid,
  output logic             center_ready,
  input  logic             center_half,
  input  logic             center_discard,
  input  logic [5:0]       center_x,
  input  logic [5:0]       center_y,

  output logic             edge_rd_en,
  output logic [8:0]       edge_rd_addr,
  input  logic             edge_rd_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      edge_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]       tile_p0_en,
  output logic [3:0][8:0]  tile_p0_addr,
  input  logic [3:0][31:0] tile_p0_rdata,
  output logic [3:0]       tile_p1_en,
  output logic [3:0][8:0]  tile_p1_addr,
  input  logic [3:0][31:0] tile_p1_rdata,

  output logic [1:0]       half_release,

  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready
);

  typedef enum logic [2:0] {
    IDLE,
    RADIUS,
    VOIDS,
    RESULT,
    RELEASE
  } state_t;

  state_t      state;
  logic        half;
  logic        framing;
  logic [5:0]  tile_x;
  logic [5:0]  tile_y;

  logic        radius_start;
  logic        radius_done;
  logic [4:0]  radius;
  logic [5:0]  diameter;
  logic        accepted;

  logic        voids_start;
  logic        segment_busy;
  logic [11:0] ball_area;
  logic        word_valid;
  logic [3:0]  word_candidate;
  logic [3:0]  word_seed;
  logic        word_taken;
  logic        label_done;
  logic [6:0]  void_count;
  logic [11:0] total_area;
  logic [11:0] largest_area;
  logic        label_overflow;

  logic        result_valid;
  logic        result_ready;
  logic [41:0] result_fields;
  logic        ratio_en;

  // tile sequence
  assign center_ready = (state == IDLE);
  assign voids_start = (state == RADIUS) & radius_done;
  assign result_valid = (state == RESULT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      half <= 1'b0;
      framing <= 1'b0;
      tile_x <= '0;
      tile_y <= '0;
      half_release <= '0;
      radius_start <= 1'b0;
    end else begin
      half_release <= '0;
      radius_start <= 1'b0;
      case (state)
        IDLE: begin
          if (center_valid) begin
            half <= center_half;
            tile_x <= center_x;
            tile_y <= center_y;
            framing <= contexts[center_half].framing_error;
            if (center_discard) begin
              state <= RELEASE;
            end else if (contexts[center_half].framing_error) begin
              state <= RESULT;
            end else begin
              state <= RADIUS;
              radius_start <= 1'b1;
            end
          end
        end

        RADIUS: begin
          if (radius_done) begin
            state <= VOIDS;
          end
        end

        VOIDS: begin
          if (label_done) begin
            state <= RESULT;
          end
        end

        // the half is free once its result is in the packer
        RESULT: begin
          if (result_ready) begin
            half_release[half] <= 1'b1;
            state <= IDLE;
          end
        end

        RELEASE: begin
          half_release[half] <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // radius and acceptance
  bva_radius u_radius (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (radius_start),
    .half            (half),
    .edge_count      (contexts[half].edge_count),
    .center_x        (tile_x),
    .center_y        (tile_y),
    .radius_min      (contexts[half].cfg.radius_min),
    .accept_fraction (contexts[half].cfg.accept_fraction),
    .done            (radius_done),
    .radius          (radius),
    .diameter        (diameter),
    .accepted        (accepted),
    .edge_rd_en      (edge_rd_en),
    .edge_rd_addr    (edge_rd_addr),
    .edge_rd_grant   (edge_rd_grant),
    .edge_rd_data    (edge_rd_data[11:0])
  );

  // void segmentation and labels
  bva_void_seg u_void_seg (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (voids_start),
    .half           (half),
    .center_x       (tile_x),
    .center_y       (tile_y),
    .radius         (radius),
    .margin         (contexts[half].cfg.void_margin),
    .invert         (contexts[half].cfg.invert),
    .void_low       (contexts[half].cfg.void_low),
    .void_high      (contexts[half].cfg.void_high),
    .busy           (segment_busy),
    .ball_area      (ball_area),
    .tile_p0_en     (tile_p0_en),
    .tile_p0_addr   (tile_p0_addr),
    .tile_p0_rdata  (tile_p0_rdata),
    .tile_p1_en     (tile_p1_en),
    .tile_p1_addr   (tile_p1_addr),
    .tile_p1_rdata  (tile_p1_rdata),
    .word_valid     (word_valid),
    .word_candidate (word_candidate),
    .word_seed      (word_seed),
    .word_taken     (word_taken)
  );

  bva_void_label u_void_label (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (voids_start),
    .segment_busy   (segment_busy),
    .done           (label_done),
    .word_valid     (word_valid),
    .word_candidate (word_candidate),
    .word_seed      (word_seed),
    .word_taken     (word_taken),
    .void_count     (void_count),
    .total_area     (total_area),
    .largest_area   (largest_area),
    .label_overflow (label_overflow)
  );

  // result beat
  // an overflowed tile reports void_count 127 and both ratios 1023, so that a host
  // reading only the counts cannot pass it as void-free
  assign ratio_en = ~framing;

  always_comb begin
    if (framing) begin
      result_fields = {1'b1, 12'd0, 13'd0, contexts[half].ball_id};
    end else begin
      result_fields = {
        1'b0,
        label_overflow,
        contexts[half].edge_overflow,
        accepted,
        contexts[half].edge_count,
        label_overflow ? 7'd127 : void_count,
        diameter,
        contexts[half].ball_id
      };
    end
  end

  bva_result_pack u_result_pack (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (result_valid),
    .in_ready        (result_ready),
    .in_fields       (result_fields),
    .in_ratio_en     (ratio_en),
    .in_total_area   (total_area),
    .in_largest_area (largest_area),
    .in_ball_area    (ball_area),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
