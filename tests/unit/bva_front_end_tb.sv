`timescale 1ns / 1ps

module bva_front_end_tb;
  import bva_pkg::*;

  localparam int WATCHDOG_CYCLES = 400000;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_SHORT = 1;
  localparam int KIND_LONG = 2;
  localparam int KIND_CUT = 3;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  fifo_valid = 1'b0;
  logic                  fifo_ready;
  logic [FIFO_WIDTH-1:0] fifo_data = '0;
  logic [3:0]            tile_en;
  logic [1:0]            tile_owner;
  logic [8:0]            tile_addr;
  logic [3:0]            tile_mask;
  logic [31:0]           tile_data;
  logic                  edge_en;
  logic [8:0]            edge_addr;
  logic [31:0]           edge_data;
  context_t [1:0]        contexts;
  logic [1:0]            half_release = '0;

  bva_front_end dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fifo_valid   (fifo_valid),
    .fifo_ready   (fifo_ready),
    .fifo_data    (fifo_data),
    .tile_en      (tile_en),
    .tile_owner   (tile_owner),
    .tile_addr    (tile_addr),
    .tile_mask    (tile_mask),
    .tile_data    (tile_data),
    .edge_en      (edge_en),
    .edge_addr    (edge_addr),
    .edge_data    (edge_data),
    .contexts     (contexts),
    .half_release (half_release)
  );

  always #6.666 clk = ~clk;

  int errors = 0;
  // loop bounds in variables keep the simulators from unrolling the image loops
  int size = 64;
  int inner = 63;
  int words_per_ram = 512;
  int cycle = 0;

  // stream and expected tiles
  logic [FIFO_WIDTH-1:0] stream [$];
  int gap_percent = 0;
  int outliers = 1;

  typedef struct {
    int           kind;
    logic [15:0]  ball_id;
    cfg_t         cfg;
    int           pixels [64][64];
    int           edge_total;
    logic [31:0]  edges [256];
  } tile_t;

  tile_t expected [$];
  int    tile_half_of [$];
  cfg_t  model_cfg;
  int    next_half = 0;
  int    added = 0;

  // memories written by the unit
  logic [7:0] tile_bytes [4][512][4];
  bit         tile_written [4][512][4];
  logic [31:0] edge_words [512];

  function automatic logic [31:0] pixel_word(int raw, int dark, int gain);
    return {8'(gain), 10'(dark), 14'(raw)};
  endfunction

  function automatic int correct(logic [31:0] word);
    int raw = int'(word[13:0]);
    int dark = int'(word[23:14]);
    int gain = int'(word[31:24]);
    int difference = raw > dark ? raw - dark : 0;
    int value = (difference * gain) >>> 13;
    return value > 255 ? 255 : value;
  endfunction

  // a word that corrects to about the target, with the corner cases mixed in
  function automatic logic [31:0] word_for(int target);
    int gain = 64 + int'($urandom_range(191));
    int dark = int'($urandom_range(1023));
    int raw;
    int pick = int'($urandom_range(1999));
    if (pick < outliers) begin
      return pixel_word(int'($urandom_range(1023)) % (dark + 1), dark, gain);
    end
    if (pick < 2 * outliers) begin
      return pixel_word(16383, int'($urandom_range(63)), 255);
    end
    raw = dark + ((target << 13) + gain - 1) / gain + int'($urandom_range(15));
    if (raw > 16383) begin
      raw = 16383;
    end
    return pixel_word(raw, dark, gain);
  endfunction

  // reference edge points, written from the specification
  function automatic void reference_edges(ref tile_t t);
    int gx [64][64];
    int gy [64][64];
    int m [64][64];
    int count = 0;
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        gx[y][x] = 0;
        gy[y][x] = 0;
        m[y][x] = 0;
      end
    end
    for (int y = 1; y < inner; y++) begin
      for (int x = 1; x < inner; x++) begin
        gx[y][x] = (t.pixels[y-1][x+1] + 2 * t.pixels[y][x+1] + t.pixels[y+1][x+1])
                 - (t.pixels[y-1][x-1] + 2 * t.pixels[y][x-1] + t.pixels[y+1][x-1]);
        gy[y][x] = (t.pixels[y+1][x-1] + 2 * t.pixels[y+1][x] + t.pixels[y+1][x+1])
                 - (t.pixels[y-1][x-1] + 2 * t.pixels[y-1][x] + t.pixels[y-1][x+1]);
        m[y][x] = (gx[y][x] < 0 ? -gx[y][x] : gx[y][x]) + (gy[y][x] < 0 ? -gy[y][x] : gy[y][x]);
      end
    end
    for (int y = 1; y < inner; y++) begin
      for (int x = 1; x < inner; x++) begin
        int ax = gx[y][x] < 0 ? -gx[y][x] : gx[y][x];
        int ay = gy[y][x] < 0 ? -gy[y][x] : gy[y][x];
        int xa;
        int ya;
        int xb;
        int yb;
        if (5 * ay <= 2 * ax) begin
          xa = x - 1; ya = y; xb = x + 1; yb = y;
        end else if (5 * ax <= 2 * ay) begin
          xa = x; ya = y - 1; xb = x; yb = y + 1;
        end else if (gx[y][x] * gy[y][x] > 0) begin
          xa = x - 1; ya = y - 1; xb = x + 1; yb = y + 1;
        end else begin
          xa = x + 1; ya = y - 1; xb = x - 1; yb = y + 1;
        end
        if (m[y][x] >= int'(t.cfg.edge_threshold) && m[y][x] > m[ya][xa] && m[y][x] >= m[yb][xb]) begin
          if (count < 256) begin
            t.edges[count] = {10'(gy[y][x] >>> 1), 10'(gx[y][x] >>> 1), 6'(y), 6'(x)};
          end
          count++;
        end
      end
    end
    t.edge_total = count;
  endfunction

  // stream builders
  function automatic logic [FIFO_WIDTH-1:0] entry(logic last, logic [16:0] user, logic [63:0] data);
    return {1'b0, last, user, data};
  endfunction

  task automatic add_marker();
    stream.push_back({1'b1, {(FIFO_WIDTH - 1){1'b0}}});
  endtask

  task automatic add_config(input logic [7:0] addresses [], input logic [31:0] values [], input bit cut);
    cfg_t staged = model_cfg;
    for (int i = 0; i < addresses.size(); i++) begin
      logic last = (i == addresses.size() - 1) && !cut;
      stream.push_back(entry(last, {1'b1, 16'(i == 0 ? 16'hffff : 16'h0)}, {24'd0, addresses[i], values[i]}));
      case (addresses[i])
        REG_EDGE_THRESHOLD:  staged.edge_threshold = values[i][10:0];
        REG_INVERT:          staged.invert = values[i][0];
        REG_RADIUS_MIN:      staged.radius_min = values[i][4:0];
        REG_ACCEPT_FRACTION: staged.accept_fraction = values[i][7:0];
        REG_VOID_MARGIN:     staged.void_margin = values[i][2:0];
        REG_VOID_LOW:        staged.void_low = values[i][7:0];
        REG_VOID_HIGH:       staged.void_high = values[i][7:0];
        default:             ;
      endcase
    end
    if (cut) begin
      add_marker();
    end else begin
      model_cfg = staged;
    end
  endtask

  // image kinds: 0 ball, 1 noise, 2 stripes, 3 full contrast, 4 flat
  task automatic add_tile(input int image, input int kind, input int length);
    tile_t t;
    logic [31:0] words [64][64];
    int cx = 20 + int'($urandom_range(23));
    int cy = 20 + int'($urandom_range(23));
    int radius = 8 + int'($urandom_range(14));
    // a long packet cut after its 2,048th beat keeps its framing-error result
    t.kind = (kind == KIND_CUT && length > 2048) ? KIND_LONG : kind;
    t.ball_id = 16'($urandom);
    t.cfg = model_cfg;
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        int target;
        case (image)
          0: target = ((x - cx) * (x - cx) + (y - cy) * (y - cy) <= radius * radius ? 40 : 200)
                      + int'($urandom_range(3));
          1: target = int'($urandom_range(255));
          2: target = (y % 6) < 3 ? 30 : 220;
          3: target = x < 32 ? 0 : 255;
          default: target = 128;
        endcase
        words[y][x] = (image == 3) ? pixel_word(target == 0 ? 0 : 16383, 0, 255) : word_for(target);
        t.pixels[y][x] = correct(words[y][x]);
      end
    end
    reference_edges(t);
    $display("tile %0d: kind %0d, image %0d, %0d edge points", added, kind, image, t.edge_total);
    for (int k = 0; k < length; k++) begin
      logic last = (k == length - 1) && (kind != KIND_CUT);
      logic [63:0] data;
      if (k < 2048) begin
        data = {words[k / 32][2 * (k % 32) + 1], words[k / 32][2 * (k % 32)]};
      end else begin
        data = {$urandom, $urandom};
      end
      stream.push_back(entry(last, {1'b0, k == 0 ? t.ball_id : 16'($urandom)}, data));
    end
    if (kind == KIND_CUT) begin
      add_marker();
    end
    expected.push_back(t);
    tile_half_of.push_back(next_half);
    next_half = 1 - next_half;
    added++;
  endtask

  // driver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_valid && fifo_ready) begin
      void'(stream.pop_front());
    end
    #1;
    if (stream.size() > 0 && int'($urandom_range(99)) >= gap_percent) begin
      fifo_valid <= 1'b1;
      fifo_data <= stream[0];
    end else begin
      fifo_valid <= 1'b0;
      fifo_data <= FIFO_WIDTH'({$urandom, $urandom, $urandom});
    end
  end

  // memory models
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 4; i++) begin
        if (tile_en[i]) begin
          if (!tile_owner[i / 2]) begin
            $display("tile write to RAM %0d while half %0d is not owned", i, i / 2);
            errors++;
          end
          for (int b = 0; b < 4; b++) begin
            if (tile_mask[b]) begin
              tile_bytes[i][tile_addr][b] = tile_data[8 * b +: 8];
              tile_written[i][tile_addr][b] = 1'b1;
            end
          end
        end
      end
      if (edge_en) begin
        if (edge_addr[7:0] != contexts[edge_addr[8]].edge_count[7:0] || contexts[edge_addr[8]].edge_count[8]) begin
          $display("edge write at %0d while the count is %0d", edge_addr, contexts[edge_addr[8]].edge_count);
          errors++;
        end
        edge_words[edge_addr] = edge_data;
      end
    end
  end

  // analysis stand-in: checks each closed tile and releases its half
  int checked = 0;
  int release_delay = 0;
  bit [1:0] closed_seen = '0;

  task automatic check_tile(input int h);
    tile_t t;
    int index = -1;
    for (int i = 0; i < tile_half_of.size() && index < 0; i++) begin
      if (tile_half_of[i] == h) begin
        index = i;
      end
    end
    if (index < 0) begin
      $display("half %0d closed with no tile expected", h);
      errors++;
      return;
    end
    t = expected[index];
    expected.delete(index);
    tile_half_of.delete(index);
    if (contexts[h].ball_id != t.ball_id) begin
      $display("tile %0d ball_id %h, expected %h", checked, contexts[h].ball_id, t.ball_id);
      errors++;
    end
    if (t.kind != KIND_CUT && contexts[h].cfg != t.cfg) begin
      $display("tile %0d configuration differs", checked);
      errors++;
    end
    case (t.kind)
      KIND_CUT: begin
        if (!contexts[h].discard || contexts[h].complete) begin
          $display("tile %0d: cut tile not discarded", checked);
          errors++;
        end
      end
      KIND_SHORT: begin
        if (!contexts[h].framing_error || !contexts[h].complete || contexts[h].discard) begin
          $display("tile %0d: short tile flags %b %b %b", checked,
                   contexts[h].framing_error, contexts[h].complete, contexts[h].discard);
          errors++;
        end
      end
      default: begin
        int kept = t.edge_total > 256 ? 256 : t.edge_total;
        if (contexts[h].framing_error != (t.kind == KIND_LONG) || contexts[h].discard) begin
          $display("tile %0d: flags framing %b discard %b", checked, contexts[h].framing_error, contexts[h].discard);
          errors++;
        end
        if (contexts[h].edge_overflow != (t.edge_total > 256)) begin
          $display("tile %0d: edge_overflow %b with %0d points", checked, contexts[h].edge_overflow, t.edge_total);
          errors++;
        end
        if (int'(contexts[h].edge_count) != kept) begin
          $display("tile %0d: edge_count %0d, expected %0d", checked, contexts[h].edge_count, kept);
          errors++;
        end
        for (int i = 0; i < kept && i < int'(contexts[h].edge_count); i++) begin
          if (edge_words[256 * h + i] != t.edges[i]) begin
            if (errors < 20) begin
              $display("tile %0d: edge %0d is %h, expected %h", checked, i, edge_words[256 * h + i], t.edges[i]);
            end
            errors++;
          end
        end
        for (int y = 0; y < size; y++) begin
          for (int x = 0; x < size; x++) begin
            int ram = 2 * h + y % 2;
            int word = 16 * (y / 2) + x / 4;
            if (!tile_written[ram][word][x % 4] || int'(tile_bytes[ram][word][x % 4]) != t.pixels[y][x]) begin
              if (errors < 20) begin
                $display("tile %0d: pixel (%0d, %0d) is %0d, expected %0d", checked, x, y,
                         tile_bytes[ram][word][x % 4], t.pixels[y][x]);
              end
              errors++;
            end
          end
        end
      end
    endcase
    checked++;
  endtask

  always @(posedge clk) begin
    half_release <= '0;
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        if (tile_owner[h] != (contexts[h].active && !contexts[h].complete && !contexts[h].discard)) begin
          $display("tile_owner[%0d] wrong", h);
          errors++;
        end
        if (contexts[h].active && (contexts[h].complete || contexts[h].discard) && !closed_seen[h]) begin
          closed_seen[h] = 1'b1;
          check_tile(h);
          fork
            automatic int half = h;
            automatic int delay = release_delay > 0 ? int'($urandom_range(release_delay)) : 0;
            begin
              repeat (delay) @(posedge clk);
              #1;
              half_release[half] <= 1'b1;
              @(posedge clk);
              #1;
              half_release[half] <= 1'b0;
              closed_seen[half] = 1'b0;
              for (int i = 2 * half; i < 2 * half + 2; i++) begin
                for (int w = 0; w < words_per_ram; w++) begin
                  tile_written[i][w] = '{default: 1'b0};
                end
              end
            end
          join_none
        end
      end
    end
  end

  // stability: a closed context keeps its count and flags
  context_t previous [2];
  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst_n && previous[h].active && contexts[h].active
          && (previous[h].complete || previous[h].discard) && contexts[h] != previous[h]) begin
        $display("context %0d changed after it closed", h);
        errors++;
      end
      previous[h] = contexts[h];
    end
  end

  task automatic run_until_drained(input string name, input int limit);
    int start = cycle;
    while ((stream.size() > 0 || expected.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (stream.size() > 0 || expected.size() > 0) begin
      $display("%s: %0d entries and %0d tiles left after %0d cycles", name, stream.size(), expected.size(), limit);
      errors++;
    end else begin
      $display("%s: done in %0d cycles, %0d tiles checked", name, cycle - start, checked);
    end
  endtask

  initial begin
    logic [7:0]  addresses [];
    logic [31:0] values [];
    int          start;

    model_cfg = CFG_RESET;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // tiles back to back at one beat a cycle
    gap_percent = 0;
    add_tile(0, KIND_NORMAL, 2048);
    add_tile(3, KIND_NORMAL, 2048);
    add_tile(2, KIND_NORMAL, 2048);
    start = cycle;
    run_until_drained("back to back", 20000);

    // configuration, a cut one and a marker between packets
    addresses = '{REG_EDGE_THRESHOLD, REG_INVERT, REG_RADIUS_MIN, 8'h7f, REG_ACCEPT_FRACTION,
                  REG_VOID_MARGIN, REG_VOID_LOW, REG_VOID_HIGH, REG_EDGE_THRESHOLD};
    values = '{32'hffff_f800, 32'h3, 32'h35, 32'h1234, 32'h1c8, 32'h0e, 32'h10f, 32'h2a0, 32'd120};
    add_config(addresses, values, 1'b0);
    add_marker();
    addresses = '{REG_EDGE_THRESHOLD, REG_INVERT};
    values = '{32'd5, 32'd0};
    add_config(addresses, values, 1'b1);
    add_tile(0, KIND_NORMAL, 2048);
    addresses = '{REG_EDGE_THRESHOLD};
    values = '{32'd40};
    add_config(addresses, values, 1'b0);
    add_tile(1, KIND_NORMAL, 2048);
    outliers = 40;
    add_tile(0, KIND_NORMAL, 2048);
    outliers = 1;
    addresses = '{REG_EDGE_THRESHOLD};
    values = '{32'd256};
    add_config(addresses, values, 1'b0);
    gap_percent = 30;
    run_until_drained("configuration", 30000);

    // framing errors and cut packets
    gap_percent = 10;
    add_tile(0, KIND_SHORT, 1);
    add_tile(0, KIND_SHORT, 700);
    add_tile(4, KIND_NORMAL, 2048);
    add_tile(0, KIND_LONG, 2100);
    add_tile(0, KIND_CUT, 1536);
    add_tile(0, KIND_CUT, 2047);
    add_tile(0, KIND_CUT, 2060);
    add_tile(2, KIND_SHORT, 2047);
    add_tile(0, KIND_LONG, 2049);
    add_tile(0, KIND_NORMAL, 2048);
    run_until_drained("framing", 40000);

    // halves held by the analysis
    release_delay = 5000;
    gap_percent = 0;
    add_tile(0, KIND_NORMAL, 2048);
    add_tile(0, KIND_NORMAL, 2048);
    add_tile(1, KIND_NORMAL, 2048);
    add_tile(0, KIND_NORMAL, 2048);
    run_until_drained("held halves", 40000);

    repeat (20) @(posedge clk);
    if (errors == 0 && checked == added) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d tiles checked", errors, checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
