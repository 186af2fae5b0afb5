`timescale 1ns / 1ps

module bva_peak_finder_tb;
  import bva_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             evaluate = 1'b1;
  logic             scan_valid;
  logic [8:0]       scan_word;
  logic [3:0][31:0] scan_data;
  logic             busy;
  logic [5:0]       center_x;
  logic [5:0]       center_y;

  bva_peak_finder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .evaluate   (evaluate),
    .scan_valid (scan_valid),
    .scan_word  (scan_word),
    .scan_data  (scan_data),
    .busy       (busy),
    .center_x   (center_x),
    .center_y   (center_y)
  );

  always #6.666 clk = ~clk;

  int counters [64][64];
  int side = 64;
  int errors = 0;
  int expected_word = 0;
  int scan_cycles = 0;

  // bank model: word {y[5:1], x[5:2]} of bank {y[0], x[0]}, counter x[1], data two cycles after the address
  logic [3:0][31:0] word_data;
  logic [3:0][31:0] word_delay;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        int x;
        int y;
        x = 4 * scan_word[3:0] + 2 * h + b % 2;
        y = 2 * scan_word[8:4] + b / 2;
        word_data[b][16 * h +: 16] = 16'(counters[y][x]);
      end
    end
  end

  always @(posedge clk) begin
    if (scan_valid) begin
      word_delay <= word_data;
      if (32'(scan_word) != expected_word) begin
        $display("scan word %0d, expected %0d", scan_word, expected_word);
        errors++;
      end
      expected_word++;
      scan_cycles++;
    end
    scan_data <= word_delay;
  end

  function automatic int score(int y, int x);
    int sum = 0;
    for (int dy = -1; dy <= 1; dy++) begin
      for (int dx = -1; dx <= 1; dx++) begin
        if (y + dy >= 0 && y + dy < side && x + dx >= 0 && x + dx < side) begin
          sum += counters[y + dy][x + dx];
        end
      end
    end
    return sum;
  endfunction

  task automatic run_scan(input string name);
    int best = -1;
    int best_x = 0;
    int best_y = 0;
    int cycles = 0;
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        if (score(y, x) > best) begin
          best = score(y, x);
          best_x = x;
          best_y = y;
        end
      end
    end
    expected_word = 0;
    scan_cycles = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (busy && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    if (scan_cycles != 512) begin
      $display("%s: %0d scan reads", name, scan_cycles);
      errors++;
    end
    if (evaluate && (32'(center_x) != best_x || 32'(center_y) != best_y)) begin
      $display("%s: centre (%0d, %0d), expected (%0d, %0d) with score %0d", name, center_x, center_y, best_x, best_y, best);
      errors++;
    end
    if (!evaluate && (center_x != 6'd0 || center_y != 6'd0)) begin
      $display("%s: centre (%0d, %0d) after a clear pass", name, center_x, center_y);
      errors++;
    end
    $display("%s: centre (%0d, %0d) score %0d after %0d cycles", name, center_x, center_y, best, cycles + 1);
  endtask

  task automatic clear_counters();
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        counters[y][x] = 0;
      end
    end
  endtask

  task automatic ring(int cx, int cy, int radius, int points);
    for (int k = 0; k < points; k++) begin
      int x;
      int y;
      x = cx + $urandom_range(2 * radius) - radius;
      y = cy + $urandom_range(2 * radius) - radius;
      if (x >= 0 && x < side && y >= 0 && y < side && counters[y][x] < 256) begin
        counters[y][x]++;
      end
    end
  endtask

  initial begin
    scan_data = '0;
    word_delay = '0;
    clear_counters();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // a clear pass reads garbage and keeps the reset centre
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        counters[y][x] = $urandom_range(255);
      end
    end
    evaluate = 1'b0;
    run_scan("clear pass");
    evaluate = 1'b1;

    clear_counters();
    run_scan("all zero");

    // single counters at the corners and edges
    clear_counters();
    counters[0][0] = 1;
    run_scan("corner 0 0");
    clear_counters();
    counters[63][63] = 5;
    run_scan("corner 63 63");
    clear_counters();
    counters[0][63] = 7;
    run_scan("corner 0 63");
    clear_counters();
    counters[63][0] = 2;
    run_scan("corner 63 0");
    clear_counters();
    counters[31][3] = 256;
    counters[31][4] = 256;
    run_scan("group border");

    // equal sums in rows 2p - 1 and 2p, the later column in the earlier row wins
    clear_counters();
    counters[10][50] = 9;
    counters[11][2] = 9;
    run_scan("tie across rows");
    clear_counters();
    counters[12][40] = 3;
    counters[12][44] = 3;
    run_scan("tie in a row");

    // the largest possible sum
    clear_counters();
    for (int y = 20; y < 23; y++) begin
      for (int x = 40; x < 43; x++) begin
        counters[y][x] = 256;
      end
    end
    run_scan("full window");

    for (int t = 0; t < 12; t++) begin
      clear_counters();
      ring($urandom_range(63), $urandom_range(63), $urandom_range(20) + 1, 100 + $urandom_range(3000));
      run_scan($sformatf("random %0d", t));
    end

    for (int t = 0; t < 4; t++) begin
      clear_counters();
      for (int y = 0; y < side; y++) begin
        for (int x = 0; x < side; x++) begin
          counters[y][x] = ($urandom_range(99) < 3) ? 1 : 0;
        end
      end
      run_scan($sformatf("sparse %0d", t));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
