package height_engine_pkg;

  // candidates per window
  localparam int K = 5;
  localparam int POINTER_WIDTH = 3;

  localparam int PIXEL_WIDTH = 8;
  localparam int LANES = 8;
  localparam int SMOOTH_WIDTH = 10;
  localparam int DERIVATIVE_WIDTH = 21;
  localparam int POSITION_WIDTH = 14;
  localparam int STRENGTH_WIDTH = 20;
  localparam int GROUP_WIDTH = 9;
  localparam int COST_WIDTH = 16;
  localparam int CONFIDENCE_WIDTH = 5;
  localparam int SLOT_WIDTH = 39;
  localparam int SLOT_ADDRESS_WIDTH = 11;

  typedef struct packed {
    logic [1:0]                         window_enable;
    logic [1:0][POSITION_WIDTH-1:0]     reference_position;
    logic [1:0][STRENGTH_WIDTH-1:0]     positive_threshold;
    logic [1:0][STRENGTH_WIDTH-1:0]     negative_threshold;
    logic [7:0]                         weight_strength;
    logic [7:0]                         weight_spatial;
    logic [7:0]                         weight_temporal;
    logic [7:0]                         weight_gap;
    logic [7:0]                         fuse_tolerance;
  } frame_config_t;

  localparam frame_config_t CONFIG_RESET = '{
    window_enable:      2'b11,
    reference_position:          {14'h2000, 14'h2000},
    positive_threshold: {20'h04000, 20'h04000},
    negative_threshold: {20'h04000, 20'h04000},
    weight_strength:    8'd16,
    weight_spatial:     8'd8,
    weight_temporal:    8'd4,
    weight_gap:         8'd64,
    fuse_tolerance:     8'd8
  };

  // position of a beat or word in the frame
  typedef struct packed {
    logic       window;
    logic [4:0] beat;
    logic [9:0] point;
    logic [3:0] frame_tag;
    logic       first;
    logic       last;
  } stream_info_t;

  typedef logic [LANES-1:0][SMOOTH_WIDTH-1:0]             smooth_word_t;
  typedef logic signed [DERIVATIVE_WIDTH-1:0]              derivative_t;
  typedef logic [LANES-1:0][DERIVATIVE_WIDTH-1:0]         derivative_word_t;

endpackage
