module bva_void_label
  import bva_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        segment_busy,
  output logic        done,

  input  logic        word_valid,
  input  logic [3:0]  word_candidate,
  input  logic [3:0]  word_seed,
  output logic        word_taken,

  output logic [6:0]  void_count,
  output logic [11:0] total_area,
  output logic [11:0] largest_area,
  output logic        label_overflow
);

  // a group is a run of columns with a candidate in the previous or the current row, and all of it is
  // 8-connected. The slot queue holds the slot of each run of the previous row in column order, followed
  // by the runs of the current row. A void closes when its group leaves no run and the queue names it no more.
  // A slot's area leaves out its span in the row it was last written in. That span is added when the slot
  // is read in a later row, which saves a sweep of the table at every row end.
  localparam int FIFO_DEPTH = 32;
  localparam int SLOTS = 32;

  logic        gated_clk;
  logic        active;

  // word queue from the segmenter
  logic [FIFO_DEPTH-1:0][7:0] word_store;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  word_count;
  logic        word_valid_now;
  logic [3:0]  candidate;
  logic [3:0]  seed;
  logic        load_word;

  // row position
  logic [3:0]  word_index;
  logic        row_odd;
  logic [2:0]  column;
  logic [63:0] previous_row;
  logic        previous_last;
  logic        current_last;
  logic        shifting;
  logic [3:0]  next_candidate;
  logic [3:0]  next_index;
  logic [4:0]  next_row;
  logic        next_previous_last;
  logic        next_current_last;
  logic        first_word;
  logic        last_word;
  logic [5:0]  above;
  logic [4:0]  here;
  logic [4:0]  next_open;
  logic [4:0]  next_close;
  logic [3:0]  next_pop;
  logic [3:0]  next_push;

  // column events
  logic [4:0]  close_at;
  logic [3:0]  pop_at;
  logic [3:0]  push_at;
  logic [4:0]  open_before;
  logic [4:0]  event_at;
  logic [3:0]  through;
  logic [2:0]  end_column;
  logic        word_finished;
  logic [2:0]  next_column;
  logic        do_close;
  logic        do_pop;
  logic        do_push;
  logic        new_group;
  logic        span_any;
  logic [1:0]  span_low;
  logic [1:0]  span_high;
  logic        seed_add;
  logic [3:0]  new_label;
  logic [1:0]  label_add;
  logic [6:0]  label_count;

  // open group, with the row span of its root slot
  logic [4:0]  root;
  logic [11:0] base_area;
  logic        group_seed;
  logic        group_spanned;
  logic [5:0]  group_first;
  logic [5:0]  group_last;
  logic [11:0] carried_area;
  logic        carried_spanned;
  logic [5:0]  carried_first;
  logic [5:0]  carried_last;
  logic [13:0] area_sum;
  logic        final_seed;
  logic        final_spanned;
  logic [5:0]  final_first;
  logic [5:0]  final_last;
  logic        released;

  // slot queue and table
  logic [SLOTS-1:0][4:0] slot_queue;
  logic [SLOTS-1:0]      slot_valid;
  logic [4:0]            head_pointer;
  logic [4:0]            tail_pointer;
  logic [4:0]            next_head_pointer;
  logic [4:0]            next_head_raw;
  logic [4:0]            head;
  logic [4:0]            compare_slot;
  logic [SLOTS-1:0]      slot_match;
  logic                  merge;
  logic                  referenced;
  logic [SLOTS-1:0]      slot_free;
  logic [4:0]            fresh_slot;
  logic [4:0]            push_slot;
  logic [SLOTS-1:0][11:0] slot_area;
  logic [SLOTS-1:0]      slot_seed;
  logic [SLOTS-1:0]      slot_spanned;
  logic [SLOTS-1:0]      slot_row_odd;
  logic [SLOTS-1:0][5:0] slot_first;
  logic [SLOTS-1:0][5:0] slot_last;
  logic [11:0]           head_area;
  logic                  head_seed;
  logic                  head_current;
  logic                  head_spanned;
  logic [5:0]            head_first;
  logic [5:0]            head_last;
  logic [6:0]            head_width;
  logic                  head_stale;

  // closed voids
  logic        closed_valid;
  logic        closed_seed;
  logic [11:0] closed_area;
  logic [12:0] total_sum;

  // clock gate
  // the clock also runs in reset, so that a reset held from power-up reaches these registers
  bva_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // word queue
  assign load_word = (word_count != 6'd0) & (~word_valid_now | word_finished);
  assign word_taken = load_word;

  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      word_store[write_pointer] <= {word_seed, word_candidate};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      word_count <= '0;
      word_valid_now <= 1'b0;
      candidate <= '0;
      seed <= '0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (load_word) begin
        read_pointer <= read_pointer + 5'd1;
        candidate <= word_store[read_pointer][3:0];
        seed <= word_store[read_pointer][7:4];
      end
      word_count <= word_count + {5'd0, word_valid} - {5'd0, load_word};
      if (load_word) begin
        word_valid_now <= 1'b1;
      end else if (word_finished) begin
        word_valid_now <= 1'b0;
      end
    end
  end

  // events of the next word, decoded as it is loaded
  // above[0] and here[0] are column -1, above[5] is column 4
  assign shifting = word_finished;
  assign next_candidate = word_store[read_pointer][3:0];
  assign next_index = shifting ? word_index + 4'd1 : word_index;
  assign first_word = (next_index == 4'd0);
  assign last_word = (next_index == 4'd15);
  assign next_row = shifting ? previous_row[8:4] : previous_row[4:0];
  assign next_previous_last = shifting ? previous_row[3] : previous_last;
  assign next_current_last = shifting ? candidate[3] : current_last;
  assign above = {~last_word & next_row[4], next_row[3:0], ~first_word & next_previous_last};
  assign here = {next_candidate, ~first_word & next_current_last};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic occupied;
      occupied = above[i+1] | here[i+1];
      next_open[i] = above[i] | here[i];
      next_close[i] = ~occupied & next_open[i];
      next_pop[i] = above[i+1] & ~above[i];
      next_push[i] = here[i+1] & ~here[i];
      new_label[i] = here[i+1] & ~here[i] & ~above[i] & ~above[i+1] & ~above[i+2];
    end
    next_open[4] = above[4] | here[4];
    next_close[4] = last_word & next_open[4];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_before <= '0;
      close_at <= '0;
      pop_at <= '0;
      push_at <= '0;
      label_add <= '0;
    end else if (load_word) begin
      open_before <= next_open;
      close_at <= next_close;
      pop_at <= next_pop;
      push_at <= next_push;
      label_add <= {1'b0, new_label[0]} + {1'b0, new_label[1]} + {1'b0, new_label[2]} + {1'b0, new_label[3]};
    end
  end

  // one event column a cycle, together with the quiet columns before it
  assign end_column = close_at[4] ? 3'd4 : 3'd3;

  always_comb begin
    logic       found;
    logic [2:0] stop;
    found = 1'b0;
    stop = end_column;
    event_at = close_at | {1'b0, pop_at | push_at};
    for (int i = 0; i < 5; i++) begin
      if (!found && (3'(i) >= column) && (3'(i) <= end_column) && event_at[i]) begin
        found = 1'b1;
        stop = 3'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      through[i] = (3'(i) >= column) & (3'(i) <= stop);
    end
    word_finished = word_valid_now & (stop == end_column);
    next_column = stop + 3'd1;
    do_close = word_valid_now & found & close_at[stop];
    do_pop = word_valid_now & found & (stop != 3'd4) & pop_at[stop[1:0]];
    do_push = word_valid_now & found & (stop != 3'd4) & push_at[stop[1:0]];
    new_group = ~open_before[stop];
  end

  // candidates of the current row in this cycle's columns
  always_comb begin
    logic [3:0] taken;
    taken = candidate & through;
    span_any = |taken;
    span_low = 2'd3;
    span_high = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (taken[i]) begin
        span_low = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (taken[i]) begin
        span_high = 2'(i);
      end
    end
  end

  assign seed_add = |(seed & candidate & through);

  // slot table read at the queue head
  assign head_area = slot_area[head];
  assign head_seed = slot_seed[head];
  assign head_current = (slot_row_odd[head] == row_odd);
  assign head_spanned = slot_spanned[head] & head_current;
  assign head_first = slot_first[head];
  assign head_last = slot_last[head];
  assign head_width = {1'b0, head_last} - {1'b0, head_first} + 7'd1;
  assign head_stale = slot_spanned[head] & ~head_current;
  assign merge = do_pop & ~new_group & (head != root);

  // lowest free slot
  always_comb begin
    fresh_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_free[i]) begin
        fresh_slot = 5'(i);
      end
    end
  end

  always_comb begin
    if (!new_group) begin
      push_slot = root;
    end else if (do_pop) begin
      push_slot = head;
    end else begin
      push_slot = fresh_slot;
    end
  end

  // area and span carried into this cycle: the open group's, the popped slot's or both at a merge
  // areas saturate at 4095, above any ball area, so their ratio reads 1023
  assign area_sum = (new_group ? 14'd0 : {2'd0, base_area}) + {2'd0, head_area}
                  + (head_stale ? {7'd0, head_width} : 14'd0);

  always_comb begin
    if (new_group) begin
      carried_area = '0;
      carried_spanned = 1'b0;
      carried_first = head_first;
      carried_last = head_last;
      if (do_pop) begin
        carried_area = (area_sum > 14'd4095) ? 12'd4095 : area_sum[11:0];
        carried_spanned = head_spanned;
      end
    end else if (merge) begin
      carried_area = (area_sum > 14'd4095) ? 12'd4095 : area_sum[11:0];
      carried_spanned = group_spanned | head_spanned;
      carried_first = group_first;
      carried_last = group_last;
      if (head_spanned && (!group_spanned || head_first < group_first)) begin
        carried_first = head_first;
      end
      if (head_spanned && (!group_spanned || head_last > group_last)) begin
        carried_last = head_last;
      end
    end else begin
      carried_area = base_area;
      carried_spanned = group_spanned;
      carried_first = group_first;
      carried_last = group_last;
    end
  end

  // the span grows by this cycle's candidates, which lie right of every earlier one in the row
  assign final_spanned = carried_spanned | span_any;
  assign final_first = carried_spanned ? carried_first : {word_index, span_low};
  assign final_last = span_any ? {word_index, span_high} : carried_last;
  assign final_seed = group_seed | seed_add;
  assign released = do_close & ~final_spanned & ~referenced;

  // slot queue, a ring with the head slot held in a register
  // one comparison an entry serves the relabelling at a merge and the reference check at a close
  assign compare_slot = do_close ? root : head;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_match[i] = slot_valid[i] & (slot_queue[i] == compare_slot);
    end
  end

  assign referenced = |slot_match;
  assign next_head_pointer = head_pointer + {4'd0, do_pop};
  assign next_head_raw = (do_push && tail_pointer == next_head_pointer) ? push_slot : slot_queue[next_head_pointer];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_queue <= '0;
      slot_valid <= '0;
      head_pointer <= '0;
      tail_pointer <= '0;
      head <= '0;
    end else if (start) begin
      slot_valid <= '0;
      head_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (do_push && tail_pointer == 5'(i)) begin
          slot_valid[i] <= 1'b1;
          slot_queue[i] <= push_slot;
        end else begin
          if (do_pop && head_pointer == 5'(i)) begin
            slot_valid[i] <= 1'b0;
          end
          if (merge && slot_match[i]) begin
            slot_queue[i] <= root;
          end
        end
      end
      head_pointer <= next_head_pointer;
      tail_pointer <= tail_pointer + {4'd0, do_push};
      head <= (merge && next_head_raw == head) ? root : next_head_raw;
    end
  end

  // slot table and open group
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= '1;
      root <= '0;
      base_area <= '0;
      group_seed <= 1'b0;
      group_spanned <= 1'b0;
      group_first <= '0;
      group_last <= '0;
      closed_valid <= 1'b0;
      closed_seed <= 1'b0;
      closed_area <= '0;
    end else if (start) begin
      slot_free <= '1;
      group_seed <= 1'b0;
      group_spanned <= 1'b0;
      base_area <= '0;
      closed_valid <= 1'b0;
    end else begin
      closed_valid <= 1'b0;
      if (do_close) begin
        if (released) begin
          closed_valid <= 1'b1;
          slot_free[root] <= 1'b1;
        end
        closed_seed <= final_seed;
        closed_area <= base_area;
        base_area <= '0;
        group_seed <= 1'b0;
        group_spanned <= 1'b0;
      end else if (new_group && (do_pop || do_push)) begin
        root <= push_slot;
        base_area <= carried_area;
        group_spanned <= final_spanned;
        group_first <= final_first;
        group_last <= final_last;
        if (do_pop) begin
          group_seed <= head_seed | seed_add;
        end else begin
          slot_free[fresh_slot] <= 1'b0;
          group_seed <= seed_add;
        end
      end else if (word_valid_now) begin
        base_area <= carried_area;
        group_spanned <= final_spanned;
        group_first <= final_first;
        group_last <= final_last;
        group_seed <= group_seed | seed_add | (merge & head_seed);
        if (merge) begin
          slot_free[head] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (do_close && !released) begin
      slot_area[root] <= base_area;
      slot_seed[root] <= final_seed;
      slot_spanned[root] <= final_spanned;
      slot_row_odd[root] <= row_odd;
      slot_first[root] <= final_first;
      slot_last[root] <= final_last;
    end
  end

  // row position and previous row
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      row_odd <= 1'b0;
      column <= '0;
      previous_row <= '0;
      previous_last <= 1'b0;
      current_last <= 1'b0;
      label_count <= '0;
      label_overflow <= 1'b0;
    end else if (start) begin
      word_index <= '0;
      row_odd <= 1'b0;
      column <= '0;
      previous_row <= '0;
      label_count <= '0;
      label_overflow <= 1'b0;
    end else if (word_finished) begin
      word_index <= word_index + 4'd1;
      if (word_index == 4'd15) begin
        row_odd <= ~row_odd;
      end
      column <= '0;
      previous_row <= {candidate, previous_row[63:4]};
      previous_last <= previous_row[3];
      current_last <= candidate[3];
      if (!label_overflow) begin
        if (label_count + {5'd0, label_add} > 7'd64) begin
          label_overflow <= 1'b1;
        end
        label_count <= label_count + {5'd0, label_add};
      end
    end else if (word_valid_now) begin
      column <= next_column;
    end
  end

  // void totals
  assign total_sum = {1'b0, total_area} + {1'b0, closed_area};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      void_count <= '0;
      total_area <= '0;
      largest_area <= '0;
    end else if (start) begin
      void_count <= '0;
      total_area <= '0;
      largest_area <= '0;
    end else if (closed_valid && closed_seed) begin
      void_count <= void_count + 7'd1;
      total_area <= (total_sum > 13'd4095) ? 12'd4095 : total_sum[11:0];
      if (closed_area > largest_area) begin
        largest_area <= closed_area;
      end
    end
  end

  // activity
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  assign done = active & ~segment_busy & (word_count == 6'd0) & ~word_valid_now & ~closed_valid;

endmodule
