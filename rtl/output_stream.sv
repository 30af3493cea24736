module output_stream
  import height_engine_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic                  profile_start,
  input  logic                  backtrack_busy,
  input  logic                  backtrack_parity,
  input  frame_config_t         profile_config,
  input  logic [3:0]            profile_frame_tag,
  input  logic [10:0]           profile_rows_written,
  output logic                  history_read_request,
  output logic                  history_read_half,
  output logic [9:0]            history_read_row,
  input  logic                  history_read_grant,
  input  logic [SLOT_WIDTH-1:0] history_read_data,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic [13:0]           m_axis_tuser,
  output logic [7:0]            abandon_count
);

  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [9:0]  row;
    logic [4:0]  confidence1;
    logic [4:0]  confidence0;
    logic [15:0] fused;
    logic [15:0] height1;
    logic [15:0] height0;
  } beat_t;

  // clock gate
  logic gate_enable;
  logic gated_clk;
  logic work_pending;

  assign gate_enable = reset || profile_start || work_pending;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // profiles waiting, one per history half
  logic [1:0]                           job_valid;
  logic [1:0][3:0]                      job_frame_tag;
  logic [1:0][1:0][POSITION_WIDTH-1:0]  job_reference;
  logic [1:0][7:0]                      job_tolerance;
  logic                                 newest_half;

  // profile being sent
  logic                          active;
  logic                          current_half;
  logic [3:0]                    current_frame_tag;
  logic [1:0][POSITION_WIDTH-1:0] current_reference;
  logic [7:0]                    current_tolerance;
  logic [9:0]                    read_row;
  logic                          reads_finished;
  logic                          loaded_any;
  logic                          abandoning;

  // beat queue
  beat_t [FIFO_DEPTH-1:0] queue;
  logic [1:0]             queue_read_pointer;
  logic [1:0]             queue_write_pointer;
  logic [2:0]             queue_count;
  beat_t                  queue_head;

  assign queue_head = queue[queue_read_pointer];

  // read pipeline valids
  logic data_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic [2:0] in_flight;

  assign in_flight = 3'(data_valid) + 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid);

  // loading the output register keeps the next row's beat queued behind it
  logic output_free;
  logic load_beat;
  logic load_last;

  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign load_beat = active && output_free && (queue_count != 3'd0)
                  && (abandoning || (queue_head.row == 10'd0) || (queue_count >= 3'd2));
  assign load_last = abandoning || (queue_head.row == 10'd0);

  // a backtrack into the half being read ends the profile
  logic start_hits_current;
  logic drop_current;
  logic begin_abandon;
  logic drop_job;
  logic profile_end;
  logic select_job;
  logic select_half;

  assign start_hits_current = profile_start && active && (backtrack_parity == current_half)
                           && !reads_finished && !abandoning;
  assign drop_current = start_hits_current && !loaded_any && !load_beat;
  assign begin_abandon = start_hits_current && (loaded_any || load_beat);
  assign drop_job = profile_start && job_valid[backtrack_parity];
  assign profile_end = (load_beat && load_last) || drop_current;
  assign select_job = !active && !profile_start && (job_valid != 2'b00);
  assign select_half = (job_valid == 2'b11) ? !newest_half : job_valid[1];

  assign work_pending = active || (job_valid != 2'b00) || m_axis_tvalid || (in_flight != 3'd0);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      job_valid <= 2'b00;
      newest_half <= 1'b0;
    end else if (profile_start) begin
      job_valid[backtrack_parity] <= 1'b1;
      newest_half <= backtrack_parity;
    end else if (select_job) begin
      job_valid[select_half] <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (profile_start) begin
      job_frame_tag[backtrack_parity] <= profile_frame_tag;
      job_reference[backtrack_parity] <= profile_config.reference_position;
      job_tolerance[backtrack_parity] <= profile_config.fuse_tolerance;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active <= 1'b0;
      abandoning <= 1'b0;
      reads_finished <= 1'b0;
      loaded_any <= 1'b0;
      current_half <= 1'b0;
      read_row <= '0;
    end else if (profile_end) begin
      active <= 1'b0;
      abandoning <= 1'b0;
    end else if (select_job) begin
      active <= 1'b1;
      abandoning <= 1'b0;
      reads_finished <= 1'b0;
      loaded_any <= 1'b0;
      current_half <= select_half;
      read_row <= 10'd1023;
    end else begin
      if (begin_abandon) begin
        abandoning <= 1'b1;
      end
      if (load_beat) begin
        loaded_any <= 1'b1;
      end
      if (history_read_grant) begin
        read_row <= read_row - 10'd1;
        reads_finished <= (read_row == 10'd0);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (select_job) begin
      current_frame_tag <= job_frame_tag[select_half];
      current_reference <= job_reference[select_half];
      current_tolerance <= job_tolerance[select_half];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      abandon_count <= '0;
    end else if ((begin_abandon || drop_current || drop_job) && (abandon_count != 8'hff)) begin
      abandon_count <= abandon_count + 8'd1;
    end
  end

  // history reads follow the backtrack of the same half
  logic row_available;
  logic credit_available;

  assign row_available = !(backtrack_busy && (backtrack_parity == current_half))
                      || ({1'b0, read_row} + profile_rows_written >= 11'd1024);
  assign credit_available = ({1'b0, queue_count} + {1'b0, in_flight}) < 4'(FIFO_DEPTH);
  assign history_read_request = active && !abandoning && !reads_finished && row_available && credit_available;
  assign history_read_half = current_half;
  assign history_read_row = read_row;

  // fusion pipeline
  logic [9:0]                data_row;
  logic [9:0]                stage1_row;
  logic [1:0][POSITION_WIDTH-1:0] stage1_position;
  logic [1:0][4:0]           stage1_confidence;
  logic [9:0]                stage2_row;
  logic [1:0][15:0]          stage2_height;
  logic [1:0][4:0]           stage2_confidence;
  logic [9:0]                stage3_row;
  logic [1:0][15:0]          stage3_height;
  logic [1:0][4:0]           stage3_confidence;
  logic [16:0]               stage3_forward;
  logic [16:0]               stage3_backward;
  logic [16:0]               stage3_sum;
  logic                      stage3_prefer1;

  always_ff @(posedge gated_clk) begin
    if (reset || profile_end) begin
      data_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      data_valid <= history_read_grant;
      stage1_valid <= data_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (history_read_grant) begin
      data_row <= read_row;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (data_valid) begin
      stage1_row <= data_row;
      stage1_position[0] <= history_read_data[13:0];
      stage1_confidence[0] <= history_read_data[18:14];
      stage1_position[1] <= history_read_data[32:19];
      stage1_confidence[1] <= history_read_data[37:33];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage1_valid) begin
      stage2_row <= stage1_row;
      stage2_confidence <= stage1_confidence;
      for (int w = 0; w < 2; w++) begin
        if (stage1_confidence[w] != 5'd0) begin
          stage2_height[w] <= {2'b00, stage1_position[w]} - {2'b00, current_reference[w]};
        end else begin
          stage2_height[w] <= '0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage2_valid) begin
      stage3_row <= stage2_row;
      stage3_confidence <= stage2_confidence;
      stage3_height <= stage2_height;
      stage3_forward <= {stage2_height[0][15], stage2_height[0]} - {stage2_height[1][15], stage2_height[1]};
      stage3_backward <= {stage2_height[1][15], stage2_height[1]} - {stage2_height[0][15], stage2_height[0]};
      stage3_sum <= {stage2_height[0][15], stage2_height[0]} + {stage2_height[1][15], stage2_height[1]};
      stage3_prefer1 <= stage2_confidence[1] > stage2_confidence[0];
    end
  end

  logic [15:0] difference_magnitude;
  logic        within_tolerance;
  beat_t       fused_beat;

  assign difference_magnitude = stage3_forward[16] ? stage3_backward[15:0] : stage3_forward[15:0];
  assign within_tolerance = difference_magnitude <= {4'd0, current_tolerance, 4'd0};

  always_comb begin
    fused_beat.row = stage3_row;
    fused_beat.confidence0 = stage3_confidence[0];
    fused_beat.confidence1 = stage3_confidence[1];
    fused_beat.height0 = stage3_height[0];
    fused_beat.height1 = stage3_height[1];
    if ((stage3_confidence[0] != 5'd0) && (stage3_confidence[1] != 5'd0)) begin
      if (within_tolerance) begin
        fused_beat.fused = stage3_sum[16:1];
      end else if (stage3_prefer1) begin
        fused_beat.fused = stage3_height[1];
      end else begin
        fused_beat.fused = stage3_height[0];
      end
    end else if (stage3_confidence[0] != 5'd0) begin
      fused_beat.fused = stage3_height[0];
    end else if (stage3_confidence[1] != 5'd0) begin
      fused_beat.fused = stage3_height[1];
    end else begin
      fused_beat.fused = '0;
    end
  end

  // beat queue
  always_ff @(posedge gated_clk) begin
    if (stage3_valid && !profile_end) begin
      queue[queue_write_pointer] <= fused_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || profile_end) begin
      queue_read_pointer <= '0;
      queue_write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (stage3_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (load_beat) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(stage3_valid) - 3'(load_beat);
    end
  end

  // stream register, held until accepted
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (load_beat) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= {3'd0, queue_head.confidence1, 3'd0, queue_head.confidence0,
                       queue_head.fused, queue_head.height1, queue_head.height0};
      m_axis_tlast <= load_last;
      m_axis_tuser <= {queue_head.row, current_frame_tag};
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      prefetch_present: assert (!(abandoning && active && (queue_count == 3'd0) && (in_flight == 3'd0)))
        else $error("abandoned profile has no queued beat to end it");
    end
  end

endmodule
