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
  bit directed = 1'b0;
  logic [FIFO_WIDTH-1:0] expected [$];

  // source, which lets go of its beat while rst_link_n is low and leaves the port to the directed sub-cases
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
    if (!directed) begin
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

  // inputs of registers that rst_link_n leaves alone, held from just before its fall until the next edge.
  // accept follows s_axis_tready, so in a handshake cycle it must instead fall with the reset
  localparam real LINK_PERIOD = 20.0;

  bit         watching = 1'b0;
  bit         accept_watching = 1'b0;
  realtime    watch_end;
  string      fall_note;
  logic       before_write_en;
  logic [4:0] before_write_bin_next;
  logic       before_accept;
  logic       accept_held;
  int         hold_violations = 0;
  int         directed_falls = 0;

  task automatic hold_violation(input string name, input logic [4:0] old_value, input logic [4:0] new_value);
    if (watching && $realtime < watch_end) begin
      $display("ERROR: %s changed from %0d to %0d at %.3f ns, after rst_link_n fell (%s)", name, old_value,
               new_value, $realtime, fall_note);
      hold_violations++;
      errors++;
    end
  endtask

  always @(dut.write_en) begin
    if (dut.write_en !== before_write_en) hold_violation("write_en", 5'(before_write_en), 5'(dut.write_en));
  end

  always @(dut.write_bin_next) begin
    if (dut.write_bin_next !== before_write_bin_next)
      hold_violation("write_bin_next", before_write_bin_next, dut.write_bin_next);
  end

  always @(dut.accept) begin
    if (accept_watching && dut.accept !== accept_held) hold_violation("accept", 5'(accept_held), 5'(dut.accept));
  end

  // marker entries, counted where the write pointer moves onto one
  bit         marker_watch = 1'b0;
  int         markers_in_reset = 0;
  int         markers_after_release = 0;
  int         early_ready = 0;
  logic [4:0] last_write_bin = '0;

  always @(posedge clk_link) begin
    bit link_low;
    link_low = !rst_link_n;
    #0.01;
    if (marker_watch && dut.write_bin == last_write_bin + 5'd1 && dut.store[last_write_bin[3:0]] == MARKER) begin
      if (link_low) markers_in_reset++;
      else markers_after_release++;
    end
    if (marker_watch && !link_low && s_axis_tready && markers_after_release == 0) early_ready++;
    last_write_bin = dut.write_bin;
  end

  task automatic offer_beat();
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tuser = 17'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tvalid = 1'b1;
  endtask

  // one beat from just after an edge, dropped once taken; taken stays 0 when it waited past the limit
  task automatic send_beat(input int limit, output bit taken, output realtime taken_at);
    int start = accepted;
    @(posedge clk_link);
    #1;
    offer_beat();
    taken = 1'b0;
    for (int i = 0; i < limit && !taken; i++) begin
      @(posedge clk_link);
      taken_at = $realtime;
      #0.5;
      taken = accepted != start;
    end
    if (taken) s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_ready(input int limit);
    for (int i = 0; i < limit && !s_axis_tready; i++) @(posedge clk_link);
  endtask

  // a core reset, then beats until the write pointer reaches the target
  task automatic fill_to(input int target);
    bit      taken;
    realtime taken_at;
    core_reset(2);
    wait_ready(20);
    repeat (2) @(posedge clk_link);
    while (dut.write_bin != 5'(target)) begin
      send_beat(20, taken, taken_at);
      repeat (2) @(posedge clk_link);
    end
  endtask

  // states: 0 idle, 1 beat held in the input register, 2 beat offered with ready high, 3 beat offered with
  // ready low and the store full
  task automatic link_reset_between_edges(input int state, input real lead);
    realtime cycle_start;
    bit      offered;
    bit      taken;
    bit      reached;
    bit      handshake;
    logic    want_beat_valid;
    string   name;

    case (state)
      0: name = "idle, write pointer 7";
      1: name = "beat held in the input register";
      2: name = "beat offered, s_axis_tready high";
      default: name = "beat offered, s_axis_tready low, store full";
    endcase
    fall_note = $sformatf("%s, %.2f ns before an edge", name, lead);
    ready_percent = 100;
    fill_to(state == 1 ? 6 : 7);
    offered = 1'b0;
    if (state == 1) begin
      // the fall comes in the cycle after the handshake, while the beat waits for its write
      send_beat(20, taken, cycle_start);
    end else if (state == 3) begin
      ready_percent = 0;
      repeat (4) @(posedge clk_link);
      do send_beat(4, taken, cycle_start); while (taken);
      offered = 1'b1;
      @(posedge clk_link);
      cycle_start = $realtime;
    end else begin
      @(posedge clk_link);
      cycle_start = $realtime;
    end
    if (state == 2) begin
      #1;
      offer_beat();
      offered = 1'b1;
    end

    #(cycle_start + LINK_PERIOD - lead - $realtime);
    case (state)
      0: reached = !s_axis_tvalid && !dut.beat_valid && s_axis_tready && dut.write_bin == 5'd7;
      1: reached = !s_axis_tvalid && dut.beat_valid && dut.write_bin == 5'd6;
      2: reached = s_axis_tvalid && s_axis_tready && !dut.beat_valid && dut.write_bin == 5'd7;
      default: reached = s_axis_tvalid && !s_axis_tready;
    endcase
    if (!reached) begin
      $display("ERROR: the sub-case did not reach its state before rst_link_n fell (%s)", fall_note);
      errors++;
    end
    handshake = s_axis_tvalid && s_axis_tready;
    before_write_en = dut.write_en;
    before_write_bin_next = dut.write_bin_next;
    before_accept = dut.accept;
    accept_held = dut.accept;
    watch_end = cycle_start + LINK_PERIOD - 0.001;
    watching = 1'b1;
    accept_watching = !handshake;
    markers_in_reset = 0;
    markers_after_release = 0;
    early_ready = 0;
    marker_watch = 1'b1;
    rst_link_n = 1'b0;
    directed_falls++;
    if (expected.size() == 0 || expected[expected.size() - 1] != MARKER) expected.push_back(MARKER);

    // s_axis_tready falls with the reset, not at the next edge, and accept with it
    #0.01;
    if (s_axis_tready !== 1'b0) begin
      $display("ERROR: s_axis_tready is %b 0.01 ns after rst_link_n fell (%s)", s_axis_tready, fall_note);
      errors++;
    end
    if (handshake) begin
      if (dut.accept !== 1'b0) begin
        $display("ERROR: accept is %b 0.01 ns after rst_link_n fell (%s)", dut.accept, fall_note);
        errors++;
      end
      accept_held = 1'b0;
      accept_watching = 1'b1;
    end

    // the source lowers tvalid before the edge, which ends the watch on its own
    if (offered) begin
      #(cycle_start + LINK_PERIOD - 0.02 - $realtime);
      watch_end = $realtime;
      s_axis_tvalid = 1'b0;
    end
    want_beat_valid = offered ? 1'b0 : before_accept;
    @(posedge clk_link);
    watching = 1'b0;
    accept_watching = 1'b0;
    #0.01;
    if (dut.beat_valid !== want_beat_valid) begin
      $display("ERROR: beat_valid took %b at the edge after rst_link_n fell, %b expected (%s)", dut.beat_valid,
               want_beat_valid, fall_note);
      errors++;
    end
    if (dut.write_bin !== before_write_bin_next) begin
      $display("ERROR: write pointer took %0d at the edge after rst_link_n fell, %0d expected (%s)", dut.write_bin,
               before_write_bin_next, fall_note);
      errors++;
    end

    repeat (3) @(posedge clk_link);
    #4.3;
    rst_link_n = 1'b1;
    ready_percent = 100;
    wait_ready(60);
    repeat (5) @(posedge clk_link);
    marker_watch = 1'b0;

    // the offered beat never reaches the store, so the marker is the only entry after the edge
    if (dut.write_bin !== before_write_bin_next + 5'd1) begin
      $display("ERROR: write pointer at %0d after the release, %0d expected with the marker alone (%s)", dut.write_bin,
               before_write_bin_next + 5'd1, fall_note);
      errors++;
    end
    if (markers_in_reset != 0) begin
      $display("ERROR: %0d marker entries written while rst_link_n was low (%s)", markers_in_reset, fall_note);
      errors++;
    end
    if (markers_after_release != 1) begin
      $display("ERROR: %0d marker entries written after rst_link_n was released, 1 expected (%s)",
               markers_after_release, fall_note);
      errors++;
    end
    if (early_ready != 0) begin
      $display("ERROR: s_axis_tready high before the marker entry was written (%s)", fall_note);
      errors++;
    end
    $display("rst_link_n fell (%s): write_en %b, write_bin_next %0d, accept %b before the fall", fall_note,
             before_write_en, before_write_bin_next, before_accept);
    $display("  marker entries %0d while low and %0d after the release", markers_in_reset, markers_after_release);
    settle();
  endtask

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

    // rst_link_n between edges, 0.15 ns before one and in mid-cycle
    directed = 1'b1;
    for (int state = 0; state < 4; state++) begin
      link_reset_between_edges(state, 0.15);
      link_reset_between_edges(state, 10.3);
    end
    directed = 1'b0;
    $display("%0d link resets between edges, %0d held inputs that moved", directed_falls, hold_violations);

    if (errors == 0 && accepted > 5000 && directed_falls == 8) begin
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
