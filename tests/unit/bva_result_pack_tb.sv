`timescale 1ns/1ps

module bva_result_pack_tb;

  localparam int RESULTS = 300;
  localparam int ABOVE_RANDOM = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [41:0] in_fields;
  logic        in_ratio_en;
  logic [11:0] in_total_area;
  logic [11:0] in_largest_area;
  logic [11:0] in_ball_area;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  logic [63:0] expected [$];
  string       notes [$];
  int          errors = 0;
  int          beats = 0;
  int          full_seen = 0;
  int          saturated = 0;
  int          overflowed = 0;
  int          above = 0;
  int          offered = 0;
  int          boundary_balls [5] = '{1, 50, 1024, 2629, 4095};
  int          ready_rate = 50;

  always #6.6665 clk = ~clk;

  bva_result_pack dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_fields       (in_fields),
    .in_ratio_en     (in_ratio_en),
    .in_total_area   (in_total_area),
    .in_largest_area (in_largest_area),
    .in_ball_area    (in_ball_area),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  function automatic int ratio(input int area, input int ball);
    int q;
    q = (1024 * area) / ball;
    return q > 1023 ? 1023 : q;
  endfunction

  task automatic present(input logic [41:0] fields, input int enable, input int total, input int largest,
                         input int ball, input string note);
    logic [63:0] beat;
    @(negedge clk);
    in_valid = 1'b1;
    in_fields = fields;
    in_ratio_en = enable[0];
    in_total_area = 12'(total);
    in_largest_area = 12'(largest);
    in_ball_area = 12'(ball);
    beat = '0;
    beat[28:0] = in_fields[28:0];
    beat[61:49] = in_fields[41:29];
    // in_fields[40] is label_overflow, whose ratios read 1023
    if (enable != 0 && in_fields[40]) begin
      beat[38:29] = 10'd1023;
      beat[48:39] = 10'd1023;
      overflowed++;
    end else if (enable != 0) begin
      beat[38:29] = 10'(ratio(total, ball));
      beat[48:39] = 10'(ratio(largest, ball));
    end
    while (!in_ready) begin
      if (m_axis_tvalid && dut.entry_valid[3]) full_seen++;
      @(negedge clk);
    end
    expected.push_back(beat);
    notes.push_back(note);
    offered++;
    @(negedge clk);
    in_valid = 1'b0;
    in_fields = {$urandom, $urandom};
    in_total_area = 12'($urandom);
    in_largest_area = 12'($urandom);
    in_ball_area = 12'($urandom);
  endtask

  // random results, with areas at the edges of the division
  task automatic offer(input int k);
    int ball;
    int total;
    int largest;
    int enable;
    case (k % 6)
      0: ball = 1;
      1: ball = 4095;
      default: ball = $urandom_range(1, 4095);
    endcase
    case (k % 5)
      0: total = ball;
      1: total = 0;
      default: total = $urandom_range(0, ball);
    endcase
    largest = (k % 7 == 0) ? total : $urandom_range(0, total);
    enable = (k % 9 == 4) ? 0 : 1;
    if (enable != 0 && total == ball) saturated++;
    present({$urandom, $urandom}, enable, total, largest, ball, $sformatf("random %0d", k));
  endtask

  // areas above the ball area, which row spans give for nested or joined regions
  task automatic offer_area(input int total, input int largest, input int ball);
    logic [41:0] fields;
    fields = {$urandom, $urandom};
    fields[40] = 1'b0;
    if (total > ball || largest > ball) above++;
    present(fields, 1, total, largest, ball, $sformatf("total %0d largest %0d ball %0d", total, largest, ball));
  endtask

  // sink with random readiness, order, sequence and holding checks
  logic [63:0] held_data;
  logic        held = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!m_axis_tlast) begin
        $display("ERROR: tlast low");
        errors++;
      end
      if (held && !m_axis_tvalid) begin
        $display("ERROR: tvalid fell without a transfer");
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
          string note;
          want = expected.pop_front();
          note = notes.pop_front();
          want[63:62] = 2'(beats);
          if (m_axis_tdata !== want) begin
            $display("ERROR: beat %0d (%s) got %h want %h, void_ratio %0d want %0d, largest_void_ratio %0d want %0d",
                     beats, note, m_axis_tdata, want, m_axis_tdata[38:29], want[38:29], m_axis_tdata[48:39],
                     want[48:39]);
            errors++;
          end
        end
        beats++;
      end
    end
    m_axis_tready <= ($urandom_range(0, 99) < ready_rate);
  end

  initial begin
    in_fields = '0;
    in_ratio_en = 1'b0;
    in_total_area = '0;
    in_largest_area = '0;
    in_ball_area = 12'd1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < RESULTS; k++) begin
      ready_rate = (k < RESULTS / 2) ? 5 : 90;
      offer(k);
    end

    // areas above the ball area saturate at 1023
    ready_rate = 50;
    offer_area(2855, 2855, 2629);
    offer_area(2855, 1200, 2629);
    offer_area(3594, 3594, 2629);
    offer_area(4095, 4095, 2629);
    offer_area(4095, 2855, 2629);
    offer_area(2073, 2073, 50);
    offer_area(2073, 40, 50);

    // boundaries around the ball area
    foreach (boundary_balls[i]) begin
      int ball;
      ball = boundary_balls[i];
      offer_area(ball, ball, ball);
      offer_area(ball - 1, ball - 1, ball);
      if (ball < 4095) begin
        offer_area(ball + 1, ball + 1, ball);
        offer_area(ball + 1, ball - 1, ball);
      end
    end

    for (int k = 0; k < ABOVE_RANDOM; k++) begin
      int ball;
      int total;
      ball = $urandom_range(1, 4094);
      total = $urandom_range(ball + 1, 4095);
      offer_area(total, (k % 2 == 0) ? total : $urandom_range(0, total), ball);
    end
    while (expected.size() != 0) @(posedge clk);
    repeat (5) @(posedge clk);
    if (m_axis_tvalid) begin
      $display("ERROR: tvalid high with an empty queue");
      errors++;
    end
    $display("results %0d beats %0d waits on a full queue %0d saturated ratios %0d overflowed tiles %0d areas above the ball %0d",
             offered, beats, full_seen, saturated, overflowed, above);
    if (errors == 0 && beats == offered && full_seen > 0 && saturated > 0 && overflowed > 0 && above > 0)
      $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(13.333 * 200000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
