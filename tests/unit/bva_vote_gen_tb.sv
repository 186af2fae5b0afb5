`timescale 1ns / 1ps

module bva_vote_gen_tb;
  import bva_pkg::*;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            start = 1'b0;
  logic            run = 1'b0;
  logic            stop = 1'b0;
  logic            half = 1'b0;
  logic            invert = 1'b0;
  logic [8:0]      edge_count = '0;
  logic            edge_rd_en;
  logic [8:0]      edge_rd_addr;
  logic [31:0]     edge_rd_data;
  logic            idle;
  logic            fetched_all;
  logic [3:0]      bank_valid;
  logic [3:0][8:0] bank_word;
  logic [3:0]      bank_half;

  bva_vote_gen dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .run          (run),
    .stop         (stop),
    .half         (half),
    .invert       (invert),
    .edge_count   (edge_count),
    .edge_rd_en   (edge_rd_en),
    .edge_rd_addr (edge_rd_addr),
    .edge_rd_data (edge_rd_data),
    .idle         (idle),
    .fetched_all  (fetched_all),
    .bank_valid   (bank_valid),
    .bank_word    (bank_word),
    .bank_half    (bank_half)
  );

  always #6.6665 clk = ~clk;

  int side = 64;
  int errors = 0;
  int cycle = 0;

  logic [31:0] edge_list [512];
  int          expected [64][64];
  int          counted [64][64];
  int          votes = 0;
  int          edge_reads = 0;
  int          tile_cycles = 0;

  // edge ram: data two cycles after the address, held until the next read
  logic [31:0] read_delay;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_delay <= edge_rd_en ? edge_list[edge_rd_addr] : 32'hdeadbeef;
    edge_rd_data <= read_delay;
    if (edge_rd_en) begin
      edge_reads++;
      if (edge_rd_addr[8] != half || 9'(edge_rd_addr[7:0]) >= edge_count) begin
        $display("edge read at %0d with %0d words written", edge_rd_addr, edge_count);
        errors++;
      end
    end
  end

  // the banks take one vote a cycle from each queue
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_valid[b]) begin
        int x;
        int y;
        x = 4 * int'(bank_word[b][3:0]) + 2 * int'(bank_half[b]) + b % 2;
        y = 2 * int'(bank_word[b][8:4]) + b / 2;
        counted[y][x]++;
        votes++;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_fill_check
    always @(posedge clk) begin
      if (dut.g_queue[b].u_queue.fill > 3'(QUEUE_DEPTH)) begin
        $display("queue %0d holds %0d votes", b, dut.g_queue[b].u_queue.fill);
        errors++;
      end
    end
  end

  function automatic logic [31:0] edge_word(int x, int y, int hx, int hy);
    return {10'(hy), 10'(hx), 6'(y), 6'(x)};
  endfunction

  task automatic cast(logic [31:0] word, bit inv);
    int x;
    int y;
    int dx;
    int dy;
    int major;
    int minor;
    int s;
    int u;
    int e;
    bit major_x;
    x = int'(word[5:0]);
    y = int'(word[11:6]);
    dx = -int'(signed'(word[21:12]));
    dy = -int'(signed'(word[31:22]));
    if (inv) begin
      dx = -dx;
      dy = -dy;
    end
    major_x = (dx < 0 ? -dx : dx) >= (dy < 0 ? -dy : dy);
    major = major_x ? dx : dy;
    minor = major_x ? dy : dx;
    s = major < 0 ? -1 : 1;
    u = minor < 0 ? -1 : 1;
    if (major < 0) major = -major;
    if (minor < 0) minor = -minor;
    e = 0;
    for (int k = 1; k <= 32; k++) begin
      if (major_x) x += s;
      else y += s;
      e += minor;
      if (2 * e >= major) begin
        if (major_x) y += u;
        else x += u;
        e -= major;
      end
      if (x >= 0 && x < side && y >= 0 && y < side) begin
        expected[y][x]++;
      end
    end
  endtask

  task automatic clear_counts();
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        expected[y][x] = 0;
        counted[y][x] = 0;
      end
    end
    votes = 0;
    edge_reads = 0;
  endtask

  task automatic compare(string name);
    int wrong = 0;
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        if (counted[y][x] != expected[y][x]) begin
          if (wrong < 5) begin
            $display("%s: (%0d, %0d) got %0d votes, expected %0d", name, x, y, counted[y][x], expected[y][x]);
          end
          wrong++;
        end
      end
    end
    errors += wrong;
  endtask

  // one tile: points written every spacing cycles, optionally stopped after some cycles
  task automatic run_tile(string name, int points, int spacing, int stop_after);
    int cycles = 0;
    int first;
    for (int i = 0; i < points; i++) begin
      if (stop_after < 0) begin
        cast(edge_list[{half, 8'(i)}], invert);
      end
    end
    edge_count = '0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    run = 1'b1;
    first = cycle;
    fork
      begin
        for (int i = 0; i < points; i++) begin
          repeat (spacing) @(negedge clk);
          edge_count = 9'(i + 1);
        end
      end
      begin
        if (stop_after >= 0) begin
          repeat (stop_after) @(negedge clk);
          stop = 1'b1;
        end
      end
    join
    @(negedge clk);
    while (!(idle && (stop || fetched_all)) && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    run = 1'b0;
    repeat (3) @(negedge clk);
    if (stop_after < 0) begin
      compare(name);
      if (edge_reads != points) begin
        $display("%s: %0d edge reads for %0d points", name, edge_reads, points);
        errors++;
      end
    end
    if (!idle) begin
      $display("%s: not idle", name);
      errors++;
    end
    tile_cycles = cycle - first;
    $display("%s: %0d points, %0d votes, %0d cycles", name, points, votes, tile_cycles);
    stop = 1'b0;
    clear_counts();
  endtask

  initial begin
    clear_counts();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // random gradients over the whole field, both halves and both directions
    for (int t = 0; t < 8; t++) begin
      half = t % 2;
      invert = t % 4 >= 2;
      for (int i = 0; i < 256; i++) begin
        edge_list[{half, 8'(i)}] = edge_word($urandom_range(63), $urandom_range(63), int'($urandom_range(1023)) - 512, int'($urandom_range(1023)) - 512);
      end
      run_tile($sformatf("random %0d", t), 256, 0, -1);
    end

    // small and axis-aligned gradients, where the rounding of e decides
    half = 1'b0;
    invert = 1'b0;
    for (int i = 0; i < 256; i++) begin
      int hx;
      int hy;
      hx = int'($urandom_range(6)) - 3;
      hy = int'($urandom_range(6)) - 3;
      if (i % 4 == 1) hx = 0;
      if (i % 4 == 2) hy = 0;
      if (i % 8 == 3) hy = hx;
      if (i % 8 == 7) hy = -hx;
      edge_list[i] = edge_word($urandom_range(63), $urandom_range(63), hx, hy);
    end
    run_tile("small", 256, 0, -1);

    // points arriving slowly, one lane at a time
    for (int i = 0; i < 40; i++) begin
      edge_list[i] = edge_word(10 + i, 50 - i, int'($urandom_range(1000)) - 500, int'($urandom_range(1000)) - 500);
    end
    run_tile("slow", 40, 37, -1);

    // all four lanes on one counter every cycle, so that the queue of bank 0 stalls the lanes
    for (int i = 0; i < 64; i++) begin
      edge_list[i] = edge_word(60 - i % 4, 30, 200, 0);
    end
    // the banks alternate along x, and a queue that took four votes has room again only after four cycles,
    // so every two steps take five cycles: 16 groups of 32 steps take 1,280 cycles
    run_tile("one bank", 64, 0, -1);
    if (tile_cycles < 1280 || tile_cycles > 1300) begin
      $display("one bank: %0d cycles, expected 1,280 and the pipeline", tile_cycles);
      errors++;
    end

    run_tile("empty", 0, 0, -1);

    // stopped in the middle and right at the start
    run_tile("stopped", 200, 1, 100);
    run_tile("stopped early", 200, 0, 0);

    // after a stop the next tile counts in full
    for (int i = 0; i < 100; i++) begin
      edge_list[i] = edge_word($urandom_range(63), $urandom_range(63), int'($urandom_range(1023)) - 512, int'($urandom_range(1023)) - 512);
    end
    run_tile("after stop", 100, 0, -1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
