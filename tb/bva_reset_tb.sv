module bva_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_RESULTS = 4096;
  localparam int LINK_PERIOD_PS = 20000;
  localparam int LINK_PHASE_PS = 7319;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int STRAY_CYCLES = 6000;
  localparam int IDLE_LIMIT = 50000;
  localparam int LONG_STALL = 30000;
  localparam int MAX_ERRORS = 10;
  localparam int READY_LOW_EDGES = 5;

  localparam logic [83:0] UNREAD = '1;
  localparam logic [95:0] UNREAD_EVENT = '1;

  // event kind in [91:88], timing in [95:92]
  localparam logic [3:0] LINK_EVENT = 4'd1;
  localparam logic [3:0] PULSE_RETRY = 4'd3;
  localparam logic [3:0] PULSE_HELD = 4'd4;
  localparam logic [3:0] PULSE_ABANDON = 4'd5;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_link_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [16:0] s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bva dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case data
  logic [83:0] beat_file [MAX_BEATS];
  logic [95:0] event_file [MAX_EVENTS];
  logic [83:0] expect_file [MAX_RESULTS];

  int beat_count = 0;
  int event_count = 0;
  int expect_count = 0;

  // settings
  string case_name = "";
  real   period_ns = 13.333;
  int    gaps = 0;
  int    stall = 0;
  int    seed = 1;

  // state shared by the processes
  bit          started = 1'b0;
  bit          draining = 1'b0;
  int          errors = 0;
  longint      core_cycle = 0;
  longint      last_progress = 0;
  int          beats_sent = 0;
  int          beats_taken = 0;
  int          ingress_waits = 0;
  int          pulses = 0;
  int          expect_next = 0;
  int          received = 0;
  int          sequence_count = 0;
  bit          hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  int          release_edges = 0;
  int          access_edges = 0;
  realtime     last_link_edge = 0.0;
  int          stall_left = 0;
  bit          long_stall_done = 1'b0;
  int unsigned random_state = 32'h1;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string fields(logic [63:0] beat);
    string text;
    text = $sformatf("sequence %0d framing_error %0d label_overflow %0d edge_overflow %0d accepted %0d",
                     beat[63:62], beat[61], beat[60], beat[59], beat[58]);
    text = {text, $sformatf(" edge_points %0d largest_void_ratio %0d void_ratio %0d", beat[57:49], beat[48:39], beat[38:29])};
    text = {text, $sformatf(" void_count %0d diameter %0d ball_id 0x%04h", beat[28:22], beat[21:16], beat[15:0])};
    return text;
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL at %0t: %s", $realtime, reason);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic fatal(string reason);
    $display("BENCH FAIL at %0t: %s", $realtime, reason);
    errors++;
    $finish;
  endtask

  function automatic logic [3:0] event_timing(int index);
    return event_file[index][95:92];
  endfunction

  function automatic int event_beat(int index);
    return int'(event_file[index][87:64]);
  endfunction

  function automatic int event_delay_ps(int index);
    return int'(event_file[index][63:32]);
  endfunction

  function automatic int event_hold_ps(int index);
    return int'(event_file[index][31:0]);
  endfunction

  // last beat of the packet that holds a beat, or -1 when no tlast follows
  function automatic int packet_end(int first);
    for (int i = first; i < beat_count; i++) begin
      if (beat_file[i][81]) return i;
    end
    return -1;
  endfunction

  // case loading
  task automatic load_case();
    string folder;
    bit    ended;
    int    beat;

    foreach (beat_file[i]) beat_file[i] = UNREAD;
    foreach (event_file[i]) event_file[i] = UNREAD_EVENT;
    foreach (expect_file[i]) expect_file[i] = UNREAD;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "beats.hex"}, beat_file);
    $readmemh({folder, "events.hex"}, event_file);
    $readmemh({folder, "expect.hex"}, expect_file);

    ended = 1'b0;
    for (int i = 0; i < MAX_BEATS && !ended; i++) begin
      if (beat_file[i] === UNREAD) fatal({folder, "beats.hex is missing or has no end line"});
      else if (beat_file[i] == '0) ended = 1'b1;
      else if (beat_file[i][83:82] != 2'b10) fatal($sformatf("beats.hex line %0d is malformed", i + 1));
      else beat_count++;
    end
    if (!ended) fatal("beats.hex is longer than the bench can hold");
    if (beat_count == 0) fatal("beats.hex holds no beat");

    // every event is a rst_link_n pulse on a beat of its own, inside one clk_link cycle
    ended = 1'b0;
    for (int i = 0; i < MAX_EVENTS && !ended; i++) begin
      beat = event_beat(i);
      if (event_file[i] === UNREAD_EVENT) fatal({folder, "events.hex is missing or has no end line"});
      else if (event_file[i] == '0) ended = 1'b1;
      else if (event_file[i][91:88] != LINK_EVENT || !(event_timing(i) inside {PULSE_RETRY, PULSE_HELD, PULSE_ABANDON})) begin
        fatal($sformatf("events.hex line %0d has an unknown kind (this bench runs rst_link_n pulses only)", i + 1));
      end
      else if (beat >= beat_count) fatal($sformatf("events.hex line %0d needs an offered beat of its own", i + 1));
      else if (i > 0 && beat <= event_beat(i - 1)) fatal($sformatf("events.hex line %0d is out of order or shares a beat", i + 1));
      else if (event_delay_ps(i) <= DRIVE_DELAY * 1000.0 || event_hold_ps(i) < 2
               || longint'(event_delay_ps(i)) + longint'(event_hold_ps(i)) >= LINK_PERIOD_PS) begin
        fatal($sformatf("events.hex line %0d needs a rst_link_n pulse that ends before the next clk_link edge", i + 1));
      end
      else if (event_timing(i) == PULSE_ABANDON
               && (beat == 0 || beat_file[beat - 1][81] || packet_end(beat) < 0 || packet_end(beat) + 1 >= beat_count)) begin
        fatal($sformatf("events.hex line %0d gives up a packet that it does not cut or that no packet follows", i + 1));
      end
      else if (i > 0 && event_timing(i - 1) == PULSE_ABANDON && beat <= packet_end(event_beat(i - 1)) + 1) begin
        fatal($sformatf("events.hex line %0d falls on a given-up packet or on the first beat after it", i + 1));
      end
      else event_count++;
    end
    if (!ended) fatal("events.hex is longer than the bench can hold");

    ended = 1'b0;
    for (int i = 0; i < MAX_RESULTS && !ended; i++) begin
      if (expect_file[i] === UNREAD) fatal({folder, "expect.hex is missing or has no end line"});
      else if (expect_file[i] == '0) ended = 1'b1;
      else if (expect_file[i][83:80] != 4'd1 || expect_file[i][63:62] != 2'd0) fatal($sformatf("expect.hex line %0d is malformed", i + 1));
      else if (i > 0 && expect_file[i][79:64] <= expect_file[i - 1][79:64]) fatal($sformatf("expect.hex line %0d is out of order", i + 1));
      else expect_count++;
    end
    if (!ended) fatal("expect.hex is longer than the bench can hold");

    $display("bench: case %s, %0d beats, %0d rst_link_n pulses, %0d results expected", case_name, beat_count, event_count,
             expect_count);
  endtask

  // clocks
  task automatic run_clocks();
    longint core_period_ps;
    realtime core_high;
    realtime core_low;
    core_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    core_high = real'(core_period_ps / 2) / 1000.0;
    core_low = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    fork
      forever begin
        #(core_low) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      begin
        #(LINK_PHASE_PS / 1000.0);
        forever begin
          clk_link = 1'b1;
          #(LINK_PERIOD_PS / 2000.0) clk_link = 1'b0;
          #(LINK_PERIOD_PS / 2000.0);
        end
      end
    join_none
  endtask

  // results
  task automatic take_result(logic [63:0] beat);
    logic [63:0] expected;
    int ordinal;

    received++;
    last_progress = core_cycle;
    if (expect_next >= expect_count) begin
      fail($sformatf("result beat %0d was not expected: 0x%016h (%s)", received - 1, beat, fields(beat)));
    end else begin
      expected = {2'(sequence_count), expect_file[expect_next][61:0]};
      ordinal = int'(expect_file[expect_next][79:64]);
      if (beat !== expected) begin
        fail($sformatf("result beat %0d, tile %0d: got 0x%016h, expected 0x%016h", received - 1, ordinal, beat, expected));
        $display("  got      %s", fields(beat));
        $display("  expected %s", fields(expected));
      end
      expect_next++;
    end
    sequence_count++;
  endtask

  function automatic bit next_tready();
    if (draining || stall == 0) return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (!long_stall_done && received >= 1) begin
      long_stall_done = 1'b1;
      stall_left = LONG_STALL;
      return 1'b0;
    end
    return random_next() % 2 == 0;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (started) begin
      if ($isunknown({m_axis_tvalid, m_axis_tlast})) begin
        fail($sformatf("m_axis_tvalid %b or m_axis_tlast %b is unknown", m_axis_tvalid, m_axis_tlast));
      end else begin
        if (hold_pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data)) begin
          fail($sformatf("result 0x%016h changed or withdrawn without a transfer (now valid %b, 0x%016h)",
                         held_data, m_axis_tvalid, m_axis_tdata));
        end
        if (m_axis_tvalid && !m_axis_tlast) fail("m_axis_tlast is low on a result beat");
        if (m_axis_tvalid && m_axis_tready) take_result(m_axis_tdata);
        hold_pending = m_axis_tvalid && !m_axis_tready;
        held_data = m_axis_tdata;
      end
      if (core_cycle - last_progress > IDLE_LIMIT) begin
        fatal($sformatf("watchdog: no beat, result or reset in %0d clk_core cycles (%0d of %0d beats sent, %0d of %0d results)",
                        IDLE_LIMIT, beats_sent, beat_count, expect_next, expect_count));
      end
    end
    m_axis_tready <= next_tready();
  end

  // ingress port at the clk_link edges
  always @(posedge clk_link) begin
    last_link_edge = $realtime;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) beats_taken++;
    if (rst_link_n !== 1'b1 || rst_core_n !== 1'b1) begin
      release_edges = READY_LOW_EDGES;
    end else if (started) begin
      if (release_edges > 0) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b at clk_link edge %0d after a reset was released", s_axis_tready,
                         READY_LOW_EDGES + 1 - release_edges));
        end
        release_edges--;
      end
      if (access_edges > 0) begin
        access_edges--;
        if (access_edges == 0 && s_axis_tvalid !== 1'b1) fail("no beat is offered at the clk_link edge due after the pulse");
      end
      if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready %b is unknown", s_axis_tready));
    end
  end

  // rst_link_n pulse
  // no clk_link edge falls in the pulse, so the edge checks after the release are armed here
  task automatic pulse(int index);
    logic [3:0] timing;
    string      source;

    timing = event_timing(index);
    #(last_link_edge + real'(event_delay_ps(index)) / 1000.0 - $realtime);
    if (beats_taken != beats_sent) fail($sformatf("%0d beats were taken at the port before the pulse, and the bench sent %0d",
                                                  beats_taken, beats_sent));

    // the source must hold s_axis_tvalid low only at clk_link edges in reset, so a held beat stays offered
    rst_link_n = 1'b0;
    if (timing != PULSE_HELD) s_axis_tvalid = 1'b0;
    pulses++;
    case (timing)
      PULSE_RETRY: source = "offered again after the next edge";
      PULSE_HELD: source = "held through the pulse";
      default: source = "given up with its packet";
    endcase
    $display("bench: rst_link_n pulse of %0d ps at %0t, %0d ps after the clk_link edge, beat %0d %s, %0d beats sent",
             event_hold_ps(index), $realtime, event_delay_ps(index), event_beat(index), source, beats_sent);

    #1ps;
    if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b just after rst_link_n was asserted", s_axis_tready));
    #(real'(event_hold_ps(index) - 1) / 1000.0);
    rst_link_n = 1'b1;
    release_edges = READY_LOW_EDGES;
    access_edges = timing == PULSE_HELD ? 1 : 2;
    last_progress = core_cycle;
  endtask

  // ingress
  // the stream is driven a short time after the clk_link edge, because Verilator runs a
  // nonblocking assignment in an initial block as a blocking one, which would race the edge
  task automatic offer(int index);
    s_axis_tdata = beat_file[index][63:0];
    s_axis_tuser = beat_file[index][80:64];
    s_axis_tlast = beat_file[index][81];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic send_stream();
    int         event_index;
    int         gap;
    logic [3:0] timing;

    event_index = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (gaps != 0) begin
        gap = 0;
        if (random_next() % 4 == 0) gap = 1 + random_next() % 8;
        if (random_next() % 512 == 0) gap = 200;
        if (gap > 0) begin
          s_axis_tvalid = 1'b0;
          repeat (gap) @(posedge clk_link);
          #(DRIVE_DELAY);
        end
      end
      offer(beat);

      // pulse in a handshake cycle
      // a source that lowered s_axis_tvalid offers again just after the next edge, with no gap,
      // and one that gives up its packet goes on with the first beat of the next
      if (event_index < event_count && event_beat(event_index) == beat) begin
        timing = event_timing(event_index);
        while (s_axis_tready !== 1'b1) begin
          @(posedge clk_link);
          #(DRIVE_DELAY);
        end
        pulse(event_index);
        event_index++;
        if (timing != PULSE_HELD) begin
          @(posedge clk_link);
          #(DRIVE_DELAY);
          if (timing == PULSE_ABANDON) beat = packet_end(beat) + 1;
          offer(beat);
        end
      end

      // handshake
      @(posedge clk_link);
      while (s_axis_tready !== 1'b1) begin
        ingress_waits++;
        @(posedge clk_link);
      end
      beats_sent++;
      last_progress = core_cycle;
      #(DRIVE_DELAY);
    end
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    realtime limit;

    if (!$value$plusargs("case=%s", case_name)) fatal("no +case=NAME given");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h2545f491);
    if (random_state == 0) random_state = 32'h1;
    $display("bench: clk_core %.3f ns, gaps %0d, stall %0d, seed %0d", period_ns, gaps, stall, seed);

    load_case();

    // watchdog on simulated time
    limit = 2.0e6 + real'(beat_count) * 200.0 + real'(expect_count) * 50.0e3;
    for (int i = 0; i < event_count; i++) limit += real'(event_delay_ps(i) + event_hold_ps(i)) / 1000.0;
    fork
      begin
        #(limit);
        fatal($sformatf("watchdog: run passed %.0f ns (%0d of %0d beats sent, %0d of %0d results)",
                        limit, beats_sent, beat_count, expect_next, expect_count));
      end
    join_none

    // power-on reset, both domains
    run_clocks();
    repeat (6) @(posedge clk_link);
    #3.1;
    rst_link_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #5.3;
    rst_core_n = 1'b1;
    started = 1'b1;
    last_progress = core_cycle;
    @(posedge clk_link);
    #(DRIVE_DELAY);

    send_stream();

    while (expect_next < expect_count) @(posedge clk_core);
    draining = 1'b1;
    repeat (STRAY_CYCLES) @(posedge clk_core);

    if (beats_taken != beats_sent) fail($sformatf("%0d beats were taken at the port, and the bench sent %0d", beats_taken, beats_sent));
    $display("bench: %0d beats sent in %0d link cycles with s_axis_tready low, %0d rst_link_n pulses, %0d results received",
             beats_sent, ingress_waits, pulses, received);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
