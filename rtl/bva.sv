module bva
  import bva_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [16:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic link_rst_n;
  logic link_ptr_rst_n;

  logic                  fifo_valid;
  logic                  fifo_ready;
  logic [FIFO_WIDTH-1:0] fifo_data;

  context_t [1:0] contexts;
  logic [1:0]     half_release;

  logic [3:0]  fe_tile_en;
  logic [1:0]  fe_tile_owner;
  logic [8:0]  fe_tile_addr;
  logic [3:0]  fe_tile_mask;
  logic [31:0] fe_tile_data;

  logic        fe_edge_en;
  logic [8:0]  fe_edge_addr;
  logic [31:0] fe_edge_data;

  logic        accum_edge_en;
  logic [8:0]  accum_edge_addr;
  logic        analysis_edge_en;
  logic [8:0]  analysis_edge_addr;
  logic        analysis_edge_grant;
  logic [31:0] edge_rdata;
  logic [31:0] edge_p0_rdata;

  logic        center_valid;
  logic        center_ready;
  logic        center_half;
  logic        center_discard;
  logic [5:0]  center_x;
  logic [5:0]  center_y;

  logic [3:0]       an_tile_p0_en;
  logic [3:0][8:0]  an_tile_p0_addr;
  logic [3:0]       an_tile_p1_en;
  logic [3:0][8:0]  an_tile_p1_addr;
  logic [3:0][31:0] tile_p0_rdata;
  logic [3:0][31:0] tile_p1_rdata;

  // resets
  bva_reset_sync u_core_rst_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  bva_reset_sync u_link_rst_sync (
    .clk         (clk_link),
    .async_rst_n (rst_link_n & rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (link_rst_n)
  );

  bva_reset_sync u_link_ptr_rst_sync (
    .clk         (clk_link),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (link_ptr_rst_n)
  );

  // ingress
  bva_link_rx u_link_rx (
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
    .rd_valid       (fifo_valid),
    .rd_ready       (fifo_ready),
    .rd_data        (fifo_data)
  );

  bva_front_end u_front_end (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fifo_valid   (fifo_valid),
    .fifo_ready   (fifo_ready),
    .fifo_data    (fifo_data),
    .tile_en      (fe_tile_en),
    .tile_owner   (fe_tile_owner),
    .tile_addr    (fe_tile_addr),
    .tile_mask    (fe_tile_mask),
    .tile_data    (fe_tile_data),
    .edge_en      (fe_edge_en),
    .edge_addr    (fe_edge_addr),
    .edge_data    (fe_edge_data),
    .contexts     (contexts),
    .half_release (half_release)
  );

  // tile buffer
  // port 0 belongs to the front end while it writes that half, else to the void segmenter
  for (genvar i = 0; i < 4; i++) begin : g_tile
    logic        owned;
    logic        p0_en;
    logic [8:0]  p0_addr;

    assign owned = fe_tile_owner[i / 2];
    assign p0_en = owned ? fe_tile_en[i] : an_tile_p0_en[i];
    assign p0_addr = owned ? fe_tile_addr : an_tile_p0_addr[i];

    bva_sram u_tile_ram (
      .clk      (clk_core),
      .p0_en    (p0_en),
      .p0_we    (owned),
      .p0_wmask (fe_tile_mask),
      .p0_addr  (p0_addr),
      .p0_wdata (fe_tile_data),
      .p0_rdata (tile_p0_rdata[i]),
      .p1_en    (an_tile_p1_en[i]),
      .p1_addr  (an_tile_p1_addr[i]),
      .p1_rdata (tile_p1_rdata[i])
    );
  end

  // edge list
  // the vote fetch has the read port first, the radius histogram takes the cycles it leaves
  assign analysis_edge_grant = ~accum_edge_en;

  bva_sram #(
    .PORT0_READS (1'b0)
  ) u_edge_ram (
    .clk      (clk_core),
    .p0_en    (fe_edge_en),
    .p0_we    (1'b1),
    .p0_wmask (4'b1111),
    .p0_addr  (fe_edge_addr),
    .p0_wdata (fe_edge_data),
    .p0_rdata (edge_p0_rdata),
    .p1_en    (accum_edge_en | analysis_edge_en),
    .p1_addr  (accum_edge_en ? accum_edge_addr : analysis_edge_addr),
    .p1_rdata (edge_rdata)
  );

  // accumulator
  bva_accum u_accum (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .contexts       (contexts),
    .edge_rd_en     (accum_edge_en),
    .edge_rd_addr   (accum_edge_addr),
    .edge_rd_data   (edge_rdata),
    .center_valid   (center_valid),
    .center_ready   (center_ready),
    .center_half    (center_half),
    .center_discard (center_discard),
    .center_x       (center_x),
    .center_y       (center_y)
  );

  // analysis and egress
  bva_analysis u_analysis (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .contexts       (contexts),
    .center_valid   (center_valid),
    .center_ready   (center_ready),
    .center_half    (center_half),
    .center_discard (center_discard),
    .center_x       (center_x),
    .center_y       (center_y),
    .edge_rd_en     (analysis_edge_en),
    .edge_rd_addr   (analysis_edge_addr),
    .edge_rd_grant  (analysis_edge_grant),
    .edge_rd_data   (edge_rdata),
    .tile_p0_en     (an_tile_p0_en),
    .tile_p0_addr   (an_tile_p0_addr),
    .tile_p0_rdata  (tile_p0_rdata),
    .tile_p1_en     (an_tile_p1_en),
    .tile_p1_addr   (an_tile_p1_addr),
    .tile_p1_rdata  (tile_p1_rdata),
    .half_release   (half_release),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
