package bva_pkg;

  // configuration registers
  typedef struct packed {
    logic [10:0] edge_threshold;
    logic        invert;
    logic [4:0]  radius_min;
    logic [7:0]  accept_fraction;
    logic [2:0]  void_margin;
    logic [7:0]  void_low;
    logic [7:0]  void_high;
  } cfg_t;

  localparam logic [7:0] REG_EDGE_THRESHOLD  = 8'h00;
  localparam logic [7:0] REG_INVERT          = 8'h01;
  localparam logic [7:0] REG_RADIUS_MIN      = 8'h02;
  localparam logic [7:0] REG_ACCEPT_FRACTION = 8'h03;
  localparam logic [7:0] REG_VOID_MARGIN     = 8'h04;
  localparam logic [7:0] REG_VOID_LOW        = 8'h05;
  localparam logic [7:0] REG_VOID_HIGH       = 8'h06;

  localparam cfg_t CFG_RESET = '{
    edge_threshold:  11'd256,
    invert:          1'b0,
    radius_min:      5'd4,
    accept_fraction: 8'd179,
    void_margin:     3'd1,
    void_low:        8'd10,
    void_high:       8'd20
  };

  // link fifo entry
  localparam int FIFO_WIDTH = 83;
  localparam int FIFO_MARKER = 82;
  localparam int FIFO_LAST = 81;

  // tile geometry
  localparam int TILE_BEATS = 2048;
  localparam int EDGE_MAX = 256;
  localparam int VOTE_STEPS = 32;
  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int LABELS = 64;

  // per-tile context kept by the front end for each buffer half
  // active from the tile's first beat until the analysis releases the half
  typedef struct packed {
    logic        active;
    logic        complete;
    logic        discard;
    logic        framing_error;
    logic        edge_overflow;
    logic [8:0]  edge_count;
    logic [15:0] ball_id;
    cfg_t        cfg;
  } context_t;

  // result beat
  typedef struct packed {
    logic [1:0]  sequence_number;
    logic        framing_error;
    logic        label_overflow;
    logic        edge_overflow;
    logic        accepted;
    logic [8:0]  edge_points;
    logic [9:0]  largest_void_ratio;
    logic [9:0]  void_ratio;
    logic [6:0]  void_count;
    logic [5:0]  diameter;
    logic [15:0] ball_id;
  } result_t;

endpackage
