module bva_accum
  import bva_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  context_t [1:0] contexts,
  output logic           edge_rd_en,
  output logic [8:0]     edge_rd_addr,
  input  logic [31:0]    edge_rd_data,
  output logic           center_valid,
  input  logic           center_ready,
  output logic           center_half,
  output logic           center_discard,
  output logic [5:0]     center_x,
  output logic [5:0]     center_y
);

  typedef enum logic [2:0] {
    S_RESET,
    S_CLEAR,
    S_IDLE,
    S_VOTE,
    S_SCAN,
    S_CENTER
  } state_t;

  state_t     state;
  logic       half;
  logic       discard;
  logic [1:0] seen_idle;

  logic       eligible;
  logic       vote_start;
  logic       votes_done;
  logic       scan_start;
  logic       handover;
  logic       gen_idle;
  logic       gen_fetched_all;
  logic       peak_busy;
  logic [3:0] bank_busy;
  logic       banks_busy;

  assign banks_busy = |bank_busy;

  // a half holds the last tile until the analysis releases it, so a tile counts as new only after its half was seen idle
  assign eligible = seen_idle[half] & contexts[half].active;
  assign vote_start = (state == S_IDLE) & eligible;
  assign votes_done = (state == S_VOTE) & gen_idle & ~banks_busy & (discard | (contexts[half].complete & gen_fetched_all));
  assign scan_start = (state == S_RESET) | votes_done;
  assign handover = (state == S_CENTER) & center_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_RESET;
      half <= 1'b0;
      discard <= 1'b0;
      seen_idle <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        seen_idle[h] <= (seen_idle[h] & ~(handover & (half == 1'(h)))) | ~contexts[h].active;
      end
      case (state)
        S_RESET: begin
          state <= S_CLEAR;
        end
        S_CLEAR: begin
          if (~peak_busy & ~banks_busy) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (vote_start) begin
            state <= S_VOTE;
            discard <= contexts[half].discard;
          end
        end
        S_VOTE: begin
          discard <= discard | contexts[half].discard;
          if (votes_done) begin
            state <= S_SCAN;
          end
        end
        S_SCAN: begin
          if (~peak_busy & ~banks_busy) begin
            state <= S_CENTER;
          end
        end
        S_CENTER: begin
          if (center_ready) begin
            state <= S_IDLE;
            half <= ~half;
          end
        end
        default: begin
          state <= S_RESET;
        end
      endcase
    end
  end

  assign center_valid = state == S_CENTER;
  assign center_half = half;
  assign center_discard = discard;

  // clock gates
  // the lanes and queues change only while a tile votes, the peak finder only in a scan
  logic gen_clk;
  logic peak_clk;
  logic gen_enable;
  logic peak_enable;

  assign gen_enable = (state == S_VOTE) | vote_start;
  assign peak_enable = (state == S_CLEAR) | (state == S_SCAN) | scan_start;

  bva_clock_gate u_gen_gate (
    .clk       (clk),
    .enable    (gen_enable),
    .scan_en   (scan_en),
    .gated_clk (gen_clk)
  );

  bva_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (peak_enable),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  // vote generator
  logic [3:0]      vote_valid;
  logic [3:0][8:0] vote_word;
  logic [3:0]      vote_half;

  bva_vote_gen u_vote_gen (
    .clk          (gen_clk),
    .rst_n        (rst_n),
    .start        (vote_start),
    .run          (state == S_VOTE),
    .stop         (discard),
    .half         (half),
    .invert       (contexts[half].cfg.invert),
    .edge_count   (contexts[half].edge_count),
    .edge_rd_en   (edge_rd_en),
    .edge_rd_addr (edge_rd_addr),
    .edge_rd_data (edge_rd_data),
    .idle         (gen_idle),
    .fetched_all  (gen_fetched_all),
    .bank_valid   (vote_valid),
    .bank_word    (vote_word),
    .bank_half    (vote_half)
  );

  // peak finder
  logic             scan_valid;
  logic [8:0]       scan_word;
  logic [3:0][31:0] scan_data;

  bva_peak_finder u_peak_finder (
    .clk        (peak_clk),
    .rst_n      (rst_n),
    .start      (scan_start),
    .evaluate   (state != S_RESET),
    .scan_valid (scan_valid),
    .scan_word  (scan_word),
    .scan_data  (scan_data),
    .busy       (peak_busy),
    .center_x   (center_x),
    .center_y   (center_y)
  );

  // banks and vote rams
  logic [3:0]       ram_p0_en;
  logic [3:0]       ram_p0_we;
  logic [3:0][3:0]  ram_p0_wmask;
  logic [3:0][8:0]  ram_p0_addr;
  logic [3:0][31:0] ram_p0_wdata;
  logic [3:0]       ram_p1_en;
  logic [3:0][8:0]  ram_p1_addr;
  logic [3:0][31:0] ram_p1_rdata;
  logic [3:0][31:0] ram_p0_unused;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bva_vote_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .vote_valid   (vote_valid[b]),
      .vote_word    (vote_word[b]),
      .vote_half    (vote_half[b]),
      .scan_valid   (scan_valid),
      .scan_word    (scan_word),
      .scan_data    (scan_data[b]),
      .busy         (bank_busy[b]),
      .ram_p0_en    (ram_p0_en[b]),
      .ram_p0_we    (ram_p0_we[b]),
      .ram_p0_wmask (ram_p0_wmask[b]),
      .ram_p0_addr  (ram_p0_addr[b]),
      .ram_p0_wdata (ram_p0_wdata[b]),
      .ram_p1_en    (ram_p1_en[b]),
      .ram_p1_addr  (ram_p1_addr[b]),
      .ram_p1_rdata (ram_p1_rdata[b])
    );
  end

  bva_sram #(
    .PORT0_READS (1'b0)
  ) u_vote_ram0 (
    .clk      (clk),
    .p0_en    (ram_p0_en[0]),
    .p0_we    (ram_p0_we[0]),
    .p0_wmask (ram_p0_wmask[0]),
    .p0_addr  (ram_p0_addr[0]),
    .p0_wdata (ram_p0_wdata[0]),
    .p0_rdata (ram_p0_unused[0]),
    .p1_en    (ram_p1_en[0]),
    .p1_addr  (ram_p1_addr[0]),
    .p1_rdata (ram_p1_rdata[0])
  );

  bva_sram #(
    .PORT0_READS (1'b0)
  ) u_vote_ram1 (
    .clk      (clk),
    .p0_en    (ram_p0_en[1]),
    .p0_we    (ram_p0_we[1]),
    .p0_wmask (ram_p0_wmask[1]),
    .p0_addr  (ram_p0_addr[1]),
    .p0_wdata (ram_p0_wdata[1]),
    .p0_rdata (ram_p0_unused[1]),
    .p1_en    (ram_p1_en[1]),
    .p1_addr  (ram_p1_addr[1]),
    .p1_rdata (ram_p1_rdata[1])
  );

  bva_sram #(
    .PORT0_READS (1'b0)
  ) u_vote_ram2 (
    .clk      (clk),
    .p0_en    (ram_p0_en[2]),
    .p0_we    (ram_p0_we[2]),
    .p0_wmask (ram_p0_wmask[2]),
    .p0_addr  (ram_p0_addr[2]),
    .p0_wdata (ram_p0_wdata[2]),
    .p0_rdata (ram_p0_unused[2]),
    .p1_en    (ram_p1_en[2]),
    .p1_addr  (ram_p1_addr[2]),
    .p1_rdata (ram_p1_rdata[2])
  );

  bva_sram #(
    .PORT0_READS (1'b0)
  ) u_vote_ram3 (
    .clk      (clk),
    .p0_en    (ram_p0_en[3]),
    .p0_we    (ram_p0_we[3]),
    .p0_wmask (ram_p0_wmask[3]),
    .p0_addr  (ram_p0_addr[3]),
    .p0_wdata (ram_p0_wdata[3]),
    .p0_rdata (ram_p0_unused[3]),
    .p1_en    (ram_p1_en[3]),
    .p1_addr  (ram_p1_addr[3]),
    .p1_rdata (ram_p1_rdata[3])
  );

endmodule
