module bva_vote_queue
  import bva_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      push,
  input  logic [LANES-1:0][9:0] push_data,
  input  logic                  accept,
  output logic                  short,
  output logic                  empty,
  output logic                  out_valid,
  output logic [8:0]            out_word,
  output logic                  out_half
);

  logic [QUEUE_DEPTH-1:0][9:0] entry;
  logic [2:0]                  fill;
  logic                        pop;
  logic [2:0]                  remaining;
  logic [2:0]                  demand;
  logic [LANES-1:0][2:0]       rank;
  logic [QUEUE_DEPTH-1:0][9:0] entry_next;

  // the head leaves every cycle, and its entry is free only from the next cycle
  assign pop = fill != 3'd0;
  assign remaining = fill - 3'(pop);

  // votes of one cycle are queued in lane order
  always_comb begin
    demand = '0;
    for (int l = 0; l < LANES; l++) begin
      rank[l] = demand;
      demand = demand + 3'(push[l]);
    end
  end

  assign short = 4'(demand) + 4'(fill) > 4'(QUEUE_DEPTH);

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      entry_next[j] = entry[j];
      if (pop && j < QUEUE_DEPTH - 1) begin
        entry_next[j] = entry[j + 1];
      end
      for (int l = 0; l < LANES; l++) begin
        if (push[l] && (remaining + rank[l] == 3'(j))) begin
          entry_next[j] = push_data[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (accept) begin
      fill <= remaining + demand;
    end else begin
      fill <= remaining;
    end
  end

  assign empty = ~pop;
  assign out_valid = pop;
  assign out_word = entry[0][9:1];
  assign out_half = entry[0][0];

endmodule
