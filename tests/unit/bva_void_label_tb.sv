`timescale 1ns/1ps

module bva_void_label_tb;

  localparam int TILES = 600;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        segment_busy = 1'b0;
  logic        done;
  logic        word_valid = 1'b0;
  logic [3:0]  word_candidate = '0;
  logic [3:0]  word_seed = '0;
  logic        word_taken;
  logic [6:0]  void_count;
  logic [11:0] total_area;
  logic [11:0] largest_area;
  logic        label_overflow;

  always #6.6665 clk = ~clk;

  bva_void_label dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .segment_busy   (segment_busy),
    .done           (done),
    .word_valid     (word_valid),
    .word_candidate (word_candidate),
    .word_seed      (word_seed),
    .word_taken     (word_taken),
    .void_count     (void_count),
    .total_area     (total_area),
    .largest_area   (largest_area),
    .label_overflow (label_overflow)
  );

  // loop bounds held in variables, so that the simulator does not unroll the loops
  int size = 64;

  int cand [64][64];
  int seed [64][64];
  int mark [64][64];
  int reached [64][64];
  int stack_x [4096];
  int stack_y [4096];
  int region_area [4097];
  int region_pixels [4097];
  int region_seeded [4097];

  int expected_count;
  int expected_total;
  int expected_largest;
  int expected_overflow;
  int expected_enclosing;

  int errors = 0;
  int checked_tiles = 0;
  int overflow_tiles = 0;
  int enclosing_voids = 0;
  int saturated_tiles = 0;
  int outstanding = 0;

  // expected results from the specification's rules
  task automatic reference();
    int regions;
    int labels;
    int total;
    int largest;
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        mark[y][x] = 0;
        reached[y][x] = 0;
      end
    end

    labels = 0;
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        if (cand[y][x] != 0) begin
          int seen;
          seen = 0;
          if (x > 0 && cand[y][x - 1] != 0) seen = 1;
          if (x > 0 && y > 0 && cand[y - 1][x - 1] != 0) seen = 1;
          if (y > 0 && cand[y - 1][x] != 0) seen = 1;
          if (x < 63 && y > 0 && cand[y - 1][x + 1] != 0) seen = 1;
          if (seen == 0) labels++;
        end
      end
    end
    expected_overflow = (labels > 64) ? 1 : 0;

    // regions of the whole tile
    regions = 0;
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        if (cand[y][x] != 0 && mark[y][x] == 0) begin
          int top;
          regions++;
          region_area[regions] = 0;
          region_pixels[regions] = 0;
          region_seeded[regions] = 0;
          top = 1;
          stack_x[0] = x;
          stack_y[0] = y;
          mark[y][x] = regions;
          while (top > 0) begin
            int px;
            int py;
            top--;
            px = stack_x[top];
            py = stack_y[top];
            region_pixels[regions]++;
            if (seed[py][px] != 0) region_seeded[regions] = 1;
            for (int ny = py - 1; ny <= py + 1; ny++) begin
              for (int nx = px - 1; nx <= px + 1; nx++) begin
                if (nx >= 0 && nx < 64 && ny >= 0 && ny < 64) begin
                  if (cand[ny][nx] != 0 && mark[ny][nx] == 0) begin
                    mark[ny][nx] = regions;
                    stack_x[top] = nx;
                    stack_y[top] = ny;
                    top++;
                  end
                end
              end
            end
          end
        end
      end
    end

    // row spans: after row y, each region of rows 0 to y that reaches row y adds its span in row y
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        if (cand[y][x] != 0 && reached[y][x] != y + 1) begin
          int top;
          int first;
          int last;
          top = 1;
          first = x;
          last = x;
          stack_x[0] = x;
          stack_y[0] = y;
          reached[y][x] = y + 1;
          while (top > 0) begin
            int px;
            int py;
            top--;
            px = stack_x[top];
            py = stack_y[top];
            if (py == y && px < first) first = px;
            if (py == y && px > last) last = px;
            for (int ny = py - 1; ny <= py + 1; ny++) begin
              for (int nx = px - 1; nx <= px + 1; nx++) begin
                if (nx >= 0 && nx < 64 && ny >= 0 && ny <= y) begin
                  if (cand[ny][nx] != 0 && reached[ny][nx] != y + 1) begin
                    reached[ny][nx] = y + 1;
                    stack_x[top] = nx;
                    stack_y[top] = ny;
                    top++;
                  end
                end
              end
            end
          end
          region_area[mark[y][x]] += last - first + 1;
        end
      end
    end

    // the unit saturates its areas at 4095
    expected_count = 0;
    expected_enclosing = 0;
    total = 0;
    largest = 0;
    for (int v = 1; v <= regions; v++) begin
      if (region_seeded[v] != 0) begin
        expected_count++;
        total += region_area[v];
        if (region_area[v] > largest) largest = region_area[v];
        if (region_area[v] > region_pixels[v]) expected_enclosing++;
      end
    end
    expected_total = (total > 4095) ? 4095 : total;
    expected_largest = (largest > 4095) ? 4095 : largest;
  endtask

  // shapes
  task automatic draw_ring(input int cx, input int cy, input int inner, input int outer, input int open);
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        int d2;
        int keep;
        d2 = (x - cx) ** 2 + (y - cy) ** 2;
        case (open)
          1: keep = (y >= cy) ? 1 : 0;
          2: keep = (y <= cy) ? 1 : 0;
          3: keep = (x >= cx) ? 1 : 0;
          4: keep = (x <= cx) ? 1 : 0;
          default: keep = 1;
        endcase
        if (keep != 0 && d2 >= inner * inner && d2 <= outer * outer) cand[y][x] = 1;
      end
    end
  endtask

  task automatic draw_comb(input int x0, input int x1, input int y0, input int y1, input int pitch, input int up);
    int bar;
    bar = (up != 0) ? y1 : y0;
    for (int y = y0; y <= y1; y++) begin
      for (int x = x0; x <= x1; x++) begin
        if (y >= 0 && y < 64 && x >= 0 && x < 64) begin
          if (y == bar || (x - x0) % pitch == 0) cand[y][x] = 1;
        end
      end
    end
  endtask

  task automatic draw_spiral(input int x0, input int y0, input int width, input int turns);
    int left;
    int right;
    int top;
    int bottom;
    left = x0;
    right = x0 + width;
    top = y0;
    bottom = y0 + width;
    for (int t = 0; t < turns && left < right && top < bottom; t++) begin
      for (int x = left; x <= right; x++) if (x < 64 && top < 64) cand[top][x] = 1;
      for (int y = top; y <= bottom; y++) if (y < 64 && right < 64) cand[y][right] = 1;
      for (int x = left; x <= right; x++) if (x < 64 && bottom < 64) cand[bottom][x] = 1;
      for (int y = top + 2; y <= bottom; y++) if (y < 64 && left < 64) cand[y][left] = 1;
      left += 2;
      right -= 2;
      top += 2;
      bottom -= 2;
      if (left < 64 && top < 64) cand[top][left - 1] = 1;
    end
  endtask

  task automatic make_map(input int kind);
    int shapes;
    int density;
    int seed_rate;
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        cand[y][x] = 0;
        seed[y][x] = 0;
      end
    end
    case (kind)
      // concentric rings, joined by a spoke or apart, which go past 4095 in total or in one void
      0: begin
        int cx;
        int cy;
        cx = $urandom_range(28, 35);
        cy = $urandom_range(28, 35);
        for (int r = 31; r > 1; r -= $urandom_range(2, 4)) draw_ring(cx, cy, r, r, 0);
        if ($urandom_range(0, 1) == 0)
          for (int y = cy; y < 64; y++) cand[y][cx] = 1;
      end
      // noise within a disc
      1: begin
        int cx;
        int cy;
        int r;
        cx = $urandom_range(0, 63);
        cy = $urandom_range(0, 63);
        r = $urandom_range(4, 40);
        density = $urandom_range(2, 40);
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++)
            if ((x - cx) ** 2 + (y - cy) ** 2 <= r * r && $urandom_range(0, 99) < density) cand[y][x] = 1;
      end
      // shapes with a little noise
      default: begin
        shapes = $urandom_range(1, 6);
        for (int s = 0; s < shapes; s++) begin
          int cx;
          int cy;
          int r;
          cx = $urandom_range(0, 63);
          cy = $urandom_range(0, 63);
          r = $urandom_range(1, 24);
          case ($urandom_range(0, 5))
            0: draw_ring(cx, cy, 0, r, 0);
            1: draw_ring(cx, cy, r - $urandom_range(0, 3), r, 0);
            2: draw_ring(cx, cy, r - $urandom_range(0, 3), r, $urandom_range(1, 4));
            3: draw_comb(cx - r, cx + r, cy - r / 2, cy + r / 2, $urandom_range(2, 5), $urandom_range(0, 1));
            4: draw_spiral(cx / 2, cy / 2, 2 * r + 4, $urandom_range(1, 8));
            default: begin
              for (int y = cy; y < cy + r && y < 64; y++)
                for (int x = cx; x < cx + 3 && x < 64; x++) cand[y][x] = 1;
            end
          endcase
        end
        density = $urandom_range(0, 3);
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++)
            if ($urandom_range(0, 99) < density) cand[y][x] = 1;
      end
    endcase
    seed_rate = ($urandom_range(0, 2) == 0) ? 100 : $urandom_range(1, 20);
    for (int y = 0; y < size; y++)
      for (int x = 0; x < size; x++)
        if (cand[y][x] != 0 && $urandom_range(0, 99) < seed_rate) seed[y][x] = 1;
  endtask

  // words leave as the segmenter sends them, a row only when the queue has room for it
  // done is a one-cycle pulse, so it is held until the next start
  logic finished = 1'b0;

  always @(posedge clk) begin
    outstanding <= outstanding + (word_valid ? 1 : 0) - (word_taken ? 1 : 0);
    if (start) begin
      finished <= 1'b0;
    end else if (done) begin
      finished <= 1'b1;
    end
  end

  task automatic send_row(input int y);
    while (outstanding > 16) @(negedge clk);
    for (int w = 0; w < 16; w++) begin
      word_valid = 1'b1;
      for (int i = 0; i < 4; i++) begin
        word_candidate[i] = (y < 64 && cand[y][4 * w + i] != 0) ? 1'b1 : 1'b0;
        word_seed[i] = (y < 64 && seed[y][4 * w + i] != 0) ? 1'b1 : 1'b0;
      end
      @(negedge clk);
    end
    word_valid = 1'b0;
    word_candidate = 4'($urandom);
    word_seed = 4'($urandom);
    repeat ($urandom_range(0, 6)) @(negedge clk);
  endtask

  task automatic run_tile(input int kind);
    int first_row;
    int last_row;
    int waited;
    make_map(kind);
    reference();
    first_row = 0;
    last_row = 63;
    while (first_row < 63) begin
      int empty;
      empty = 1;
      for (int x = 0; x < size; x++) if (cand[first_row][x] != 0) empty = 0;
      if (empty == 0) break;
      first_row++;
    end
    if ($urandom_range(0, 1) == 0) first_row = 0;

    @(negedge clk);
    start = 1'b1;
    segment_busy = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(0, 20)) @(negedge clk);
    for (int y = first_row; y <= last_row + 1; y++) send_row(y);
    repeat ($urandom_range(0, 30)) @(negedge clk);
    segment_busy = 1'b0;
    waited = 0;
    while (!finished && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (!finished) begin
      $display("ERROR: tile of kind %0d never finished", kind);
      errors++;
    end
    if (label_overflow !== 1'(expected_overflow)) begin
      $display("ERROR: kind %0d label_overflow %0d want %0d", kind, label_overflow, expected_overflow);
      errors++;
    end else if (expected_overflow != 0) begin
      overflow_tiles++;
    end else begin
      checked_tiles++;
      enclosing_voids += expected_enclosing;
      if (expected_total == 4095) saturated_tiles++;
      if (void_count !== 7'(expected_count) || total_area !== 12'(expected_total)
          || largest_area !== 12'(expected_largest)) begin
        $display("ERROR: kind %0d got %0d voids, total %0d, largest %0d, want %0d, %0d, %0d", kind,
                 void_count, total_area, largest_area, expected_count, expected_total, expected_largest);
        errors++;
      end
    end
    @(negedge clk);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      run_tile(k % 8);
    end
    $display("tiles %0d checked %0d overflow %0d voids larger than their candidates %0d saturated totals %0d",
             TILES, checked_tiles, overflow_tiles, enclosing_voids, saturated_tiles);
    if (errors == 0 && checked_tiles > TILES / 2 && overflow_tiles > 0 && enclosing_voids > 0 && saturated_tiles > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(13.333 * 4000000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
