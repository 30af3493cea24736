module height_engine
  import height_engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        pix_window,
  input  logic [9:0]  pix_row,
  input  logic [3:0]  pix_frame,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [13:0] m_axis_tuser,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic reset;
  logic ring_reset;

  reset_sync pixel_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (reset)
  );

  reset_sync ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset)
  );

  // register ring and configuration crossing
  frame_config_t ring_config;
  frame_config_t shadow_config;
  logic          commit_request;
  logic          register_write;
  logic          load_busy;
  logic          reload_wanted;
  logic [7:0]    status_frames;
  logic [7:0]    status_errors;
  logic [7:0]    status_abandoned;
  logic          accept_enable;
  logic          frame_start;
  logic [7:0]    error_count;
  logic [7:0]    frame_count;
  logic [7:0]    abandon_count;

  register_ring ring (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .test_enable      (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_config      (ring_config),
    .commit_request   (commit_request),
    .register_write   (register_write),
    .load_busy        (load_busy),
    .reload_wanted    (reload_wanted),
    .status_frames    (status_frames),
    .status_errors    (status_errors),
    .status_abandoned (status_abandoned)
  );

  config_sync crossing (
    .clk              (clk),
    .reset            (reset),
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .frame_start      (frame_start),
    .accept_enable    (accept_enable),
    .shadow_config    (shadow_config),
    .error_count      (error_count),
    .frame_count      (frame_count),
    .abandon_count    (abandon_count),
    .ring_config      (ring_config),
    .commit_request   (commit_request),
    .register_write   (register_write),
    .load_busy        (load_busy),
    .reload_wanted    (reload_wanted),
    .status_frames    (status_frames),
    .status_errors    (status_errors),
    .status_abandoned (status_abandoned)
  );

  // input checks
  logic         beat_valid;
  stream_info_t beat_info;
  logic [63:0]  beat_data;
  logic         frame_complete;

  pixel_input input_stage (
    .clk            (clk),
    .reset          (reset),
    .accept_enable  (accept_enable),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_window     (pix_window),
    .pix_row        (pix_row),
    .pix_frame      (pix_frame),
    .beat_valid     (beat_valid),
    .beat_info      (beat_info),
    .beat_data      (beat_data),
    .frame_start    (frame_start),
    .frame_complete (frame_complete),
    .error_count    (error_count),
    .frame_count    (frame_count)
  );

  // smoother and derivative
  logic             smooth_valid;
  stream_info_t     smooth_info;
  smooth_word_t     smooth_data;
  logic             deriv_valid;
  stream_info_t     deriv_info;
  derivative_word_t deriv_data;

  row_smoother smoother (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_info      (beat_info),
    .beat_data      (beat_data),
    .frame_complete (frame_complete),
    .smooth_valid   (smooth_valid),
    .smooth_info    (smooth_info),
    .smooth_data    (smooth_data)
  );

  derivative_filter derivative (
    .clk          (clk),
    .reset        (reset),
    .smooth_valid (smooth_valid),
    .smooth_info  (smooth_info),
    .smooth_data  (smooth_data),
    .deriv_valid  (deriv_valid),
    .deriv_info   (deriv_info),
    .deriv_data   (deriv_data)
  );

  // peaks
  logic                             candidate_valid;
  stream_info_t                     candidate_info;
  logic [K-1:0]                     candidate_present;
  logic [K-1:0][POSITION_WIDTH-1:0] candidate_position;
  logic [K-1:0][STRENGTH_WIDTH-1:0] candidate_strength;
  logic [K-1:0][GROUP_WIDTH-1:0]    candidate_width;
  frame_config_t                    frame_config;

  peak_unit peaks (
    .clk                (clk),
    .reset              (reset),
    .shadow_config      (shadow_config),
    .deriv_valid        (deriv_valid),
    .deriv_info         (deriv_info),
    .deriv_data         (deriv_data),
    .candidate_valid    (candidate_valid),
    .candidate_info     (candidate_info),
    .candidate_present  (candidate_present),
    .candidate_position (candidate_position),
    .candidate_strength (candidate_strength),
    .candidate_width    (candidate_width),
    .frame_config       (frame_config)
  );

  // path cost
  logic                                 cost_read_enable;
  logic                                 cost_read_half;
  logic [9:0]                           cost_read_row;
  logic [SLOT_WIDTH-1:0]                history_read_data;
  logic                                 slot_write_valid;
  logic [9:0]                           slot_write_point;
  logic                                 slot_write_window;
  logic                                 slot_write_parity;
  logic [K-1:0][SLOT_WIDTH-1:0]         slot_write_data;
  logic                                 frame_done;
  logic [1:0][POINTER_WIDTH-1:0]        final_pointer;
  logic                                 frame_parity;
  frame_config_t                        path_config;
  logic [3:0]                           path_frame_tag;

  path_cost_unit path_cost (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .candidate_valid     (candidate_valid),
    .candidate_info      (candidate_info),
    .candidate_present   (candidate_present),
    .candidate_position  (candidate_position),
    .candidate_strength  (candidate_strength),
    .candidate_width     (candidate_width),
    .frame_config        (frame_config),
    .history_read_enable (cost_read_enable),
    .history_read_half   (cost_read_half),
    .history_read_row    (cost_read_row),
    .history_read_data   (history_read_data),
    .slot_write_valid    (slot_write_valid),
    .slot_write_point    (slot_write_point),
    .slot_write_window   (slot_write_window),
    .slot_write_parity   (slot_write_parity),
    .slot_write_data     (slot_write_data),
    .frame_done          (frame_done),
    .final_pointer       (final_pointer),
    .frame_parity        (frame_parity),
    .path_config         (path_config),
    .path_frame_tag      (path_frame_tag)
  );

  // slot memories
  logic                         backtrack_busy;
  logic                         backtrack_parity;
  logic                         slot_read_request;
  logic [9:0]                   slot_read_point;
  logic                         slot_read_window;
  logic                         slot_read_grant;
  logic [K-1:0][SLOT_WIDTH-1:0] slot_read_data;

  candidate_store slots (
    .clk            (clk),
    .reset          (reset),
    .write_valid    (slot_write_valid),
    .write_point    (slot_write_point),
    .write_window   (slot_write_window),
    .write_parity   (slot_write_parity),
    .write_data     (slot_write_data),
    .read_request   (slot_read_request),
    .read_point     (slot_read_point),
    .read_window    (slot_read_window),
    .read_parity    (backtrack_parity),
    .backtrack_busy (backtrack_busy),
    .read_grant     (slot_read_grant),
    .read_data      (slot_read_data)
  );

  // backtrack
  logic                  history_write_request;
  logic [9:0]            history_write_row;
  logic [SLOT_WIDTH-1:0] history_write_data;
  logic                  history_write_grant;
  logic                  profile_start;
  frame_config_t         profile_config;
  logic [3:0]            profile_frame_tag;
  logic [10:0]           profile_rows_written;

  backtrack_unit backtrack (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (scan_en),
    .frame_done            (frame_done),
    .final_pointer         (final_pointer),
    .frame_parity          (frame_parity),
    .path_config           (path_config),
    .path_frame_tag        (path_frame_tag),
    .backtrack_busy        (backtrack_busy),
    .backtrack_parity      (backtrack_parity),
    .slot_read_request     (slot_read_request),
    .slot_read_point       (slot_read_point),
    .slot_read_window      (slot_read_window),
    .slot_read_grant       (slot_read_grant),
    .slot_read_data        (slot_read_data),
    .history_write_request (history_write_request),
    .history_write_row     (history_write_row),
    .history_write_data    (history_write_data),
    .history_write_grant   (history_write_grant),
    .profile_start         (profile_start),
    .profile_config        (profile_config),
    .profile_frame_tag     (profile_frame_tag),
    .profile_rows_written  (profile_rows_written)
  );

  // height history
  logic       output_read_request;
  logic       output_read_half;
  logic [9:0] output_read_row;
  logic       output_read_grant;

  height_history history (
    .clk                     (clk),
    .cost_read_enable        (cost_read_enable),
    .cost_read_half          (cost_read_half),
    .cost_read_row           (cost_read_row),
    .backtrack_write_request (history_write_request),
    .backtrack_write_half    (backtrack_parity),
    .backtrack_write_row     (history_write_row),
    .backtrack_write_data    (history_write_data),
    .backtrack_write_grant   (history_write_grant),
    .output_read_request     (output_read_request),
    .output_read_half        (output_read_half),
    .output_read_row         (output_read_row),
    .output_read_grant       (output_read_grant),
    .read_data               (history_read_data)
  );

  // output stream
  output_stream stream (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .profile_start        (profile_start),
    .backtrack_busy       (backtrack_busy),
    .backtrack_parity     (backtrack_parity),
    .profile_config       (profile_config),
    .profile_frame_tag    (profile_frame_tag),
    .profile_rows_written (profile_rows_written),
    .history_read_request (output_read_request),
    .history_read_half    (output_read_half),
    .history_read_row     (output_read_row),
    .history_read_grant   (output_read_grant),
    .history_read_data    (history_read_data),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tuser         (m_axis_tuser),
    .abandon_count        (abandon_count)
  );

endmodule
