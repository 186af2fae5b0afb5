module bva_front_end
  import bva_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fifo_valid,
  output logic                  fifo_ready,
  input  logic [FIFO_WIDTH-1:0] fifo_data,

  output logic [3:0]            tile_en,
  output logic [1:0]            tile_owner,
  output logic [8:0]            tile_addr,
  output logic [3:0]            tile_mask,
  output logic [31:0]           tile_data,

  output logic                  edge_en,
  output logic [8:0]            edge_addr,
  output logic [31:0]           edge_data,

  output context_t [1:0]        contexts,
  input  logic [1:0]            half_release
);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_CONFIG,
    PACKET_TILE,
    PACKET_DRAIN
  } packet_state_t;

  // deciding starts when the tile's first pair reaches the decision point
  localparam logic [10:0] DECIDE_START_BEAT = 11'd40;
  localparam logic [10:0] DECIDE_FIRST_INDEX = 11'd2016;
  localparam logic [10:0] DECIDE_LAST_INDEX = 11'd2015;
  localparam logic [10:0] LAST_BEAT = 11'(TILE_BEATS - 1);

  packet_state_t packet_state;
  logic          next_half;
  logic          front_half;
  logic [10:0]   beat_count;
  cfg_t          committed;
  cfg_t          staged;
  cfg_t          written;

  logic          in_marker;
  logic          in_last;
  logic          in_config;
  logic          take;
  logic          tile_start;
  logic          start_step;
  logic          beat_step;
  logic          flush_step;
  logic          step;
  logic          last_beat;
  logic          abort_short;
  logic          abort_marker;
  logic          abort;
  logic          long_packet;

  logic          step_clk;

  logic [7:0]    stage_interior;
  logic [7:0]    stage_half;
  logic [10:0]   stage_beat [3];
  logic [2:0]    stage_real;
  logic          interior_in;

  logic          deciding;
  logic [10:0]   decide_index;
  logic          decide_half;
  logic          decide_last;
  logic [10:0]   decided_index;
  logic          decided_half;
  logic          decided_last;
  logic          decided_fresh;
  logic [1:0]    edge_found;
  logic [1:0][19:0] edge_gradient;
  logic [1:0][31:0] edge_word;

  logic          pending;
  logic [31:0]   pending_data;
  logic          consume;
  logic [8:0]    edge_index;
  logic          room_one;
  logic          room_two;
  logic          overflow;
  logic          closing;
  logic          closing_half;
  logic          close_now;

  logic [15:0]   pixels;
  logic [1:0][10:0] magnitude;
  logic [1:0][1:0]  direction;
  logic [1:0][19:0] half_gradient;
  logic          tile_upper;

  // input entry
  assign in_marker = fifo_data[FIFO_MARKER];
  assign in_last = fifo_data[FIFO_LAST];
  assign in_config = fifo_data[64 + 16];
  assign front_half = ~next_half;

  // ready depends on state only, so no path runs from fifo_valid or fifo_data to it
  always_comb begin
    case (packet_state)
      PACKET_IDLE:  fifo_ready = ~pending & ~contexts[next_half].active;
      PACKET_TILE:  fifo_ready = ~pending;
      default:      fifo_ready = 1'b1;
    endcase
  end

  assign take = fifo_valid & fifo_ready;
  assign tile_start = take & (packet_state == PACKET_IDLE) & ~in_marker & ~in_config;
  assign start_step = tile_start & ~in_last;
  assign last_beat = beat_count == LAST_BEAT;
  assign abort_marker = take & in_marker & (packet_state == PACKET_TILE);
  assign abort_short = take & ~in_marker & in_last & (packet_state == PACKET_TILE) & ~last_beat;
  assign abort = abort_marker | abort_short;
  assign beat_step = take & ~in_marker & (packet_state == PACKET_TILE) & (last_beat | ~in_last);
  assign long_packet = beat_step & last_beat & ~in_last;
  assign flush_step = deciding & ~pending & (packet_state != PACKET_TILE) & ~start_step;
  assign step = start_step | beat_step | flush_step;

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state <= PACKET_IDLE;
      next_half <= 1'b0;
      beat_count <= '0;
    end else begin
      if (tile_start) begin
        next_half <= ~next_half;
      end
      if (abort) begin
        beat_count <= '0;
      end else if (start_step | beat_step) begin
        beat_count <= beat_count + 11'd1;
      end
      if (take) begin
        case (packet_state)
          PACKET_IDLE: begin
            if (in_marker) begin
              packet_state <= PACKET_IDLE;
            end else if (in_config) begin
              packet_state <= in_last ? PACKET_IDLE : PACKET_CONFIG;
            end else begin
              packet_state <= in_last ? PACKET_IDLE : PACKET_TILE;
            end
          end
          PACKET_CONFIG: begin
            if (in_marker | in_last) begin
              packet_state <= PACKET_IDLE;
            end
          end
          PACKET_TILE: begin
            if (abort) begin
              packet_state <= PACKET_IDLE;
            end else if (last_beat) begin
              packet_state <= in_last ? PACKET_IDLE : PACKET_DRAIN;
            end
          end
          default: begin
            if (in_marker | in_last) begin
              packet_state <= PACKET_IDLE;
            end
          end
        endcase
      end
    end
  end

  // configuration
  always_comb begin
    written = (packet_state == PACKET_CONFIG) ? staged : committed;
    case (fifo_data[39:32])
      REG_EDGE_THRESHOLD:  written.edge_threshold = fifo_data[10:0];
      REG_INVERT:          written.invert = fifo_data[0];
      REG_RADIUS_MIN:      written.radius_min = fifo_data[4:0];
      REG_ACCEPT_FRACTION: written.accept_fraction = fifo_data[7:0];
      REG_VOID_MARGIN:     written.void_margin = fifo_data[2:0];
      REG_VOID_LOW:        written.void_low = fifo_data[7:0];
      REG_VOID_HIGH:       written.void_high = fifo_data[7:0];
      default:             ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= CFG_RESET;
    end else if (take & ~in_marker & in_last
                 & (((packet_state == PACKET_IDLE) & in_config) | (packet_state == PACKET_CONFIG))) begin
      committed <= written;
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~in_marker & ~in_last
        & (((packet_state == PACKET_IDLE) & in_config) | (packet_state == PACKET_CONFIG))) begin
      staged <= written;
    end
  end

  // pipeline clock
  // every register on step_clk moves exactly once per step
  bva_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // both pixels of a pair are interior from the third row and second column on
  assign interior_in = (start_step | beat_step) & (beat_count[4:0] != 5'd0) & (beat_count[10:6] != 5'd0);

  always_ff @(posedge step_clk) begin
    stage_interior <= {stage_interior[6:0], interior_in};
    stage_half <= {stage_half[6:0], start_step ? next_half : front_half};
    stage_beat[0] <= beat_count;
    stage_beat[1] <= stage_beat[0];
    stage_beat[2] <= stage_beat[1];
  end

  // beats in the correction stages, which an aborted tile must not write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_real <= '0;
    end else if (abort) begin
      for (int i = 0; i < 3; i++) begin
        stage_real[i] <= stage_real[i] & (stage_half[i] != front_half);
      end
    end else if (step) begin
      stage_real <= {stage_real[1:0], start_step | beat_step};
    end
  end

  // data path
  bva_fe_correct u_correct (
    .clk    (step_clk),
    .words  (fifo_data[63:0]),
    .pixels (pixels)
  );

  bva_fe_gradient u_gradient (
    .clk           (step_clk),
    .pixels        (pixels),
    .interior      (stage_interior[6]),
    .magnitude     (magnitude),
    .direction     (direction),
    .half_gradient (half_gradient)
  );

  bva_fe_suppress u_suppress (
    .clk           (step_clk),
    .magnitude     (magnitude),
    .direction     (direction),
    .half_gradient (half_gradient),
    .interior      (stage_interior[7]),
    .threshold     (contexts[stage_half[7]].cfg.edge_threshold),
    .decide        (deciding),
    .edge_found    (edge_found),
    .edge_gradient (edge_gradient)
  );

  // tile buffer write, two pixels a step
  always_ff @(posedge step_clk) begin
    tile_addr <= {stage_beat[2][10:6], stage_beat[2][4:1]};
    tile_upper <= stage_beat[2][0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_en <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        tile_en[i] <= step & stage_real[2] & ({stage_half[2], stage_beat[2][5]} == 2'(i));
      end
    end
  end

  assign tile_mask = tile_upper ? 4'b1100 : 4'b0011;
  assign tile_data = {pixels, pixels};

  for (genvar h = 0; h < 2; h++) begin : g_owner
    assign tile_owner[h] = contexts[h].active & ~contexts[h].complete & ~contexts[h].discard;
  end

  // decision side
  // the pair at the decision point is named by decide_index, counted from
  // 32 pairs before the tile's first pixel so that it reads as {y, x[5:1]}
  assign decide_last = deciding & (decide_index == DECIDE_LAST_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      decide_index <= '0;
      decide_half <= 1'b0;
    end else if (beat_step & (beat_count == DECIDE_START_BEAT)) begin
      deciding <= 1'b1;
      decide_index <= DECIDE_FIRST_INDEX;
      decide_half <= front_half;
    end else if (abort & (decide_half == front_half)) begin
      deciding <= 1'b0;
    end else if (step) begin
      deciding <= deciding & ~decide_last;
      decide_index <= decide_index + 11'd1;
    end
  end

  always_ff @(posedge step_clk) begin
    decided_index <= decide_index;
    decided_half <= decide_half;
    decided_last <= decide_last;
  end

  assign edge_word[0] = {edge_gradient[0], decided_index[10:5], decided_index[4:0] - 5'd1, 1'b1};
  assign edge_word[1] = {edge_gradient[1], decided_index[10:5], decided_index[4:0], 1'b0};

  // edge writer
  // a decision with two points holds the next step for one cycle
  assign consume = decided_fresh & ~pending & ~(abort & (decided_half == front_half));
  assign edge_index = contexts[decided_half].edge_count + {8'd0, edge_en};
  assign room_one = ~edge_index[8];
  assign room_two = ~edge_index[8] & (edge_index[7:0] != 8'hff);
  assign overflow = consume & ((edge_found[0] & edge_found[1] & ~room_two) | ((edge_found != 2'b00) & ~room_one));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_fresh <= 1'b0;
      pending <= 1'b0;
      edge_en <= 1'b0;
    end else begin
      decided_fresh <= step | (decided_fresh & pending);
      if (abort & (decided_half == front_half)) begin
        decided_fresh <= 1'b0;
      end
      if (pending) begin
        edge_en <= ~(abort & (edge_addr[8] == front_half));
        pending <= 1'b0;
      end else if (consume) begin
        edge_en <= (edge_found != 2'b00) & room_one;
        pending <= edge_found[0] & edge_found[1] & room_two;
      end else begin
        edge_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      edge_addr[7:0] <= edge_addr[7:0] + 8'd1;
      edge_data <= pending_data;
    end else if (consume) begin
      edge_addr <= {decided_half, edge_index[7:0]};
      edge_data <= edge_found[0] ? edge_word[0] : edge_word[1];
      pending_data <= edge_word[1];
    end
  end

  // tile close
  assign close_now = closing & ~pending & ~(abort & (closing_half == front_half));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      closing_half <= 1'b0;
    end else begin
      if (consume & decided_last) begin
        closing <= 1'b1;
        closing_half <= decided_half;
      end else if (close_now | (abort & (closing_half == front_half))) begin
        closing <= 1'b0;
      end
    end
  end

  // tile contexts
  for (genvar h = 0; h < 2; h++) begin : g_context
    logic front;

    assign front = front_half == 1'(h);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        contexts[h] <= '0;
      end else if (half_release[h]) begin
        contexts[h].active <= 1'b0;
        contexts[h].complete <= 1'b0;
        contexts[h].discard <= 1'b0;
        contexts[h].framing_error <= 1'b0;
        contexts[h].edge_overflow <= 1'b0;
        contexts[h].edge_count <= '0;
      end else if (tile_start & (next_half == 1'(h))) begin
        contexts[h].active <= 1'b1;
        contexts[h].complete <= in_last;
        contexts[h].discard <= 1'b0;
        contexts[h].framing_error <= in_last;
        contexts[h].edge_overflow <= 1'b0;
        contexts[h].edge_count <= '0;
        contexts[h].ball_id <= fifo_data[64 +: 16];
        contexts[h].cfg <= committed;
      end else begin
        if (edge_en & (edge_addr[8] == 1'(h))) begin
          contexts[h].edge_count <= contexts[h].edge_count + 9'd1;
        end
        if (overflow & (decided_half == 1'(h))) begin
          contexts[h].edge_overflow <= 1'b1;
        end
        if ((abort_short | long_packet) & front) begin
          contexts[h].framing_error <= 1'b1;
        end
        if ((abort_short & front) | (close_now & (closing_half == 1'(h)))) begin
          contexts[h].complete <= 1'b1;
        end
        if (abort_marker & front) begin
          contexts[h].discard <= 1'b1;
        end
      end
    end
  end

endmodule
