`timescale 1ns / 1ps

module bva_link_rx_tb;
  import bva_pkg::*;

  localparam logic [FIFO_WIDTH-1:0] MARKER = {1'b1, {(FIFO_WIDTH - 1){1'b0}}};

  logic                  clk_link = 1'b0;
  logic                  clk_core = 1'b0;
  logic                  rst_link_n = 1'b0;
  logic                  rst_core_n = 1'b0;
  logic                  link_rst_n;
  logic                  link_ptr_rst_n;
  logic                  core_rst_n;
  logic [63:0]           s_axis_tdata = '0;
  logic [16:0]           s_axis_tuser = '0;
  logic                  s_axis_tlast = 1'b0;
  logic                  s_axis_tvalid = 1'b0;
  logic                  s_axis_tready;
  logic                  rd_valid;
  logic                  rd_ready = 1'b0;
  logic [FIFO_WIDTH-1:0] rd_data;

  // resets as the top releases them
  bva_reset_sync u_core_rst_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  bva_reset_sync u_link_rst_sync (
    .clk         (clk_link),
    .async_rst_n (rst_link_n & rst_core_n),
    .test_mode   (1'b0),
    .rst_n       (link_rst_n)
  );

  bva_reset_sync u_link_ptr_rst_sync (
    .clk         (clk_link),
    .async_rst_n (rst_core_n),
    .test_mode   (1'b0),
    .rst_n       (link_ptr_rst_n)
  );

  bva_link_rx dut (
    .clk_link       (clk_link),
    .link_rst_n     (link_rst_n),
    .link_ptr_rst_n (link_ptr_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data)
  );

  initial begin
    #3.1;
    forever #10 clk_link = ~clk_link;
  end

  always #6.6665 clk_core = ~clk_core;

  int errors = 0;
  int valid_percent = 100;
  int ready_percent = 100;
  int accepted = 0;
  int received = 0;
  int link_cycles = 0;
  bit last_was_marker = 1'b0;
  logic [FIFO_WIDTH-1:0] expected [$];

  // source
  always @(posedge clk_link) begin
    link_cycles++;
    if (s_axis_tvalid && s_axis_tready) begin
      if (!rst_core_n || !rst_link_n) begin
        $display("beat accepted in reset");
        errors++;
      end
      expected.push_back({1'b0, s_axis_tlast, s_axis_tuser, s_axis_tdata});
      accepted++;
    end
    #1;
    if (!rst_link_n) begin
      s_axis_tvalid <= 1'b0;
    end else if (int'($urandom_range(99)) < valid_percent) begin
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        s_axis_tdata <= {$urandom, $urandom};
        s_axis_tuser <= 17'($urandom);
        s_axis_tlast <= 1'($urandom);
      end
      s_axis_tvalid <= 1'b1;
    end else if (!(s_axis_tvalid && !s_axis_tready)) begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // ready is low through either reset
  always @(negedge clk_link) begin
    if (s_axis_tready && (!rst_core_n || !rst_link_n)) begin
      $display("s_axis_tready high in reset");
      errors++;
    end
  end

  // sink
  always @(posedge clk_core) begin
    if (rd_valid && rd_ready && rst_core_n) begin
      received++;
      if (rd_data == MARKER && last_was_marker) begin
        // a second reset before any beat gives a second marker
      end else if (expected.size() == 0) begin
        $display("entry %h with nothing expected", rd_data);
        errors++;
      end else begin
        if (rd_data != expected[0]) begin
          if (errors < 20) begin
            $display("entry %h, expected %h", rd_data, expected[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
      end
      last_was_marker = rd_data == MARKER;
    end
    #1;
    rd_ready <= int'($urandom_range(99)) < ready_percent;
  end

  task automatic link_reset(input int cycles);
    real phase;
    #2;
    // the source is in reset too, and holds tvalid low until the release
    rst_link_n = 1'b0;
    s_axis_tvalid = 1'b0;
    #1;
    if (expected.size() == 0 || expected[expected.size() - 1] != MARKER) begin
      expected.push_back(MARKER);
    end
    repeat (cycles) @(posedge clk_link);
    phase = 0.37 * real'($urandom_range(50)) + 0.1;
    #(phase);
    rst_link_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    real phase;
    #2;
    rst_core_n = 1'b0;
    #1;
    expected.delete();
    expected.push_back(MARKER);
    last_was_marker = 1'b0;
    repeat (cycles) @(posedge clk_core);
    phase = 0.41 * real'($urandom_range(50)) + 0.1;
    #(phase);
    rst_core_n = 1'b1;
  endtask

  task automatic settle();
    int start = link_cycles;
    valid_percent = 0;
    while ((expected.size() > 0 || rd_valid) && link_cycles - start < 200) begin
      @(posedge clk_link);
    end
    if (expected.size() > 0) begin
      $display("%0d entries never arrived", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    int start_accepted;
    int start_cycles;

    expected.push_back(MARKER);
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    #7;
    rst_link_n = 1'b1;

    // random traffic
    valid_percent = 70;
    ready_percent = 60;
    repeat (3000) @(posedge clk_link);
    settle();

    // one beat a link cycle
    valid_percent = 100;
    ready_percent = 100;
    repeat (20) @(posedge clk_link);
    start_accepted = accepted;
    start_cycles = link_cycles;
    repeat (500) @(posedge clk_link);
    if (accepted - start_accepted < 500) begin
      $display("%0d beats in 500 link cycles", accepted - start_accepted);
      errors++;
    end
    settle();

    // full store: 16 entries and the read register
    ready_percent = 0;
    valid_percent = 100;
    start_accepted = accepted;
    repeat (100) @(posedge clk_link);
    if (accepted - start_accepted != 17) begin
      $display("%0d beats taken with the sink stopped", accepted - start_accepted);
      errors++;
    end
    ready_percent = 100;
    settle();

    // resets in traffic
    for (int i = 0; i < 40; i++) begin
      valid_percent = 40 + int'($urandom_range(60));
      ready_percent = 20 + int'($urandom_range(80));
      repeat (int'($urandom_range(300))) @(posedge clk_link);
      case ($urandom_range(2))
        0: link_reset(1 + int'($urandom_range(8)));
        1: core_reset(1 + int'($urandom_range(8)));
        default: begin
          fork
            link_reset(1 + int'($urandom_range(8)));
            core_reset(1 + int'($urandom_range(8)));
          join
        end
      endcase
    end
    repeat (100) @(posedge clk_link);
    settle();

    if (errors == 0 && accepted > 5000) begin
      $display("%0d beats accepted, %0d entries received", accepted, received);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d beats accepted", errors, accepted);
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
