`timescale 1ns / 1ps

module bva_vote_bank_tb;

  localparam int WORDS = 512;
  localparam int GAP = 3;
  localparam int MAX_ERRORS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        vote_valid = 1'b0;
  logic [8:0]  vote_word = '0;
  logic        vote_half = 1'b0;
  logic        scan_valid = 1'b0;
  logic [8:0]  scan_word = '0;
  logic [31:0] scan_data;
  logic        busy;
  logic        ram_p0_en;
  logic        ram_p0_we;
  logic [3:0]  ram_p0_wmask;
  logic [8:0]  ram_p0_addr;
  logic [31:0] ram_p0_wdata;
  logic [31:0] ram_p0_rdata;
  logic        ram_p1_en;
  logic [8:0]  ram_p1_addr;
  logic [31:0] ram_p1_rdata;

  bva_vote_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .vote_valid   (vote_valid),
    .vote_word    (vote_word),
    .vote_half    (vote_half),
    .scan_valid   (scan_valid),
    .scan_word    (scan_word),
    .scan_data    (scan_data),
    .busy         (busy),
    .ram_p0_en    (ram_p0_en),
    .ram_p0_we    (ram_p0_we),
    .ram_p0_wmask (ram_p0_wmask),
    .ram_p0_addr  (ram_p0_addr),
    .ram_p0_wdata (ram_p0_wdata),
    .ram_p1_en    (ram_p1_en),
    .ram_p1_addr  (ram_p1_addr),
    .ram_p1_rdata (ram_p1_rdata)
  );

  bva_sram u_ram (
    .clk      (clk),
    .p0_en    (ram_p0_en),
    .p0_we    (ram_p0_we),
    .p0_wmask (ram_p0_wmask),
    .p0_addr  (ram_p0_addr),
    .p0_wdata (ram_p0_wdata),
    .p0_rdata (ram_p0_rdata),
    .p1_en    (ram_p1_en),
    .p1_addr  (ram_p1_addr),
    .p1_rdata (ram_p1_rdata)
  );

  always #6.6665 clk = ~clk;

  // counting model
  int unsigned count [WORDS][2];
  bit          known [WORDS];

  // checks due two cycles after issue, by cycle modulo 4
  bit          write_due [4];
  logic [8:0]  write_addr [4];
  logic [31:0] write_data [4];
  bit          read_due [4];
  bit          read_known [4];
  logic [31:0] read_data [4];

  int     errors = 0;
  int     votes = 0;
  int     scans = 0;
  longint cycle = 0;
  longint last_vote_cycle = -100;
  longint last_scan_cycle = -100;
  bit     in_reset = 1'b1;

  initial begin
    foreach (known[i]) known[i] = 1'b0;
    foreach (write_due[i]) write_due[i] = 1'b0;
    foreach (read_due[i]) read_due[i] = 1'b0;
  end

  function automatic logic [31:0] model_word(int word);
    return {16'(count[word][1]), 16'(count[word][0])};
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL at cycle %0d: %s", cycle, reason);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  // pipeline monitor
  always @(posedge clk) begin
    int slot;
    int due;

    cycle++;
    slot = int'(cycle % 4);
    due = int'((cycle + 2) % 4);

    if (in_reset) begin
      write_due[slot] = 1'b0;
      read_due[slot] = 1'b0;
    end else begin
      if (write_due[slot]) begin
        if (ram_p0_en !== 1'b1 || ram_p0_we !== 1'b1 || ram_p0_wmask !== 4'hf
            || ram_p0_addr !== write_addr[slot] || ram_p0_wdata !== write_data[slot]) begin
          fail($sformatf("port 0 write: got en %b we %b mask %b word %0d data 0x%08h, expected word %0d data 0x%08h",
                         ram_p0_en, ram_p0_we, ram_p0_wmask, ram_p0_addr, ram_p0_wdata,
                         write_addr[slot], write_data[slot]));
        end
        write_due[slot] = 1'b0;
      end else if (ram_p0_en !== 1'b0 && ram_p0_we !== 1'b0) begin
        fail($sformatf("port 0 write that no vote or scan asked for: en %b we %b word %0d data 0x%08h",
                       ram_p0_en, ram_p0_we, ram_p0_addr, ram_p0_wdata));
      end

      if (read_due[slot]) begin
        if (read_known[slot] && ram_p1_rdata !== read_data[slot]) begin
          fail($sformatf("scan read: memory holds 0x%08h, expected 0x%08h", ram_p1_rdata, read_data[slot]));
        end
        if (read_known[slot] && scan_data !== read_data[slot]) begin
          fail($sformatf("scan_data 0x%08h, expected 0x%08h", scan_data, read_data[slot]));
        end
        read_due[slot] = 1'b0;
      end

      if (vote_valid) begin
        if (!known[vote_word]) fail($sformatf("bench error: vote to word %0d before it was cleared", vote_word));
        if (ram_p1_en !== 1'b1 || ram_p1_addr !== vote_word) begin
          fail($sformatf("vote to word %0d: port 1 en %b word %0d in its issue cycle", vote_word, ram_p1_en, ram_p1_addr));
        end
        count[vote_word][vote_half]++;
        write_due[due] = 1'b1;
        write_addr[due] = vote_word;
        write_data[due] = model_word(int'(vote_word));
        votes++;
      end

      if (scan_valid) begin
        if (ram_p1_en !== 1'b1 || ram_p1_addr !== scan_word) begin
          fail($sformatf("scan of word %0d: port 1 en %b word %0d in its issue cycle", scan_word, ram_p1_en, ram_p1_addr));
        end
        read_due[due] = 1'b1;
        read_known[due] = known[scan_word];
        read_data[due] = model_word(int'(scan_word));
        write_due[due] = 1'b1;
        write_addr[due] = scan_word;
        write_data[due] = '0;
        count[scan_word][0] = 0;
        count[scan_word][1] = 0;
        known[scan_word] = 1'b1;
        scans++;
      end
    end
  end

  // stimulus, driven just after the rising edge
  task automatic idle(int cycles);
    vote_valid = 1'b0;
    scan_valid = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic vote(int word, int half);
    vote_valid = 1'b1;
    vote_word = 9'(word);
    vote_half = 1'(half);
    scan_valid = 1'b0;
    @(posedge clk);
    #1;
    last_vote_cycle = cycle;
    vote_valid = 1'b0;
  endtask

  // votes to one counter pair at the given slot distance
  task automatic vote_pair(int word, int first_half, int second_half, int distance);
    vote(word, first_half);
    if (distance > 1) idle(distance - 1);
    vote(word, second_half);
  endtask

  // scan and clear every word, starting GAP cycles after the last vote issued
  task automatic scan_pass();
    while (cycle + 1 - last_vote_cycle < GAP) idle(1);
    for (int word = 0; word < WORDS; word++) begin
      scan_valid = 1'b1;
      scan_word = 9'(word);
      vote_valid = 1'b0;
      @(posedge clk);
      #1;
    end
    scan_valid = 1'b0;
    last_scan_cycle = cycle;
  endtask

  // first vote of a tile, GAP cycles after the last scan read
  task automatic first_vote(int word, int half);
    while (cycle + 1 - last_scan_cycle < GAP) idle(1);
    vote(word, half);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    in_reset = 1'b1;
    vote_valid = 1'b0;
    scan_valid = 1'b0;
    foreach (known[i]) known[i] = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(4);
    in_reset = 1'b0;
  endtask

  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    int words [6] = '{0, 1, 2, 255, 510, 511};

    #1;
    apply_reset();

    // clear pass after reset, then the last word first
    scan_pass();
    first_vote(511, 0);

    // one word 1, 2 and 3 slots apart, one counter and both counters
    for (int distance = 1; distance <= 3; distance++) begin
      vote_pair(20 + distance, 0, 0, distance);
      idle(4);
      vote_pair(30 + distance, 1, 1, distance);
      idle(4);
      vote_pair(40 + distance, 0, 1, distance);
      idle(4);
      vote_pair(50 + distance, 1, 0, distance);
      idle(4);
    end

    // the same, with the votes between going to other words
    for (int distance = 2; distance <= 3; distance++) begin
      vote(60, 0);
      for (int i = 1; i < distance; i++) vote(61 + i, 1);
      vote(60, 0);
      idle(4);
    end

    // runs to one counter and alternating halves
    repeat (8) vote(70, 0);
    repeat (4) begin
      vote(71, 0);
      vote(71, 1);
    end
    repeat (3) begin
      vote(72, 1);
      vote(73, 0);
      vote(72, 1);
      idle(1);
    end

    // last vote to word 0, then the scan from word 0 at the least gap
    vote(0, 0);
    scan_pass();

    // dense random votes over few words, between two scan passes
    first_vote(511, 1);
    repeat (600) begin
      if (random_next() % 4 == 0) idle(1 + random_next() % 3);
      vote(words[random_next() % 6], int'(random_next() % 2));
    end
    vote(0, 1);
    scan_pass();

    // counts past eight bits in both halves
    first_vote(100, 0);
    for (int i = 0; i < 700; i++) begin
      vote(100, 0);
      if (i % 3 == 0) vote(100, 1);
      if (i % 7 == 0) idle(1);
    end
    scan_pass();

    // every word once
    first_vote(511, 0);
    for (int word = 0; word < WORDS - 1; word++) vote(word, word % 2);
    scan_pass();

    // reset with votes in flight, then a clear pass and a short tile
    first_vote(5, 0);
    vote(5, 1);
    vote(6, 0);
    apply_reset();
    scan_pass();
    first_vote(511, 0);
    vote_pair(5, 0, 0, 3);
    vote_pair(5, 1, 1, 1);
    scan_pass();
    idle(8);

    $display("bench: %0d votes, %0d scan reads", votes, scans);
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
