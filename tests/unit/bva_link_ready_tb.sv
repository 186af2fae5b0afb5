module bva_link_ready_tb;
  import bva_pkg::*;
  logic clk_link = 0;
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic rst_link_n = 0;
  logic link_rst_n, link_ptr_rst_n, core_rst_n;
  logic s_axis_tready;
  logic rd_valid;
  logic [FIFO_WIDTH-1:0] rd_data;

  always #10 clk_link = ~clk_link;
  always #6.6665 clk_core = ~clk_core;

  bva_reset_sync u_l (.clk(clk_link), .async_rst_n(rst_link_n & rst_core_n), .test_mode(1'b0), .rst_n(link_rst_n));
  bva_reset_sync u_p (.clk(clk_link), .async_rst_n(rst_core_n), .test_mode(1'b0), .rst_n(link_ptr_rst_n));
  bva_reset_sync u_c (.clk(clk_core), .async_rst_n(rst_core_n), .test_mode(1'b0), .rst_n(core_rst_n));
  bva_link_rx u_dut (.clk_link, .link_rst_n, .link_ptr_rst_n, .s_axis_tdata(64'd0), .s_axis_tuser(17'd0),
    .s_axis_tlast(1'b0), .s_axis_tvalid(1'b0), .s_axis_tready, .clk_core, .core_rst_n, .rd_valid, .rd_ready(1'b1), .rd_data);

  int edges;
  int errors = 0;

  // s_axis_tready after a release, in clk_link edges (interface, section Resets)
  localparam int READY_EDGE = 5;

  task automatic count_edges(input string name);
    edges = 0;
    while (!s_axis_tready && edges < 20) begin
      @(posedge clk_link);
      edges++;
      #0.1;
    end
    if (edges != READY_EDGE) begin
      $display("ERROR: after %s s_axis_tready rose at edge %0d after the release, %0d expected", name, edges, READY_EDGE);
      errors++;
    end else begin
      $display("after %s s_axis_tready rose at edge %0d after the release", name, edges);
    end
  endtask

  initial begin
    #3; rst_core_n = 1; rst_link_n = 1;
    repeat (40) @(posedge clk_link);
    #3 rst_link_n = 0;
    repeat (4) @(posedge clk_link);
    #3 rst_link_n = 1;
    count_edges("rst_link_n");
    #3 rst_core_n = 0;
    repeat (4) @(posedge clk_link);
    #3 rst_core_n = 1;
    count_edges("rst_core_n");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
