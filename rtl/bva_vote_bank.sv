module bva_vote_bank
  import bva_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vote_valid,
  input  logic [8:0]  vote_word,
  input  logic        vote_half,
  input  logic        scan_valid,
  input  logic [8:0]  scan_word,
  output logic [31:0] scan_data,
  output logic        busy,
  output logic        ram_p0_en,
  output logic        ram_p0_we,
  output logic [3:0]  ram_p0_wmask,
  output logic [8:0]  ram_p0_addr,
  output logic [31:0] ram_p0_wdata,
  output logic        ram_p1_en,
  output logic [8:0]  ram_p1_addr,
  input  logic [31:0] ram_p1_rdata
);

  // issue: the address goes to port 1 in the cycle the vote leaves its queue
  assign ram_p1_en = vote_valid | scan_valid;
  assign ram_p1_addr = scan_valid ? scan_word : vote_word;
  assign scan_data = ram_p1_rdata;

  // read stage, the macro reads at the falling edge
  logic       read_vote;
  logic       read_clear;
  logic [8:0] read_word;
  logic       read_half;

  // capture stage, read data in the wrapper's register
  logic       capture_vote;
  logic       capture_clear;
  logic [8:0] capture_word;
  logic       capture_half;
  logic       forward_write;
  logic       forward_written;

  // write stage, word in port 0's input register
  logic        write_vote;
  logic [8:0]  write_word;
  logic [31:0] write_data;

  // written stage, word written at the last falling edge
  logic [31:0] written_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_vote <= 1'b0;
      read_clear <= 1'b0;
      capture_vote <= 1'b0;
      capture_clear <= 1'b0;
      write_vote <= 1'b0;
    end else begin
      read_vote <= vote_valid & ~scan_valid;
      read_clear <= scan_valid;
      capture_vote <= read_vote;
      capture_clear <= read_clear;
      write_vote <= capture_vote;
    end
  end

  // forwarding
  // a read misses the writes of the two votes ahead, so their words are compared one cycle early and taken newest first
  always_ff @(posedge clk) begin
    read_word <= ram_p1_addr;
    read_half <= vote_half;
    capture_word <= read_word;
    capture_half <= read_half;
    forward_write <= capture_vote & (capture_word == read_word);
    forward_written <= write_vote & (write_word == read_word);
  end

  // compare, increment and forward mux
  // these follow the wrapper's read register within the cycle, as port 0 registers the word at its end
  logic [31:0] base;
  logic [31:0] counted;

  always_comb begin
    if (forward_write) begin
      base = write_data;
    end else if (forward_written) begin
      base = written_data;
    end else begin
      base = ram_p1_rdata;
    end
    counted = base;
    if (capture_half) begin
      counted[31:16] = base[31:16] + 16'd1;
    end else begin
      counted[15:0] = base[15:0] + 16'd1;
    end
  end

  assign ram_p0_en = capture_vote | capture_clear;
  assign ram_p0_we = 1'b1;
  assign ram_p0_wmask = 4'b1111;
  assign ram_p0_addr = capture_word;
  assign ram_p0_wdata = capture_clear ? 32'd0 : counted;

  always_ff @(posedge clk) begin
    write_word <= capture_word;
    write_data <= counted;
    written_data <= write_data;
  end

  assign busy = read_vote | read_clear | capture_vote | capture_clear;

endmodule
