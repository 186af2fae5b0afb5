`timescale 1ns / 1ps

module scan_pattern_tb;

  localparam int CHAINS = 8;

  localparam logic [3:0] KIND_SHIFT = 4'd0;
  localparam logic [3:0] KIND_CAPTURE_CORE = 4'd1;
  localparam logic [3:0] KIND_CAPTURE_LINK = 4'd2;
  localparam logic [3:0] KIND_RESET_CORE = 4'd3;
  localparam logic [3:0] KIND_RESET_LINK = 4'd4;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic [16:0] s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  // pattern counts, chain lengths, port order and SRAM settings of this run
  `include "scan_pattern_setup.svh"

  // shift words: compare mask [23:16], expected scan_out [15:8], scan_in [7:0]
  logic [23:0]          shift_word [(PATTERNS + 1) * SHIFT_CYCLES];
  logic [INPUTS-1:0]    pattern_inputs [PATTERNS];
  logic [2*OUTPUTS-1:0] pattern_outputs [PATTERNS];
  logic [31:0]          pattern_info [PATTERNS];

  int unsigned compared = 0;
  int unsigned mismatches = 0;
  int unsigned failed = 0;
  int unsigned simulated = 0;
  int unsigned pattern_mismatches = 0;
  string       first_failure;

  bva dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  task automatic note_mismatch(input string where);
    if (pattern_mismatches == 0) begin
      first_failure = where;
    end
    pattern_mismatches++;
    mismatches++;
  endtask

  task automatic strobe_chains(input int cycle, input logic [23:0] word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (word[16 + chain]) begin
        compared++;
        if (scan_out[chain] !== word[8 + chain]) begin
          note_mismatch($sformatf("chain %0d flop %0d expected %b got %b", chain,
                                  CHAIN_LENGTH[chain] - 1 - cycle, word[8 + chain], scan_out[chain]));
        end
      end
    end
  endtask

  task automatic strobe_outputs(input int pattern);
    logic [OUTPUTS-1:0] value;
    logic [OUTPUTS-1:0] expected;
    logic [OUTPUTS-1:0] mask;
    value = sample_outputs();
    {mask, expected} = pattern_outputs[pattern];
    for (int index = 0; index < OUTPUTS; index++) begin
      if (mask[index]) begin
        compared++;
        if (value[index] !== expected[index]) begin
          note_mismatch($sformatf("output %s expected %b got %b", OUTPUT_NAME[index],
                                  expected[index], value[index]));
        end
      end
    end
  endtask

  task automatic close_pattern(input int pattern);
    simulated++;
    if (pattern_mismatches != 0) begin
      failed++;
      $display("scan patterns: pattern %0d fails, %0d mismatches, first at %s",
               pattern_info[pattern][31:4], pattern_mismatches, first_failure);
    end
    pattern_mismatches = 0;
  endtask

  // tester cycle of 40 ns: inputs at 0, strobe at 15, clock pulse from 20 to 30
  initial begin
    logic [23:0] word;

    $readmemh("scan_pattern_shift.hex", shift_word);
    $readmemh("scan_pattern_inputs.hex", pattern_inputs);
    $readmemh("scan_pattern_outputs.hex", pattern_outputs);
    $readmemh("scan_pattern_info.hex", pattern_info);

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin

      // unload of the previous pattern, load of this one
      if (pattern < PATTERNS) begin
        apply_inputs(pattern_inputs[pattern]);
      end
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        word = shift_word[pattern * SHIFT_CYCLES + cycle];
        scan_in = word[7:0];
        #15 strobe_chains(cycle, word);
        #5 {clk_core, clk_link} = 2'b11;
        #10 {clk_core, clk_link} = 2'b00;
        #10;
      end
      scan_in = '0;
      if (pattern > 0) begin
        close_pattern(pattern - 1);
        if (STOP_AT_FAIL && failed != 0) begin
          break;
        end
      end
      if (pattern == PATTERNS) begin
        break;
      end

      // outputs with scan_en low
      scan_en = 1'b0;
      #15 strobe_outputs(pattern);
      #25;

      // capture or reset
      case (pattern_info[pattern][3:0])
        KIND_CAPTURE_CORE: begin
          #20 clk_core = 1'b1;
          #10 clk_core = 1'b0;
          #10;
        end
        KIND_CAPTURE_LINK: begin
          #20 clk_link = 1'b1;
          #10 clk_link = 1'b0;
          #10;
        end
        KIND_RESET_CORE: begin
          rst_core_n = 1'b0;
          #40 rst_core_n = 1'b1;
        end
        KIND_RESET_LINK: begin
          rst_link_n = 1'b0;
          #40 rst_link_n = 1'b1;
        end
        default: #40;
      endcase

      scan_en = 1'b1;
      #40;
    end

    $display("scan patterns: %0d patterns, %0d bits compared, %0d mismatches, %0d patterns failed",
             simulated, compared, mismatches, failed);
    if (failed != 0) begin
      $error("scan patterns: %0d of %0d patterns failed", failed, simulated);
    end
    $finish;
  end

endmodule
