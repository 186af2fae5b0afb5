`timescale 1ns/1ps

module bva_void_span_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start = 1'b0;
  logic [4:0] radius;
  logic [4:0] offset;
  logic [5:0] center_x;
  logic       done;
  logic [5:0] left;
  logic [5:0] right;
  int         errors = 0;
  int         checked = 0;

  always #6.6665 clk = ~clk;

  bva_void_span dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .radius   (radius),
    .offset   (offset),
    .center_x (center_x),
    .done     (done),
    .left     (left),
    .right    (right)
  );

  // every radius and offset, the centre at both edges and in between
  task automatic check(input int r, input int o, input int x);
    int h;
    int want_left;
    int want_right;
    h = 0;
    while ((h + 1) * (h + 1) <= r * r - o * o) h++;
    want_left = (x - h < 0) ? 0 : x - h;
    want_right = (x + h > 63) ? 63 : x + h;
    @(negedge clk);
    radius = 5'(r);
    offset = 5'(o);
    center_x = 6'(x);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done) @(negedge clk);
    if (left != 6'(want_left) || right != 6'(want_right)) begin
      $display("ERROR: radius %0d offset %0d centre %0d gave %0d..%0d, want %0d..%0d",
               r, o, x, left, right, want_left, want_right);
      errors++;
    end
    checked++;
  endtask

  initial begin
    radius = '0;
    offset = '0;
    center_x = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int r = 0; r < 32; r++) begin
      for (int o = 0; o <= r; o++) begin
        check(r, o, (r * 7 + o * 13) % 64);
      end
      check(r, 0, 0);
      check(r, 0, 63);
    end
    $display("spans checked %0d", checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
