module bva_result_pack
  import bva_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [41:0] in_fields,
  input  logic        in_ratio_en,
  input  logic [11:0] in_total_area,
  input  logic [11:0] in_largest_area,
  input  logic [11:0] in_ball_area,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 62;

  logic                  dividing;
  logic [3:0]            step;
  logic                  finish;
  logic [41:0]           pending;
  logic                  pending_ratio_en;
  logic                  pending_label_overflow;
  logic                  total_over;
  logic                  largest_over;
  logic [11:0]           divisor;
  logic [11:0]           total_rem;
  logic [11:0]           largest_rem;
  logic [9:0]            total_quotient;
  logic [9:0]            largest_quotient;
  logic [11:0]           total_diff;
  logic [11:0]           largest_diff;
  logic                  total_fits;
  logic                  largest_fits;
  logic [ENTRY_BITS-1:0] finished;

  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH:0]                   valid_pad;
  logic [DEPTH:0][ENTRY_BITS-1:0]   entry_pad;
  logic [DEPTH-1:0]               next_valid;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] next_entry;
  logic [1:0]                     sequence_count;
  logic                           pop;

  assign in_ready = ~dividing & ~entry_valid[DEPTH-1];
  assign finish = dividing & (step == 4'd10);

  // an overflowed tile's quotients fill with ones, the saturated ratio 1023
  assign pending_label_overflow = pending[40];

  // restoring division of both ratios at once
  // a remainder equal to the divisor stays there and yields 1023, the saturated value;
  // an area above the ball area would overflow the quotient, so it saturates instead
  assign total_fits = {total_rem, 1'b0} >= {1'b0, divisor};
  assign largest_fits = {largest_rem, 1'b0} >= {1'b0, divisor};
  assign total_diff = {total_rem[10:0], 1'b0} - divisor;
  assign largest_diff = {largest_rem[10:0], 1'b0} - divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      step <= '0;
    end else if (in_valid && in_ready) begin
      dividing <= 1'b1;
      step <= '0;
    end else if (finish) begin
      dividing <= 1'b0;
    end else if (dividing) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      pending <= in_fields;
      pending_ratio_en <= in_ratio_en;
      divisor <= in_ball_area;
      total_rem <= in_total_area;
      largest_rem <= in_largest_area;
      total_over <= in_total_area > in_ball_area;
      largest_over <= in_largest_area > in_ball_area;
    end else if (dividing && !finish) begin
      total_rem <= total_fits ? total_diff : {total_rem[10:0], 1'b0};
      largest_rem <= largest_fits ? largest_diff : {largest_rem[10:0], 1'b0};
      total_quotient <= {total_quotient[8:0], total_fits | total_over | pending_label_overflow};
      largest_quotient <= {largest_quotient[8:0], largest_fits | largest_over | pending_label_overflow};
    end
  end

  // in_fields holds beat bits [61:49] and [28:0], the ratios go between
  assign finished = {
    pending[41:29],
    pending_ratio_en ? largest_quotient : 10'd0,
    pending_ratio_en ? total_quotient : 10'd0,
    pending[28:0]
  };

  // result queue, head in entry 0
  assign pop = entry_valid[0] & m_axis_tready;
  assign valid_pad = {1'b0, entry_valid};
  assign entry_pad = {{ENTRY_BITS{1'b0}}, entry};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic kept;
      logic below;
      logic write;
      kept = pop ? valid_pad[i+1] : valid_pad[i];
      if (i == 0) begin
        below = 1'b1;
      end else begin
        below = pop ? valid_pad[i] : valid_pad[i-1];
      end
      write = finish & ~kept & below;
      next_valid[i] = kept | write;
      if (write) begin
        next_entry[i] = finished;
      end else if (pop) begin
        next_entry[i] = entry_pad[i+1];
      end else begin
        next_entry[i] = entry[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry <= '0;
      sequence_count <= '0;
    end else begin
      entry_valid <= next_valid;
      entry <= next_entry;
      if (pop) begin
        sequence_count <= sequence_count + 2'd1;
      end
    end
  end

  assign m_axis_tdata = {sequence_count, entry[0]};
  assign m_axis_tlast = 1'b1;
  assign m_axis_tvalid = entry_valid[0];

endmodule
