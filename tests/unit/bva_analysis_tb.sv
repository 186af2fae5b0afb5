`timescale 1ns/1ps

module bva_analysis_tb;
  import bva_pkg::*;

  localparam int TILES = 48;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  context_t [1:0]   contexts;
  logic             center_valid;
  logic             center_ready;
  logic             center_half;
  logic             center_discard;
  logic [5:0]       center_x;
  logic [5:0]       center_y;
  logic             edge_rd_en;
  logic [8:0]       edge_rd_addr;
  logic             edge_rd_grant;
  logic [31:0]      edge_rd_data;
  logic [3:0]       tile_p0_en;
  logic [3:0][8:0]  tile_p0_addr;
  logic [3:0][31:0] tile_p0_rdata;
  logic [3:0]       tile_p1_en;
  logic [3:0][8:0]  tile_p1_addr;
  logic [3:0][31:0] tile_p1_rdata;
  logic [1:0]       half_release;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tlast;
  logic             m_axis_tvalid;
  logic             m_axis_tready;

  always #6.6665 clk = ~clk;

  bva_analysis dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .contexts       (contexts),
    .center_valid   (center_valid),
    .center_ready   (center_ready),
    .center_half    (center_half),
    .center_discard (center_discard),
    .center_x       (center_x),
    .center_y       (center_y),
    .edge_rd_en     (edge_rd_en),
    .edge_rd_addr   (edge_rd_addr),
    .edge_rd_grant  (edge_rd_grant),
    .edge_rd_data   (edge_rd_data),
    .tile_p0_en     (tile_p0_en),
    .tile_p0_addr   (tile_p0_addr),
    .tile_p0_rdata  (tile_p0_rdata),
    .tile_p1_en     (tile_p1_en),
    .tile_p1_addr   (tile_p1_addr),
    .tile_p1_rdata  (tile_p1_rdata),
    .half_release   (half_release),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  // a copy with every clock gate held open through scan_en must match cycle for cycle,
  // which shows that no gate enable is low while its registers must change
  logic             open_center_ready;
  logic             open_edge_rd_en;
  logic [8:0]       open_edge_rd_addr;
  logic [3:0]       open_tile_p0_en;
  logic [3:0][8:0]  open_tile_p0_addr;
  logic [3:0]       open_tile_p1_en;
  logic [3:0][8:0]  open_tile_p1_addr;
  logic [1:0]       open_half_release;
  logic [63:0]      open_tdata;
  logic             open_tlast;
  logic             open_tvalid;
  int               gate_mismatches = 0;

  bva_analysis dut_open (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b1),
    .contexts       (contexts),
    .center_valid   (center_valid),
    .center_ready   (open_center_ready),
    .center_half    (center_half),
    .center_discard (center_discard),
    .center_x       (center_x),
    .center_y       (center_y),
    .edge_rd_en     (open_edge_rd_en),
    .edge_rd_addr   (open_edge_rd_addr),
    .edge_rd_grant  (edge_rd_grant),
    .edge_rd_data   (edge_rd_data),
    .tile_p0_en     (open_tile_p0_en),
    .tile_p0_addr   (open_tile_p0_addr),
    .tile_p0_rdata  (tile_p0_rdata),
    .tile_p1_en     (open_tile_p1_en),
    .tile_p1_addr   (open_tile_p1_addr),
    .tile_p1_rdata  (tile_p1_rdata),
    .half_release   (open_half_release),
    .m_axis_tdata   (open_tdata),
    .m_axis_tlast   (open_tlast),
    .m_axis_tvalid  (open_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  always @(negedge clk) begin
    if (rst_n) begin
      if (open_center_ready !== center_ready || open_edge_rd_en !== edge_rd_en
          || (edge_rd_en && open_edge_rd_addr !== edge_rd_addr)
          || open_tile_p0_en !== tile_p0_en || open_tile_p1_en !== tile_p1_en
          || open_half_release !== half_release || open_tvalid !== m_axis_tvalid
          || (m_axis_tvalid && open_tdata !== m_axis_tdata)) begin
        if (gate_mismatches == 0) $display("ERROR: the copy with open clock gates differs at cycle %0d", cycle);
        gate_mismatches++;
      end
      for (int i = 0; i < 4; i++) begin
        if ((tile_p0_en[i] && open_tile_p0_addr[i] !== tile_p0_addr[i])
            || (tile_p1_en[i] && open_tile_p1_addr[i] !== tile_p1_addr[i])) begin
          if (gate_mismatches == 0) $display("ERROR: the copy with open clock gates reads elsewhere at cycle %0d", cycle);
          gate_mismatches++;
        end
      end
    end
  end

  // memories with the wrapper's timing: address in cycle t, data in t + 2
  logic [31:0] tile_mem [4][512];
  logic [31:0] edge_mem [512];
  logic [3:0]       p0_read_q;
  logic [3:0][8:0]  p0_addr_q;
  logic [3:0]       p1_read_q;
  logic [3:0][8:0]  p1_addr_q;
  logic             edge_read_q;
  logic [8:0]       edge_addr_q;
  logic             accum_read;
  logic [8:0]       accum_addr;
  int               grant_gaps;

  assign edge_rd_grant = ~accum_read;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      p0_read_q[i] <= tile_p0_en[i];
      p0_addr_q[i] <= tile_p0_addr[i];
      p1_read_q[i] <= tile_p1_en[i];
      p1_addr_q[i] <= tile_p1_addr[i];
      if (p0_read_q[i]) tile_p0_rdata[i] <= tile_mem[i][p0_addr_q[i]];
      if (p1_read_q[i]) tile_p1_rdata[i] <= tile_mem[i][p1_addr_q[i]];
    end
    edge_read_q <= accum_read | edge_rd_en;
    edge_addr_q <= accum_read ? accum_addr : edge_rd_addr;
    if (edge_read_q) edge_rd_data <= edge_mem[edge_addr_q];
    accum_read <= ($urandom_range(0, 99) < grant_gaps);
    accum_addr <= 9'($urandom);
  end

  // loop bounds held in variables, so that the simulator does not unroll the loops
  int size = 64;
  int slots = 256;
  int banks = 4;
  int depth = 512;

  // tile description
  int pix [64][64];
  int edge_count;
  int edge_xy [256][2];
  int cx;
  int cy;
  int radius_min;
  int accept_fraction;
  int margin;
  int void_low;
  int void_high;
  int invert;

  // expected results
  logic [63:0] expected [$];
  int          errors = 0;
  int          beats = 0;
  int          overflow_tiles = 0;
  int          void_tiles = 0;
  int          max_cycles = 0;
  int          enclosing_voids = 0;

  function automatic int clampi(input int v, input int lo, input int hi);
    return v < lo ? lo : (v > hi ? hi : v);
  endfunction

  // expected beat from the specification's function
  function automatic logic [61:0] expected_fields(input int ball_id, input int edge_overflow);
    int hist [33];
    int r;
    int r_lo;
    int rim;
    int accepted;
    int diameter;
    int area;
    int rj;
    int sum;
    int excess;
    int cand [64][64];
    int seed [64][64];
    int mark [64][64];
    int reached [64][64];
    int stack_x [4096];
    int stack_y [4096];
    int regions;
    int region_area [4097];
    int region_seeded [4097];
    int region_pixels [4097];
    int enclosing;
    int labels;
    int voids;
    int total;
    int largest;
    int ratio_total;
    int ratio_largest;
    int label_overflow;
    logic [61:0] f;
    for (int b = 0; b < 33; b++) hist[b] = 0;
    for (int e = 0; e < edge_count; e++) begin
      int d2;
      int b;
      d2 = (edge_xy[e][0] - cx) ** 2 + (edge_xy[e][1] - cy) ** 2;
      b = 0;
      while ((2 * b + 1) ** 2 <= 4 * d2) b++;
      if (b < 32) hist[b]++;
    end
    r_lo = radius_min < 1 ? 1 : (radius_min > 30 ? 30 : radius_min);
    r = r_lo;
    for (int b = r_lo; b <= 30; b++) if (hist[b] > hist[r]) r = b;
    rim = hist[r - 1] + hist[r] + hist[r + 1];
    accepted = (longint'(65536) * rim >= longint'(accept_fraction) * 1448 * r) ? 1 : 0;
    diameter = 2 * r + (hist[r + 1] > hist[r - 1] ? 1 : 0);

    area = 0;
    for (int y = 0; y < size; y++)
      for (int x = 0; x < size; x++)
        if ((x - cx) ** 2 + (y - cy) ** 2 <= r * r) area++;

    rj = r - margin;
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        cand[y][x] = 0;
        seed[y][x] = 0;
        mark[y][x] = 0;
        reached[y][x] = 0;
        if (r > margin && (x - cx) ** 2 + (y - cy) ** 2 <= rj * rj) begin
          sum = 0;
          for (int dy = -3; dy <= 3; dy++)
            for (int dx = -3; dx <= 3; dx++)
              sum += pix[clampi(y + dy, 0, 63)][clampi(x + dx, 0, 63)];
          excess = (invert != 0) ? sum - 49 * pix[y][x] : 49 * pix[y][x] - sum;
          if (excess >= 49 * void_low) begin
            cand[y][x] = 1;
            if (excess >= 49 * void_high) seed[y][x] = 1;
          end
        end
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
    label_overflow = labels > 64 ? 1 : 0;

    // regions of the whole tile, numbered from 1 in mark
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

    voids = 0;
    total = 0;
    largest = 0;
    enclosing = 0;
    for (int v = 1; v <= regions; v++) begin
      if (region_seeded[v] != 0) begin
        voids++;
        total += region_area[v];
        if (region_area[v] > largest) largest = region_area[v];
        if (region_area[v] > region_pixels[v]) enclosing++;
      end
    end
    ratio_total = (1024 * total) / area;
    ratio_largest = (1024 * largest) / area;
    if (ratio_total > 1023) ratio_total = 1023;
    if (ratio_largest > 1023) ratio_largest = 1023;

    // an overflowed tile reads 127 voids and both ratios saturated
    if (label_overflow != 0) begin
      voids = 127;
      ratio_total = 1023;
      ratio_largest = 1023;
      overflow_tiles++;
    end else if (voids > 0) begin
      void_tiles++;
      enclosing_voids += enclosing;
    end

    f = '0;
    f[15:0] = 16'(ball_id);
    f[21:16] = 6'(diameter);
    f[28:22] = 7'(voids);
    f[38:29] = 10'(ratio_total);
    f[48:39] = 10'(ratio_largest);
    f[57:49] = 9'(edge_count);
    f[58] = accepted[0];
    f[59] = edge_overflow[0];
    f[60] = label_overflow[0];
    return f;
  endfunction

  // tile content
  task automatic make_tile(input int kind);
    int bx;
    int by;
    int br;
    int nvoids;
    int vx [4];
    int vy [4];
    int vr [4];
    int noise;
    bx = $urandom_range(8, 55);
    by = $urandom_range(8, 55);
    br = $urandom_range(4, 28);
    if (kind == 1) begin
      bx = 32;
      by = 32;
      br = 26;
    end
    if (kind == 3) begin
      bx = 31;
      by = 33;
      br = 30;
    end
    noise = (kind == 3) ? 2 : $urandom_range(0, 12);
    nvoids = (kind == 3) ? 3 : $urandom_range(0, 4);
    for (int v = 0; v < nvoids; v++) begin
      vx[v] = bx + $urandom_range(0, 2 * br) - br;
      vy[v] = by + $urandom_range(0, 2 * br) - br;
      vr[v] = ($urandom_range(0, 3) == 0) ? $urandom_range(7, 12) : $urandom_range(0, 6);
    end
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        int p;
        if (kind == 1) begin
          p = $urandom_range(0, 255);
        end else if (kind == 2) begin
          p = 128;
        end else begin
          p = ((x - bx) ** 2 + (y - by) ** 2 <= br * br) ? 70 : 200;
          for (int v = 0; v < nvoids; v++)
            if ((x - vx[v]) ** 2 + (y - vy[v]) ** 2 <= vr[v] * vr[v]) p = 140;
          p = p + $urandom_range(0, 2 * noise) - noise;
        end
        pix[y][x] = clampi(p, 0, 255);
      end
    end
    case ($urandom_range(0, 5))
      0: edge_count = 0;
      1: edge_count = 256;
      default: edge_count = $urandom_range(1, 255);
    endcase
    if (kind == 3) edge_count = 192;
    for (int e = 0; e < edge_count; e++) begin
      if ($urandom_range(0, 3) == 0) begin
        edge_xy[e][0] = $urandom_range(0, 63);
        edge_xy[e][1] = $urandom_range(0, 63);
      end else begin
        int ex;
        int ey;
        ex = 0;
        ey = 0;
        for (int tries = 0; tries < 8; tries++) begin
          ex = $urandom_range(0, 63);
          ey = by - br + 2 * $urandom_range(0, br);
          if (ey >= 0 && ey < 64 && (ex - bx) ** 2 + (ey - by) ** 2 >= (br - 1) ** 2
              && (ex - bx) ** 2 + (ey - by) ** 2 <= (br + 1) ** 2) break;
        end
        edge_xy[e][0] = clampi(ex, 0, 63);
        edge_xy[e][1] = clampi(ey, 0, 63);
      end
    end
    if (kind == 3) begin
      cx = bx;
      cy = by;
    end else if ($urandom_range(0, 9) == 0) begin
      cx = $urandom_range(0, 63);
      cy = $urandom_range(0, 63);
    end else begin
      cx = clampi(bx + $urandom_range(0, 2) - 1, 0, 63);
      cy = clampi(by + $urandom_range(0, 2) - 1, 0, 63);
    end
    radius_min = ($urandom_range(0, 7) == 0) ? $urandom_range(0, 31) : $urandom_range(2, 6);
    accept_fraction = $urandom_range(0, 255);
    margin = ($urandom_range(0, 7) == 0) ? $urandom_range(0, 7) : 1;
    void_low = (kind == 1) ? $urandom_range(0, 10) : $urandom_range(5, 30);
    void_high = void_low + $urandom_range(0, 30) - 5;
    if (void_high < 0) void_high = 0;
    if (void_high > 255) void_high = 255;
    invert = 0;
    if (kind == 0 && $urandom_range(0, 3) == 0) begin
      invert = 1;
      for (int y = 0; y < size; y++)
        for (int x = 0; x < size; x++)
          pix[y][x] = 255 - pix[y][x];
    end
    if (kind == 3) begin
      margin = 0;
      radius_min = 4;
      void_low = 10;
      void_high = 20;
    end
  endtask

  task automatic load_half(input int h);
    for (int y = 0; y < size; y++)
      for (int x = 0; x < size; x += 4)
        tile_mem[2 * h + y % 2][(y / 2) * 16 + x / 4] =
          {8'(pix[y][x + 3]), 8'(pix[y][x + 2]), 8'(pix[y][x + 1]), 8'(pix[y][x])};
    for (int e = 0; e < slots; e++) begin
      if (e < edge_count)
        edge_mem[256 * h + e] = {10'($urandom), 10'($urandom), 6'(edge_xy[e][1]), 6'(edge_xy[e][0])};
      else
        edge_mem[256 * h + e] = $urandom;
    end
  endtask

  // half ownership
  logic [1:0] half_busy = 2'b00;
  int         start_cycle [2];
  int         cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          if (!half_busy[h]) begin
            $display("ERROR: release of free half %0d", h);
            errors++;
          end
          if (cycle - start_cycle[h] > max_cycles) max_cycles = cycle - start_cycle[h];
        end
        if (tile_p0_en[2 * h] | tile_p0_en[2 * h + 1] | tile_p1_en[2 * h] | tile_p1_en[2 * h + 1]) begin
          if (!half_busy[h] || half_release[h]) begin
            $display("ERROR: tile read of half %0d outside its analysis", h);
            errors++;
          end
        end
      end
      if (edge_rd_en && (!half_busy[edge_rd_addr[8]] || half_release[edge_rd_addr[8]])) begin
        $display("ERROR: edge read of half %0d outside its analysis", edge_rd_addr[8]);
        errors++;
      end
      for (int h = 0; h < 2; h++) if (half_release[h]) half_busy[h] = 1'b0;
    end
  end

  // result checker
  logic [63:0] held_data;
  logic        held = 1'b0;
  int          ready_rate = 100;

  always @(posedge clk) begin
    m_axis_tready <= ($urandom_range(0, 99) < ready_rate);
    if (rst_n) begin
      if (!m_axis_tlast) begin
        $display("ERROR: tlast low");
        errors++;
      end
      if (held && m_axis_tdata != held_data) begin
        $display("ERROR: tdata changed while waiting");
        errors++;
      end
      held <= m_axis_tvalid & ~m_axis_tready;
      held_data <= m_axis_tdata;
      if (m_axis_tvalid && m_axis_tready) begin
        logic [63:0] want;
        if (expected.size() == 0) begin
          $display("ERROR: unexpected beat %h", m_axis_tdata);
          errors++;
        end else begin
          want = expected.pop_front();
          want[63:62] = 2'(beats);
          if (m_axis_tdata !== want) begin
            $display("ERROR: beat %0d got %h want %h", beats, m_axis_tdata, want);
            errors++;
          end
        end
        beats++;
      end
    end
  end

  task automatic send_tile(input int k, input int budget);
    int h;
    int discard;
    int framing;
    int kind;
    int edge_overflow;
    logic [61:0] f;
    h = k % 2;
    while (half_busy[h]) @(posedge clk);
    kind = budget ? 3 : ((k % 7 == 3) ? 1 : ((k % 11 == 5) ? 2 : 0));
    make_tile(kind);
    load_half(h);
    discard = (!budget && $urandom_range(0, 9) == 0) ? 1 : 0;
    framing = (!budget && $urandom_range(0, 9) == 0) ? 1 : 0;
    edge_overflow = (edge_count == 256 && $urandom_range(0, 1) == 1) ? 1 : 0;
    contexts[h].active = 1'b1;
    contexts[h].complete = 1'b1;
    contexts[h].discard = discard[0];
    contexts[h].framing_error = framing[0];
    contexts[h].edge_overflow = edge_overflow[0];
    contexts[h].edge_count = 9'(edge_count);
    contexts[h].ball_id = 16'(k * 977 + 5);
    contexts[h].cfg.edge_threshold = 11'($urandom);
    contexts[h].cfg.invert = 1'(invert);
    contexts[h].cfg.radius_min = 5'(radius_min);
    contexts[h].cfg.accept_fraction = 8'(accept_fraction);
    contexts[h].cfg.void_margin = 3'(margin);
    contexts[h].cfg.void_low = 8'(void_low);
    contexts[h].cfg.void_high = 8'(void_high);
    if (discard == 0) begin
      if (framing != 0) begin
        f = '0;
        f[15:0] = 16'(k * 977 + 5);
        f[61] = 1'b1;
      end else begin
        f = expected_fields(k * 977 + 5, edge_overflow);
      end
      expected.push_back({2'b00, f});
    end
    @(negedge clk);
    center_valid = 1'b1;
    center_half = h[0];
    center_discard = discard[0];
    center_x = 6'(cx);
    center_y = 6'(cy);
    while (!center_ready) @(negedge clk);
    @(posedge clk);
    half_busy[h] = 1'b1;
    start_cycle[h] = cycle;
    @(negedge clk);
    center_valid = 1'b0;
    center_x = 6'($urandom);
    center_y = 6'($urandom);
    center_half = 1'($urandom);
    center_discard = 1'($urandom);
  endtask

  initial begin
    for (int i = 0; i < banks; i++) for (int a = 0; a < depth; a++) tile_mem[i][a] = $urandom;
    for (int a = 0; a < depth; a++) edge_mem[a] = $urandom;
    contexts = '0;
    center_valid = 1'b0;
    center_half = 1'b0;
    center_discard = 1'b0;
    center_x = '0;
    center_y = '0;
    grant_gaps = 20;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      grant_gaps = (k % 4) * 25;
      ready_rate = (k % 3 == 0) ? 30 : 100;
      send_tile(k, 0);
    end
    while (half_busy != 2'b00 || expected.size() != 0) @(posedge clk);

    // budget: a ball of radius 30 with 192 rim points, no back-pressure
    max_cycles = 0;
    grant_gaps = 12;
    ready_rate = 100;
    for (int k = TILES; k < TILES + 4; k++) begin
      send_tile(k, 1);
      while (half_busy != 2'b00) @(posedge clk);
    end
    $display("budget tiles: longest analysis %0d cycles", max_cycles);
    if (max_cycles > 2200) begin
      $display("ERROR: analysis over its budget of 2,200 cycles");
      errors++;
    end
    while (expected.size() != 0) @(posedge clk);
    repeat (10) @(posedge clk);
    $display("tiles %0d beats %0d void tiles %0d overflow tiles %0d voids larger than their candidates %0d",
             TILES + 4, beats, void_tiles, overflow_tiles, enclosing_voids);
    if (gate_mismatches != 0) $display("ERROR: %0d cycles differ from the copy with open clock gates", gate_mismatches);
    if (errors == 0 && gate_mismatches == 0 && void_tiles > 0 && overflow_tiles > 0 && enclosing_voids > 0)
      $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(13.333 * 400000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
