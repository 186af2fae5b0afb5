module bva_vote_gen
  import bva_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 run,
  input  logic                 stop,
  input  logic                 half,
  input  logic                 invert,
  input  logic [8:0]           edge_count,
  output logic                 edge_rd_en,
  output logic [8:0]           edge_rd_addr,
  input  logic [31:0]          edge_rd_data,
  output logic                 idle,
  output logic                 fetched_all,
  output logic [3:0]           bank_valid,
  output logic [3:0][8:0]      bank_word,
  output logic [3:0]           bank_half
);

  // edge fetch
  // point i goes to lane i mod 4, which has one waiting slot that is claimed when its read is issued
  logic [8:0]       fetch_index;
  logic [1:0]       fetch_lane;
  logic [LANES-1:0] claimed;
  logic             fetch;
  logic [LANES-1:0] take;

  assign fetch = run & ~stop & (fetch_index < edge_count) & ~claimed[fetch_lane];
  assign fetched_all = fetch_index == edge_count;

  logic [1:0] request_lane;
  logic       read_valid;
  logic [1:0] read_lane;
  logic       data_valid;
  logic [1:0] data_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_lane <= '0;
      claimed <= '0;
      edge_rd_en <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (start) begin
        fetch_index <= '0;
        fetch_lane <= '0;
      end else if (fetch) begin
        fetch_index <= fetch_index + 9'd1;
        fetch_lane <= fetch_lane + 2'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (stop) begin
          claimed[l] <= 1'b0;
        end else if (fetch & (fetch_lane == 2'(l))) begin
          claimed[l] <= 1'b1;
        end else if (take[l]) begin
          claimed[l] <= 1'b0;
        end
      end
      edge_rd_en <= fetch;
      read_valid <= edge_rd_en & ~stop;
      data_valid <= read_valid & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      edge_rd_addr <= {half, fetch_index[7:0]};
      request_lane <= fetch_lane;
    end
    read_lane <= request_lane;
    data_lane <= read_lane;
  end

  // point set-up, stage a: step signs and magnitudes
  // the step is (-hx, -hy), or (hx, hy) with invert, and a zero component steps +1
  logic [5:0] data_x;
  logic [5:0] data_y;
  logic [9:0] data_hx;
  logic [9:0] data_hy;

  assign data_x = edge_rd_data[5:0];
  assign data_y = edge_rd_data[11:6];
  assign data_hx = edge_rd_data[21:12];
  assign data_hy = edge_rd_data[31:22];

  logic       a_valid;
  logic [1:0] a_lane;
  logic [5:0] a_x;
  logic [5:0] a_y;
  logic [9:0] a_abs_x;
  logic [9:0] a_abs_y;
  logic       a_x_negative;
  logic       a_y_negative;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      a_lane <= data_lane;
      a_x <= data_x;
      a_y <= data_y;
      a_abs_x <= data_hx[9] ? 10'd0 - data_hx : data_hx;
      a_abs_y <= data_hy[9] ? 10'd0 - data_hy : data_hy;
      a_x_negative <= invert ? data_hx[9] : ~data_hx[9] & (data_hx != '0);
      a_y_negative <= invert ? data_hy[9] : ~data_hy[9] & (data_hy != '0);
    end
  end

  // stage b: major axis
  logic       b_valid;
  logic [1:0] b_lane;
  logic [5:0] b_x;
  logic [5:0] b_y;
  logic       b_major_x;
  logic [9:0] b_major;
  logic [9:0] b_minor;
  logic       b_x_negative;
  logic       b_y_negative;
  logic       a_major_x;

  assign a_major_x = a_abs_x >= a_abs_y;

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_lane <= a_lane;
      b_x <= a_x;
      b_y <= a_y;
      b_major_x <= a_major_x;
      b_major <= a_major_x ? a_abs_x : a_abs_y;
      b_minor <= a_major_x ? a_abs_y : a_abs_x;
      b_x_negative <= a_x_negative;
      b_y_negative <= a_y_negative;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= data_valid & ~stop;
      b_valid <= a_valid & ~stop;
    end
  end

  // stage c, into the lane's waiting slot: step constants and the first error term
  logic [10:0] c_minor2;
  logic [11:0] c_diff2;
  logic [11:0] c_error;
  logic [LANES-1:0] fill;

  assign c_minor2 = {b_minor, 1'b0};
  assign c_diff2 = {11'(b_minor) - 11'(b_major), 1'b0};
  assign c_error = 12'(c_minor2) - 12'(b_major);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fill[l] = b_valid & ~stop & (b_lane == 2'(l));
    end
  end

  // lanes
  logic                  advance;
  logic [LANES-1:0]      lane_busy;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][1:0] lane_bank;
  logic [LANES-1:0][8:0] lane_word;
  logic [LANES-1:0]      lane_half;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bva_vote_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .stop            (stop),
      .advance         (advance),
      .fill            (fill[l]),
      .fill_x          (b_x),
      .fill_y          (b_y),
      .fill_major_x    (b_major_x),
      .fill_x_negative (b_x_negative),
      .fill_y_negative (b_y_negative),
      .fill_minor2     (c_minor2),
      .fill_diff2      (c_diff2),
      .fill_error      (c_error),
      .take            (take[l]),
      .busy            (lane_busy[l]),
      .vote_valid      (lane_valid[l]),
      .vote_bank       (lane_bank[l]),
      .vote_word       (lane_word[l]),
      .vote_half       (lane_half[l])
    );
  end

  // crossbar and collision queues
  logic [3:0]            short;
  logic [3:0]            empty;
  logic [LANES-1:0][9:0] lane_entry;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] = {lane_word[l], lane_half[l]};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [LANES-1:0] push;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        push[l] = lane_valid[l] & (lane_bank[l] == 2'(b));
      end
    end

    bva_vote_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push),
      .push_data (lane_entry),
      .accept    (advance),
      .short     (short[b]),
      .empty     (empty[b]),
      .out_valid (bank_valid[b]),
      .out_word  (bank_word[b]),
      .out_half  (bank_half[b])
    );
  end

  // no lane advances while any queue lacks room for its votes of this cycle
  assign advance = ~|short;

  assign idle = ~edge_rd_en & ~read_valid & ~data_valid & ~a_valid & ~b_valid & ~|claimed & ~|lane_busy & &empty;

endmodule
