module bva_tb;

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
  localparam int WORKLOAD_TILE_CYCLES = 3072;
  localparam int WORKLOAD_EDGE_POINTS = 192;

  localparam logic [83:0] UNREAD = '1;

  // event kinds in [91:88], and in [95:92] when a reset asserts
  localparam logic [3:0] LINK_EVENT = 4'd1;
  localparam logic [3:0] CORE_EVENT = 4'd2;
  localparam logic [3:0] STALL_EVENT = 4'd3;
  localparam logic [3:0] BETWEEN_BEATS = 4'd0;
  localparam logic [3:0] IN_HANDSHAKE = 4'd1;
  localparam logic [3:0] READY_LOW = 4'd2;
  localparam int RELEASE_EDGES = 2;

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
  int cut_start [MAX_EVENTS];

  // settings
  string case_name = "";
  string test_name = "";
  real   period_ns = 13.333;
  int    gaps = 0;
  int    stall = 0;
  int    seed = 1;
  bit    workload = 1'b0;

  // state shared by the processes
  bit          started = 1'b0;
  bit          sending_done = 1'b0;
  bit          draining = 1'b0;
  int          errors = 0;
  longint      core_cycle = 0;
  longint      last_progress = 0;
  int          beats_sent = 0;
  int          beats_taken = 0;
  int          ingress_waits = 0;
  int          tiles_started = 0;
  bit          tile_packet = 1'b0;
  bit          packet_start = 1'b1;
  realtime     last_handshake = 0.0;
  int          expect_next = 0;
  int          dropped = 0;
  int          received = 0;
  int          sequence_count = 0;
  bit          hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  int          core_reset_edges = 0;
  int          link_reset_edges = 0;
  int          core_release_edges = 0;
  int          link_release_edges = 0;
  bit          link_access_due = 1'b0;
  realtime     last_link_edge = 0.0;
  realtime     last_assertion = -1.0;
  bit          stall_forced = 1'b0;
  int          offered_beat = 0;
  bit          release_ready = 1'b0;
  int          stall_left = 0;
  bit          long_stall_done = 1'b0;
  longint      result_cycle [MAX_RESULTS];
  longint      tile_end_cycle [MAX_RESULTS];
  int          result_edge_points [MAX_RESULTS];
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

  function automatic logic [3:0] event_kind(int index);
    return event_file[index][91:88];
  endfunction

  function automatic logic [3:0] event_timing(int index);
    return event_file[index][95:92];
  endfunction

  function automatic int event_beat(int index);
    return int'(event_file[index][87:64]);
  endfunction

  // first beat of the packet that an event cuts
  function automatic int cut_packet_start(int index);
    int first;
    first = event_beat(index) - 1;
    while (first > 0 && !beat_file[first - 1][81]) begin
      for (int i = 0; i < index; i++) begin
        if (event_beat(i) == first && event_kind(i) != STALL_EVENT) return first;
      end
      first--;
    end
    return first;
  endfunction

  // case loading
  task automatic load_case();
    string folder;
    bit    ended;

    foreach (beat_file[i]) beat_file[i] = UNREAD;
    foreach (event_file[i]) event_file[i] = {12{8'hff}};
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

    ended = 1'b0;
    for (int i = 0; i < MAX_EVENTS && !ended; i++) begin
      if (event_file[i] === {12{8'hff}}) fatal({folder, "events.hex is missing or has no end line"});
      else if (event_file[i] == '0) ended = 1'b1;
      else if (!(event_file[i][91:88] inside {LINK_EVENT, CORE_EVENT, STALL_EVENT})
               || !(event_file[i][95:92] inside {BETWEEN_BEATS, IN_HANDSHAKE, READY_LOW})
               || (event_file[i][91:88] == STALL_EVENT && event_file[i][95:92] != BETWEEN_BEATS)) begin
        fatal($sformatf("events.hex line %0d has an unknown kind", i + 1));
      end
      else if (event_file[i][87:64] > beat_count) fatal($sformatf("events.hex line %0d is beyond the last beat", i + 1));
      else if (i > 0 && event_file[i][87:64] < event_file[i - 1][87:64]) fatal($sformatf("events.hex line %0d is out of order", i + 1));
      else if (i > 0 && event_file[i][87:64] == event_file[i - 1][87:64]
               && (event_file[i][95:92] != BETWEEN_BEATS || event_file[i - 1][95:92] != BETWEEN_BEATS)) begin
        fatal($sformatf("events.hex line %0d shares the beat of an event that needs it offered", i + 1));
      end
      else if (event_file[i][95:92] != BETWEEN_BEATS && (event_file[i][87:64] >= beat_count
               || event_file[i][63:32] <= DRIVE_DELAY * 1000.0 || event_file[i][63:32] >= LINK_PERIOD_PS)) begin
        fatal($sformatf("events.hex line %0d needs an offered beat of its own and a delay within the clk_link cycle", i + 1));
      end
      else if (event_file[i][95:92] == READY_LOW && (event_file[i][87:64] == 0 || beat_file[event_file[i][87:64] - 1][81])) begin
        fatal($sformatf("events.hex line %0d waits for s_axis_tready low but cuts no packet", i + 1));
      end
      else event_count++;
    end
    if (!ended) fatal("events.hex is longer than the bench can hold");
    if (event_count > 0 && event_kind(event_count - 1) == STALL_EVENT) fatal("events.hex ends with a stall that no reset releases");
    for (int i = 0; i < event_count; i++) cut_start[i] = event_file[i][95:92] == READY_LOW ? cut_packet_start(i) : 0;

    ended = 1'b0;
    for (int i = 0; i < MAX_RESULTS && !ended; i++) begin
      if (expect_file[i] === UNREAD) fatal({folder, "expect.hex is missing or has no end line"});
      else if (expect_file[i] == '0) ended = 1'b1;
      else if (expect_file[i][83:80] != 4'd1 || expect_file[i][63:62] != 2'd0) fatal($sformatf("expect.hex line %0d is malformed", i + 1));
      else if (i > 0 && expect_file[i][79:64] <= expect_file[i - 1][79:64]) fatal($sformatf("expect.hex line %0d is out of order", i + 1));
      else expect_count++;
    end
    if (!ended) fatal("expect.hex is longer than the bench can hold");

    $display("bench: case %s, %0d beats, %0d reset events, %0d results expected", case_name, beat_count, event_count, expect_count);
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

    if (received < MAX_RESULTS) begin
      result_cycle[received] = core_cycle;
      result_edge_points[received] = int'(beat[57:49]);
    end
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
    if (release_ready) begin
      release_ready = 1'b0;
      return 1'b1;
    end
    if (stall_forced) return 1'b0;
    if (draining || workload || stall == 0) return 1'b1;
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
    if (rst_core_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = RELEASE_EDGES;
      if ((started || core_reset_edges > 3) && $realtime != last_assertion && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b while rst_core_n is asserted", m_axis_tvalid));
      end
      hold_pending = 1'b0;
    end else if (started) begin
      core_reset_edges = 0;
      if (core_release_edges > 0) begin
        if (m_axis_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_tvalid is %b at clk_core edge %0d after rst_core_n was released", m_axis_tvalid,
                         RELEASE_EDGES + 1 - core_release_edges));
        end
        core_release_edges--;
      end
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
    end
    if (started && core_cycle - last_progress > IDLE_LIMIT) begin
      fatal($sformatf("watchdog: no beat, result or reset in %0d clk_core cycles (%0d of %0d beats sent, %0d of %0d results)",
                      IDLE_LIMIT, beats_sent, beat_count, expect_next, expect_count));
    end
    m_axis_tready <= next_tready();
  end

  // reset checks at the ports
  // the power-on reset is judged from its fourth edge, because the design starts from random contents
  always @(posedge clk_link) begin
    last_link_edge = $realtime;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) beats_taken++;
    if (rst_link_n !== 1'b1 || rst_core_n !== 1'b1) begin
      link_reset_edges++;
      link_release_edges = RELEASE_EDGES;
      if ((started || link_reset_edges > 3) && $realtime != last_assertion && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b while a reset is asserted", s_axis_tready));
      end
    end else if (started) begin
      link_reset_edges = 0;
      if (link_release_edges > 0) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b at clk_link edge %0d after a reset was released", s_axis_tready,
                         RELEASE_EDGES + 1 - link_release_edges));
        end
        link_release_edges--;
      end
      if (link_access_due) begin
        if (s_axis_tvalid !== 1'b1 && !sending_done) fail("no beat is offered at the first clk_link edge after a reset was released");
        link_access_due = 1'b0;
      end
      if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready %b is unknown", s_axis_tready));
    end
  end

  task automatic check_reset_outputs(bit core);
    #1ps;
    if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b just after the reset was asserted", s_axis_tready));
    if (core && m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b just after rst_core_n was asserted", m_axis_tvalid));
  endtask

  // reset events
  task automatic apply_event(int index, realtime assert_at);
    logic [3:0] kind;
    realtime    hold;
    bit         beat_offered;
    bit         result_waiting;
    string      note;

    kind = event_kind(index);
    hold = real'(event_file[index][31:0]) / 1000.0;
    if (assert_at > $realtime) #(assert_at - $realtime);

    beat_offered = s_axis_tvalid === 1'b1;
    result_waiting = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    if (event_timing(index) != BETWEEN_BEATS
        && ($realtime - last_link_edge > real'(event_file[index][63:32]) / 1000.0 + 1ps
            || $realtime - last_link_edge < real'(event_file[index][63:32]) / 1000.0 - 1ps)) begin
      fail($sformatf("the reset does not fall %0d ps after the clk_link edge", event_file[index][63:32]));
    end
    if (kind == CORE_EVENT && stall_forced && !result_waiting) fail("no result waits on m_axis when rst_core_n is asserted in the stall");
    if (beats_taken != beats_sent) fail($sformatf("%0d beats were taken at the port before the reset, and the bench sent %0d", beats_taken, beats_sent));

    last_assertion = $realtime;
    if (kind == CORE_EVENT) begin
      rst_core_n = 1'b0;
      while (expect_next < expect_count && int'(expect_file[expect_next][79:64]) < tiles_started) begin
        expect_next++;
        dropped++;
      end
      sequence_count = 0;
      hold_pending = 1'b0;
    end else begin
      // the source holds s_axis_tvalid low while rst_link_n is asserted
      rst_link_n = 1'b0;
      s_axis_tvalid = 1'b0;
    end
    note = "";
    if (beat_offered) note = $sformatf(" with beat %0d offered and s_axis_tready %b", offered_beat, s_axis_tready);
    if (result_waiting) note = {note, " and a result waiting on m_axis"};
    $display("bench: %s asserted after %0d beats at %0t%s, %0d tiles started, %0d results dropped so far",
             kind == CORE_EVENT ? "rst_core_n" : "rst_link_n", beats_sent, $realtime, note, tiles_started, dropped);
    check_reset_outputs(kind == CORE_EVENT);

    if (hold > 1ps) #(hold - 1ps);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    packet_start = 1'b1;
    last_progress = core_cycle;

    // both ports are offered a transfer in the first cycle after the release
    stall_forced = 1'b0;
    m_axis_tready <= 1'b1;
    release_ready = 1'b1;
    link_access_due = 1'b1;
  endtask

  // ingress
  // the stream is driven a short time after the clk_link edge, because Verilator runs a
  // nonblocking assignment in an initial block as a blocking one, which would race the edge
  task automatic offer(int index);
    offered_beat = index;
    s_axis_tdata = beat_file[index][63:0];
    s_axis_tuser = beat_file[index][80:64];
    s_axis_tlast = beat_file[index][81];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic send_stream();
    int event_index;
    int gap;

    event_index = 0;
    for (int beat = 0; beat <= beat_count; beat++) begin
      bit reset_before;

      reset_before = 1'b0;
      while (event_index < event_count && event_beat(event_index) == beat && event_timing(event_index) == BETWEEN_BEATS) begin
        if (event_kind(event_index) == STALL_EVENT) begin
          stall_forced = 1'b1;
          $display("bench: m_axis_tready held low from beat %0d at %0t", beat, $realtime);
        end else begin
          s_axis_tvalid = 1'b0;
          apply_event(event_index, last_handshake + real'(event_file[event_index][63:32]) / 1000.0);
          reset_before = 1'b1;
        end
        event_index++;
      end
      if (beat == beat_count) break;

      if (!reset_before && gaps != 0) begin
        gap = 0;
        if (random_next() % 4 == 0) gap = 1 + random_next() % 8;
        if (random_next() % 512 == 0) gap = 200;
        if (gap > 0) begin
          s_axis_tvalid = 1'b0;
          repeat (gap) @(posedge clk_link);
          #(DRIVE_DELAY);
        end
      end

      // reset with s_axis_tready low, and during a stall with a result waiting on m_axis.
      // a beat offered with s_axis_tready low is taken if it rises first, so the event's own beat,
      // which the model puts after the reset, is offered only with the reset
      if (event_index < event_count && event_timing(event_index) == READY_LOW
          && beat > cut_start[event_index] && beat <= event_beat(event_index)) begin
        while (s_axis_tready === 1'b0 || beat == event_beat(event_index)) begin
          if (s_axis_tready === 1'b0 && (!stall_forced || m_axis_tvalid === 1'b1)) begin
            offer(beat);
            apply_event(event_index, last_link_edge + real'(event_file[event_index][63:32]) / 1000.0);
            // a link source starts its next packet, a core source keeps its beat
            if (event_kind(event_index) == LINK_EVENT) beat = event_beat(event_index);
            event_index++;
            break;
          end
          if (beat == event_beat(event_index)) s_axis_tvalid = 1'b0;
          else if (s_axis_tready === 1'b0) offer(beat);
          @(posedge clk_link);
          #(DRIVE_DELAY);
        end
      end
      offer(beat);

      // reset in a handshake cycle
      if (event_index < event_count && event_timing(event_index) == IN_HANDSHAKE && event_beat(event_index) == beat) begin
        while (s_axis_tready !== 1'b1) begin
          @(posedge clk_link);
          #(DRIVE_DELAY);
        end
        apply_event(event_index, last_link_edge + real'(event_file[event_index][63:32]) / 1000.0);
        event_index++;
        offer(beat);
      end

      @(posedge clk_link);
      while (s_axis_tready !== 1'b1) begin
        ingress_waits++;
        @(posedge clk_link);
      end

      beats_sent++;
      last_handshake = $realtime;
      last_progress = core_cycle;
      if (packet_start && !beat_file[beat][80]) begin
        tile_packet = 1'b1;
        tiles_started++;
      end else if (packet_start) begin
        tile_packet = 1'b0;
      end
      if (tile_packet && beat_file[beat][81] && tiles_started <= MAX_RESULTS) tile_end_cycle[tiles_started - 1] = core_cycle;
      packet_start = beat_file[beat][81];
      #(DRIVE_DELAY);
    end
    s_axis_tvalid = 1'b0;
    sending_done = 1'b1;
  endtask

  // workload figures
  task automatic report_workload();
    longint span;
    int     tile_cycles;
    int     edge_points;

    if (received < 4 || received > MAX_RESULTS) begin
      fail($sformatf("workload needs 4 to %0d results to measure, got %0d", MAX_RESULTS, received));
      return;
    end
    for (int i = 1; i < received; i++) begin
      $display("bench: result %0d at clk_core cycle %0d, %0d after the one before, %0d after its last beat, %0d edge points",
               i, result_cycle[i], result_cycle[i] - result_cycle[i - 1], result_cycle[i] - tile_end_cycle[i], result_edge_points[i]);
    end
    span = result_cycle[received - 1] - result_cycle[1];
    tile_cycles = int'(span / longint'(received - 2));
    edge_points = 256;
    for (int i = 2; i < received; i++) begin
      if (result_edge_points[i] < edge_points) edge_points = result_edge_points[i];
    end
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE edge_points %0d", edge_points);
    if (tile_cycles > WORKLOAD_TILE_CYCLES) fail($sformatf("tile_cycles %0d is above %0d", tile_cycles, WORKLOAD_TILE_CYCLES));
    if (edge_points < WORKLOAD_EDGE_POINTS) fail($sformatf("edge_points %0d is below %0d", edge_points, WORKLOAD_EDGE_POINTS));
  endtask

  initial begin
    realtime limit;

    if (!$value$plusargs("case=%s", case_name)) fatal("no +case=NAME given");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("seed=%d", seed));
    workload = test_name == "workload";
    if (test_name != "" && !workload) fatal({"unknown test ", test_name});
    if (workload) begin
      gaps = 0;
      stall = 0;
    end
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h2545f491);
    if (random_state == 0) random_state = 32'h1;
    $display("bench: clk_core %.3f ns, gaps %0d, stall %0d, seed %0d", period_ns, gaps, stall, seed);

    load_case();

    // watchdog on simulated time
    limit = 2.0e6 + real'(beat_count) * 200.0 + real'(expect_count) * 50.0e3;
    for (int i = 0; i < event_count; i++) limit += real'(event_file[i][63:32] + event_file[i][31:0]) / 1000.0;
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

    if (workload) report_workload();
    if (beats_taken != beats_sent) fail($sformatf("%0d beats were taken at the port, and the bench sent %0d", beats_taken, beats_sent));
    $display("bench: %0d beats sent in %0d link cycles with s_axis_tready low, %0d results received, %0d dropped by core resets",
             beats_sent, ingress_waits, received, dropped);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
