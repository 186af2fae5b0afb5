`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths and SRAM settings of the netlist under test
  `include "scan_shift_setup.svh"

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam real HALF_PERIOD = 20.0;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;

  int unsigned mismatches [CHAINS];
  int unsigned compared [CHAINS];
  int          first_mismatch [CHAINS];
  int          done = 0;

  bva dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_link      (clk_link),
    .rst_link_n    (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (17'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the shift period; clk_link a quarter period behind
  always #(HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) clk_link = ~clk_link;
  end

  // scan_in changes and scan_out is sampled on the falling edge, so a bit
  // driven in cycle c must come out in cycle c + length
  task automatic shift(input int chain, input int length, input int cycles);
    logic [30:0] prbs;
    logic        expected [$];
    prbs = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0101_0101);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == 0) begin
        @(negedge clk_link);
      end else begin
        @(negedge clk_core);
      end
      if (cycle >= length) begin
        compared[chain]++;
        if (scan_out[chain] !== expected[cycle - length]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
      prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
      expected.push_back(prbs[0]);
      scan_in[chain] = prbs[0];
    end
  endtask

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        begin
          shift(index, CHAIN_LENGTH[index], longest + EXTRA);
          done++;
        end
      join_none
    end
    wait (done == CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d compared %0d mismatches %0d first %0d",
               chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < EXTRA) begin
        $error("scan shift: chain %0d fails", chain);
      end
    end
    $finish;
  end

endmodule
