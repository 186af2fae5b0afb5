`timescale 1ns/1ps

module bva_radius_tb;

  localparam int TRIALS = 120;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        half;
  logic [8:0]  edge_count;
  logic [5:0]  center_x;
  logic [5:0]  center_y;
  logic [4:0]  radius_min;
  logic [7:0]  accept_fraction;
  logic        done;
  logic [4:0]  radius;
  logic [5:0]  diameter;
  logic        accepted;
  logic        edge_rd_en;
  logic [8:0]  edge_rd_addr;
  logic        edge_rd_grant;
  logic [31:0] edge_rd_data;

  always #6.6665 clk = ~clk;

  bva_radius dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .half            (half),
    .edge_count      (edge_count),
    .center_x        (center_x),
    .center_y        (center_y),
    .radius_min      (radius_min),
    .accept_fraction (accept_fraction),
    .done            (done),
    .radius          (radius),
    .diameter        (diameter),
    .accepted        (accepted),
    .edge_rd_en      (edge_rd_en),
    .edge_rd_addr    (edge_rd_addr),
    .edge_rd_grant   (edge_rd_grant),
    .edge_rd_data    (edge_rd_data[11:0])
  );

  // edge RAM port 1 with other readers between the granted reads
  logic [31:0] edge_mem [512];
  logic        read_q;
  logic [8:0]  addr_q;
  logic        other_read;
  int          gap_rate = 30;
  int          slots = 512;

  assign edge_rd_grant = ~other_read;

  always @(posedge clk) begin
    read_q <= other_read | edge_rd_en;
    addr_q <= other_read ? 9'($urandom) : edge_rd_addr;
    if (read_q) edge_rd_data <= edge_mem[addr_q];
    other_read <= ($urandom_range(0, 99) < gap_rate);
  end

  int errors = 0;
  int accepted_seen = 0;
  int rejected_seen = 0;
  int full_bin_seen = 0;

  // the specification's radius, acceptance and diameter
  task automatic trial(input int k);
    int count;
    int cx;
    int cy;
    int rmin;
    int fraction;
    int h;
    int target;
    int hist [33];
    int r;
    int low;
    int rim;
    int want_accept;
    int want_diameter;
    h = k % 2;
    cx = $urandom_range(0, 63);
    cy = $urandom_range(0, 63);
    case (k % 8)
      0: count = 0;
      1: count = 256;
      2: count = 1;
      default: count = $urandom_range(2, 255);
    endcase
    rmin = (k % 5 == 0) ? ((k % 10 == 0) ? 0 : 31) : $urandom_range(1, 30);
    target = $urandom_range(1, 31);
    for (int b = 0; b < 33; b++) hist[b] = 0;
    for (int e = 0; e < count; e++) begin
      int x;
      int y;
      int d2;
      int b;
      if (k % 8 == 1 || $urandom_range(0, 2) != 0) begin
        // a rim at the target distance, all in one bin for the full list
        x = cx + target;
        y = cy;
        if (x > 63) x = cx - target;
        if (x < 0) begin
          x = cx;
          y = (cy + target > 63) ? cy - target : cy + target;
        end
        if (y < 0 || y > 63) begin
          x = $urandom_range(0, 63);
          y = $urandom_range(0, 63);
        end
      end else begin
        x = $urandom_range(0, 63);
        y = $urandom_range(0, 63);
      end
      d2 = (x - cx) ** 2 + (y - cy) ** 2;
      b = 0;
      while ((2 * b + 1) ** 2 <= 4 * d2) b++;
      if (b < 32) hist[b]++;
      edge_mem[256 * h + e] = {10'($urandom), 10'($urandom), 6'(y), 6'(x)};
    end
    for (int e = count; e < 256; e++) edge_mem[256 * h + e] = $urandom;
    for (int b = 0; b < 32; b++) if (hist[b] == 256) full_bin_seen++;
    low = rmin < 1 ? 1 : (rmin > 30 ? 30 : rmin);
    r = low;
    for (int b = low; b <= 30; b++) if (hist[b] > hist[r]) r = b;
    rim = hist[r - 1] + hist[r] + hist[r + 1];
    // half of the trials put the fraction at the acceptance boundary
    if (k % 2 == 0 && r > 0) begin
      fraction = (65536 * rim) / (1448 * r);
      if (fraction > 255) fraction = 255;
      fraction = fraction + (k % 4 == 0 ? 0 : 1);
      if (fraction > 255) fraction = 255;
    end else begin
      fraction = $urandom_range(0, 255);
    end
    want_accept = (longint'(65536) * rim >= longint'(fraction) * 1448 * r) ? 1 : 0;
    want_diameter = 2 * r + (hist[r + 1] > hist[r - 1] ? 1 : 0);
    if (want_accept != 0) accepted_seen++;
    else rejected_seen++;

    @(negedge clk);
    half = h[0];
    edge_count = 9'(count);
    center_x = 6'(cx);
    center_y = 6'(cy);
    radius_min = 5'(rmin);
    accept_fraction = 8'(fraction);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done) @(negedge clk);
    @(negedge clk);
    if (radius != 5'(r) || diameter != 6'(want_diameter) || accepted != want_accept[0]) begin
      $display("ERROR: trial %0d got r %0d d %0d a %0d, want r %0d d %0d a %0d",
               k, radius, diameter, accepted, r, want_diameter, want_accept);
      errors++;
    end
  endtask

  // reads stay inside the tile's half and its list
  always @(posedge clk) begin
    if (rst_n && edge_rd_en && (edge_rd_addr[8] != half || {1'b0, edge_rd_addr[7:0]} >= edge_count)) begin
      $display("ERROR: read of word %0d outside the list", edge_rd_addr);
      errors++;
    end
  end

  initial begin
    for (int a = 0; a < slots; a++) edge_mem[a] = $urandom;
    half = 1'b0;
    edge_count = '0;
    center_x = '0;
    center_y = '0;
    radius_min = '0;
    accept_fraction = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < TRIALS; k++) begin
      gap_rate = (k % 3) * 40;
      trial(k);
    end
    $display("trials %0d accepted %0d rejected %0d full bins %0d", TRIALS, accepted_seen, rejected_seen, full_bin_seen);
    if (errors == 0 && accepted_seen > 0 && rejected_seen > 0 && full_bin_seen > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(13.333 * 300000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
