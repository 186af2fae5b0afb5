module bva_link_rx
  import bva_pkg::*;
(
  input  logic                  clk_link,
  input  logic                  link_rst_n,
  input  logic                  link_ptr_rst_n,
  input  logic [63:0]           s_axis_tdata,
  input  logic [16:0]           s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  input  logic                  clk_core,
  input  logic                  core_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [FIFO_WIDTH-1:0] rd_data
);

  localparam logic [FIFO_WIDTH-1:0] MARKER_ENTRY = {1'b1, {(FIFO_WIDTH - 1){1'b0}}};

  logic [FIFO_WIDTH-1:0] store [16];

  logic [4:0]            write_bin;
  logic [4:0]            write_gray;
  logic [4:0]            write_bin_next;
  logic [4:0]            read_gray_link;
  logic [4:0]            read_bin_link;
  logic [4:0]            held_next;
  logic                  core_up_link;
  logic [1:0]            link_run_stage;
  logic                  link_run;
  logic                  marker_done;
  logic                  marker_write;
  logic                  accept;
  logic                  ready_next;
  logic                  beat_valid;
  logic [FIFO_WIDTH-1:0] beat_data;
  logic                  write_en;
  logic                  full;

  logic [4:0]            read_bin;
  logic [4:0]            read_gray;
  logic [4:0]            read_bin_next;
  logic [4:0]            write_gray_core;
  logic                  core_up;
  logic                  store_valid;
  logic                  load;

  // link reset as seen at clock edges
  // link_rst_n falls at once, so it is sampled twice before it reaches any register
  // that rst_link_n leaves uncleared; only s_axis_tready falls with it at once
  always_ff @(posedge clk_link or negedge link_ptr_rst_n) begin
    if (!link_ptr_rst_n) begin
      link_run_stage <= '0;
    end else begin
      link_run_stage <= {link_run_stage[0], link_rst_n};
    end
  end

  assign link_run = link_run_stage[1];

  // input register
  // neither it nor the pointers are cleared by rst_link_n, so an accepted beat is never lost.
  // The handshake follows s_axis_tready itself, which falls at once with a link reset. link_run
  // stays high for two edges after the assertion, and a short reset lets the source offer a beat
  // again before it falls.
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk_link or negedge link_ptr_rst_n) begin
    if (!link_ptr_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk_link) begin
    if (accept) begin
      beat_data <= {1'b0, s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  // write side
  // a held beat always finds room, because ready counted it
  assign read_bin_link = {read_gray_link[4],
                          ^read_gray_link[4:3],
                          ^read_gray_link[4:2],
                          ^read_gray_link[4:1],
                          ^read_gray_link[4:0]};
  assign full = (write_bin - read_bin_link) == 5'd16;
  assign marker_write = link_run & ~marker_done & core_up_link & ~beat_valid & ~full;
  assign write_en = beat_valid | marker_write;
  assign write_bin_next = write_bin + {4'd0, write_en};
  assign held_next = write_bin_next + {4'd0, accept} - read_bin_link;

  always_ff @(posedge clk_link) begin
    if (write_en) begin
      store[write_bin[3:0]] <= beat_valid ? beat_data : MARKER_ENTRY;
    end
  end

  always_ff @(posedge clk_link or negedge link_ptr_rst_n) begin
    if (!link_ptr_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // marker and ready
  // s_axis_tready is registered, so it counts this cycle's beat and write; link_run clears the
  // marker flag at an edge, and one marker is written once the link reset is released
  assign ready_next = link_run & (marker_done | marker_write) & core_up_link & (held_next != 5'd16);

  always_ff @(posedge clk_link or negedge link_ptr_rst_n) begin
    if (!link_ptr_rst_n) begin
      marker_done <= 1'b0;
    end else begin
      marker_done <= link_run & (marker_done | marker_write);
    end
  end

  // s_axis_tready falls as soon as either reset is asserted
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  bva_sync #(
    .WIDTH (5)
  ) u_read_ptr_sync (
    .clk      (clk_link),
    .rst_n    (link_ptr_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_link)
  );

  bva_sync #(
    .WIDTH (1)
  ) u_core_up_sync (
    .clk      (clk_link),
    .rst_n    (link_ptr_rst_n),
    .async_in (core_up),
    .sync_out (core_up_link)
  );

  // read side
  bva_sync #(
    .WIDTH (5)
  ) u_write_ptr_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign store_valid = write_gray_core != read_gray;
  assign load = store_valid & (~rd_valid | rd_ready);
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      read_bin <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (load) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      rd_valid <= store_valid | (rd_valid & ~rd_ready);
    end
  end

  // read register
  // the store word is taken into clk_core here, so the crossing ends inside this unit
  always_ff @(posedge clk_core) begin
    if (load) begin
      rd_data <= store[read_bin[3:0]];
    end
  end

endmodule
