`timescale 1ns / 1ps

module bva_accum_tb;
  import bva_pkg::*;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  context_t [1:0] contexts;
  logic           edge_rd_en;
  logic [8:0]     edge_rd_addr;
  logic [31:0]    edge_rd_data;
  logic           center_valid;
  logic           center_ready = 1'b0;
  logic           center_half;
  logic           center_discard;
  logic [5:0]     center_x;
  logic [5:0]     center_y;

  logic           edge_we = 1'b0;
  logic [8:0]     edge_waddr = '0;
  logic [31:0]    edge_wdata = '0;
  logic [31:0]    edge_p0_rdata;

  bva_accum dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .contexts       (contexts),
    .edge_rd_en     (edge_rd_en),
    .edge_rd_addr   (edge_rd_addr),
    .edge_rd_data   (edge_rd_data),
    .center_valid   (center_valid),
    .center_ready   (center_ready),
    .center_half    (center_half),
    .center_discard (center_discard),
    .center_x       (center_x),
    .center_y       (center_y)
  );

  bva_sram #(
    .PORT0_READS (1'b0)
  ) u_edge_ram (
    .clk      (clk),
    .p0_en    (edge_we),
    .p0_we    (1'b1),
    .p0_wmask (4'b1111),
    .p0_addr  (edge_waddr),
    .p0_wdata (edge_wdata),
    .p0_rdata (edge_p0_rdata),
    .p1_en    (edge_rd_en),
    .p1_addr  (edge_rd_addr),
    .p1_rdata (edge_rd_data)
  );

  always #6.6665 clk = ~clk;

  localparam int TILES = 15;

  int side = 64;
  int errors = 0;
  int cycle = 0;

  // a copy with its clock gates held open must behave the same, cycle for cycle
  logic        open_edge_rd_en;
  logic [8:0]  open_edge_rd_addr;
  logic        open_center_valid;
  logic        open_center_half;
  logic        open_center_discard;
  logic [5:0]  open_center_x;
  logic [5:0]  open_center_y;

  bva_accum dut_open (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .contexts       (contexts),
    .edge_rd_en     (open_edge_rd_en),
    .edge_rd_addr   (open_edge_rd_addr),
    .edge_rd_data   (edge_rd_data),
    .center_valid   (open_center_valid),
    .center_ready   (center_ready),
    .center_half    (open_center_half),
    .center_discard (open_center_discard),
    .center_x       (open_center_x),
    .center_y       (open_center_y)
  );

  initial begin
    force dut_open.gen_enable = 1'b1;
    force dut_open.peak_enable = 1'b1;
  end

  int gate_errors = 0;

  always @(posedge clk) begin
    if (rst_n && gate_errors < 10) begin
      if (open_edge_rd_en != edge_rd_en || (edge_rd_en && open_edge_rd_addr != edge_rd_addr)) begin
        $display("cycle %0d: edge read differs with the clock gates open", cycle);
        gate_errors++;
        errors++;
      end
      if (open_center_valid != center_valid || (center_valid && {open_center_half, open_center_discard, open_center_x, open_center_y} != {center_half, center_discard, center_x, center_y})) begin
        $display("cycle %0d: centre differs with the clock gates open", cycle);
        gate_errors++;
        errors++;
      end
    end
  end

  // per tile: points, expected counters and centre
  logic [31:0] words [TILES][256];
  int          points [TILES];
  bit          invert [TILES];
  bit          cut [TILES];
  int          cut_after [TILES];
  int          spacing [TILES];
  int          counts [TILES][64][64];
  int          expect_x [TILES];
  int          expect_y [TILES];
  int          ready_delay [TILES];
  int          release_delay [TILES];
  int          tile_start [TILES];
  int          vote_start [TILES];
  bit          started [TILES];
  int          reads [TILES];

  int          produced = 0;
  int          finished = 0;
  int          scanned = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.vote_start && finished < TILES) begin
      vote_start[finished] <= cycle;
      if (!started[finished]) begin
        $display("tile %0d: votes start before its first beat", finished);
        errors++;
      end
    end
  end

  function automatic logic [31:0] edge_word(int x, int y, int hx, int hy);
    return {10'(hy), 10'(hx), 6'(y), 6'(x)};
  endfunction

  // votes of one point as the specification steps them
  task automatic cast(int t, logic [31:0] word, bit inv);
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
        counts[t][y][x]++;
      end
    end
  endtask

  function automatic int window(int t, int y, int x);
    int sum = 0;
    for (int dy = -1; dy <= 1; dy++) begin
      for (int dx = -1; dx <= 1; dx++) begin
        if (y + dy >= 0 && y + dy < side && x + dx >= 0 && x + dx < side) begin
          sum += counts[t][y + dy][x + dx];
        end
      end
    end
    return sum;
  endfunction

  task automatic expect_tile(int t);
    int best = -1;
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        counts[t][y][x] = 0;
      end
    end
    for (int i = 0; i < points[t]; i++) begin
      cast(t, words[t][i], invert[t]);
    end
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        if (window(t, y, x) > best) begin
          best = window(t, y, x);
          expect_x[t] = x;
          expect_y[t] = y;
        end
      end
    end
  endtask

  // a ball: rim points with the gradient pointing out, plus scattered points
  task automatic make_ball(int t, int count, int scatter);
    int cx;
    int cy;
    int r;
    cx = 16 + $urandom_range(31);
    cy = 16 + $urandom_range(31);
    r = 6 + $urandom_range(12);
    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      int hx;
      int hy;
      if (i % 8 < scatter) begin
        x = 1 + $urandom_range(61);
        y = 1 + $urandom_range(61);
        hx = int'($urandom_range(1020)) - 510;
        hy = int'($urandom_range(1020)) - 510;
      end else begin
        x = cx + int'($urandom_range(2 * r)) - r;
        y = cy + (i % 2 == 0 ? 1 : -1) * (r - (x > cx ? x - cx : cx - x) / 2);
        if (x < 1) x = 1;
        if (x > 62) x = 62;
        if (y < 1) y = 1;
        if (y > 62) y = 62;
        hx = (x - cx) * 8 + int'($urandom_range(16)) - 8;
        hy = (y - cy) * 8 + int'($urandom_range(16)) - 8;
        if (invert[t]) begin
          hx = -hx;
          hy = -hy;
        end
      end
      if (hx > 510) hx = 510;
      if (hx < -510) hx = -510;
      if (hy > 510) hy = 510;
      if (hy < -510) hy = -510;
      words[t][i] = edge_word(x, y, hx, hy);
    end
    points[t] = count;
  endtask

  // front end: one tile per half in turn, edge words written over the tile's period
  task automatic produce(int t);
    int h;
    h = t % 2;
    while (contexts[h].active) @(negedge clk);
    @(negedge clk);
    contexts[h].active = 1'b1;
    started[t] = 1'b1;
    contexts[h].complete = 1'b0;
    contexts[h].discard = 1'b0;
    contexts[h].edge_count = '0;
    contexts[h].cfg.invert = invert[t];
    tile_start[t] = cycle;
    for (int i = 0; i < points[t]; i++) begin
      if (cut[t] && i == cut_after[t]) begin
        contexts[h].discard = 1'b1;
        break;
      end
      repeat (spacing[t]) @(negedge clk);
      edge_we = 1'b1;
      edge_waddr = {1'(h), 8'(i)};
      edge_wdata = words[t][i];
      @(negedge clk);
      edge_we = 1'b0;
      contexts[h].edge_count = 9'(i + 1);
    end
    if (cut[t] && cut_after[t] >= points[t]) begin
      contexts[h].discard = 1'b1;
    end
    if (!cut[t]) begin
      repeat ($urandom_range(3)) @(negedge clk);
      contexts[h].complete = 1'b1;
    end
  endtask

  // edge reads stay within the written words of the tile in progress
  always @(posedge clk) begin
    if (rst_n && edge_rd_en) begin
      if (finished >= TILES) begin
        $display("edge read after the last tile");
        errors++;
      end else if (edge_rd_addr[8] != 1'(finished % 2) || 9'(edge_rd_addr[7:0]) >= contexts[finished % 2].edge_count) begin
        $display("tile %0d: edge read at %0d with %0d words written", finished, edge_rd_addr, contexts[finished % 2].edge_count);
        errors++;
      end else begin
        reads[finished]++;
      end
    end
  end

  // every counter read by the scan of a whole tile matches the votes
  logic       scan_seen;
  logic [8:0] scan_word_delay1;
  logic [8:0] scan_word_delay2;
  logic       scan_delay1;
  logic       scan_delay2;
  int         counter_errors = 0;

  always @(posedge clk) begin
    scan_delay1 <= dut.scan_valid;
    scan_delay2 <= scan_delay1;
    scan_word_delay1 <= dut.scan_word;
    scan_word_delay2 <= scan_word_delay1;
    if (scan_delay2 && dut.u_peak_finder.scoring && finished < TILES && !cut[finished]) begin
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < 2; j++) begin
          int x;
          int y;
          x = 4 * int'(scan_word_delay2[3:0]) + 2 * j + b % 2;
          y = 2 * int'(scan_word_delay2[8:4]) + b / 2;
          if (int'(dut.scan_data[b][16 * j +: 16]) != counts[finished][y][x]) begin
            if (counter_errors < 10) begin
              $display("tile %0d: counter (%0d, %0d) is %0d, expected %0d", finished, x, y, dut.scan_data[b][16 * j +: 16], counts[finished][y][x]);
            end
            counter_errors++;
            errors++;
          end
        end
      end
    end
  end

  // scan reads keep 3 cycles from vote issues on each side
  int last_issue = -100;
  int last_scan = -100;

  always @(posedge clk) begin
    if (rst_n) begin
      if (|dut.vote_valid) begin
        if (cycle - last_scan < 3) begin
          $display("vote issued %0d cycles after a scan read", cycle - last_scan);
          errors++;
        end
        last_issue <= cycle;
      end
      if (dut.scan_valid) begin
        if (cycle - last_issue < 3) begin
          $display("scan read %0d cycles after a vote issue", cycle - last_issue);
          errors++;
        end
        last_scan <= cycle;
      end
    end
  end

  function automatic int nonzero_words();
    int n = 0;
    for (int w = 0; w < 512; w++) begin
      if (dut.u_vote_ram0.u_macro.mem[w] != 0) n++;
      if (dut.u_vote_ram1.u_macro.mem[w] != 0) n++;
      if (dut.u_vote_ram2.u_macro.mem[w] != 0) n++;
      if (dut.u_vote_ram3.u_macro.mem[w] != 0) n++;
    end
    return n;
  endfunction

  // analysis: takes each centre after a delay, then releases the half
  task automatic consume(int t);
    int h;
    h = t % 2;
    while (!center_valid) @(negedge clk);
    repeat (ready_delay[t]) begin
      @(negedge clk);
      if (!center_valid) begin
        $display("tile %0d: center_valid fell before center_ready", t);
        errors++;
      end
    end
    if (32'(center_half) != h) begin
      $display("tile %0d: centre of half %0d", t, center_half);
      errors++;
    end
    if (center_discard != cut[t]) begin
      $display("tile %0d: center_discard %0d", t, center_discard);
      errors++;
    end
    if (!cut[t] && (32'(center_x) != expect_x[t] || 32'(center_y) != expect_y[t])) begin
      $display("tile %0d: centre (%0d, %0d), expected (%0d, %0d)", t, center_x, center_y, expect_x[t], expect_y[t]);
      errors++;
    end
    if (!cut[t] && reads[t] != points[t]) begin
      $display("tile %0d: %0d edge reads for %0d points", t, reads[t], points[t]);
      errors++;
    end
    if (nonzero_words() != 0) begin
      $display("tile %0d: %0d vote words not cleared", t, nonzero_words());
      errors++;
    end
    $display("tile %0d: %0d points, centre (%0d, %0d)%s, %0d cycles from its first beat, %0d from its first vote", t, points[t], center_x, center_y, cut[t] ? " discarded" : "", cycle - tile_start[t], cycle - vote_start[t]);
    center_ready = 1'b1;
    @(negedge clk);
    center_ready = 1'b0;
    finished++;
    fork
      begin
        repeat (release_delay[t]) @(negedge clk);
        contexts[h].active = 1'b0;
        contexts[h].complete = 1'b0;
        contexts[h].discard = 1'b0;
      end
    join_none
  endtask

  initial begin
    contexts = '0;
    for (int t = 0; t < TILES; t++) begin
      invert[t] = t % 5 == 3;
      cut[t] = 1'b0;
      spacing[t] = 0;
      ready_delay[t] = $urandom_range(4);
      release_delay[t] = 20 + $urandom_range(200);
      reads[t] = 0;
      started[t] = 1'b0;
    end

    // tile plan
    make_ball(0, 40, 1);
    make_ball(1, 192, 2);
    spacing[1] = 14;
    // the analysis holds half 1 while an empty tile passes in half 0
    release_delay[1] = 1500;
    make_ball(2, 0, 0);
    make_ball(3, 100, 1);
    cut[3] = 1'b1;
    cut_after[3] = 60;
    spacing[3] = 5;
    make_ball(4, 256, 3);
    // one point repeated, so that every lane votes the same counters a cycle apart
    for (int i = 0; i < 64; i++) begin
      words[5][i] = edge_word(30, 30, 200, 0);
    end
    points[5] = 64;
    make_ball(6, 192, 2);
    spacing[6] = 15;
    ready_delay[6] = 40;
    make_ball(7, 120, 8);
    cut[7] = 1'b1;
    cut_after[7] = 120;
    // diagonal points from one spot, so that the lanes meet in one bank
    for (int i = 0; i < 32; i++) begin
      words[8][i] = edge_word(40, 40, 100, 100);
    end
    points[8] = 32;
    make_ball(9, 200, 4);
    spacing[9] = 3;
    make_ball(10, 256, 0);
    make_ball(11, 5, 0);
    cut[11] = 1'b1;
    cut_after[11] = 0;
    spacing[11] = 50;
    make_ball(12, 192, 2);
    // gradients at the field's limits, and a zero gradient
    words[13][0] = edge_word(1, 1, 0, 0);
    words[13][1] = edge_word(62, 62, -512, 511);
    words[13][2] = edge_word(62, 1, 511, -512);
    words[13][3] = edge_word(1, 62, -512, -512);
    words[13][4] = edge_word(33, 33, 1, -1);
    words[13][5] = edge_word(20, 40, -1, 0);
    points[13] = 6;
    // points one pixel apart in fetch order, so that all four lanes vote one counter in the same cycle
    for (int i = 0; i < 64; i++) begin
      words[14][i] = edge_word(40 - i % 4, 30, 200, 0);
    end
    points[14] = 64;
    for (int t = 0; t < TILES; t++) begin
      expect_tile(t);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        for (int t = 0; t < TILES; t++) begin
          produce(t);
        end
      end
      begin
        for (int t = 0; t < TILES; t++) begin
          consume(t);
        end
      end
    join

    repeat (50) @(negedge clk);
    if (center_valid || edge_rd_en) begin
      $display("activity after the last tile");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog at cycle %0d, %0d tiles finished", cycle, finished);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
