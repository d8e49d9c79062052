// ============================================================================
// mcdi_loader.sv  Tile job intake, stream checks and flow control
// ============================================================================

module mcdi_loader
  import mcdi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Registered fabric stream
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [127:0]     in_data,
  input  logic [7:0]       in_user,
  input  logic [3:0]       in_dest,
  input  logic             in_last,

  // Configuration registers
  input  logic [1:0]       cfg_ctrl_mode_force,
  input  logic [2:0]       cfg_weight_shift,
  input  logic [5:0]       cfg_rows,
  input  logic [31:0]      cfg_cad_still,
  input  logic [31:0]      cfg_cad_comb,
  input  logic [3:0]       cfg_lock_n,
  input  logic [3:0]       cfg_unlock_n,
  input  logic [15:0]      cad_clear_write,

  // Blocks whose window reads are finished
  input  logic             eng_block_done,
  input  logic             bld_block_done,

  // Job descriptors
  output logic             job_e_valid,
  input  logic             job_e_ready,
  output job_info_t        job_e_info,
  output logic             job_e_clear,
  output logic             job_b_valid,
  input  logic             job_b_ready,
  output job_info_t        job_b_info,
  output logic             job_b_clear,

  // Status
  output logic [15:0]      phase_count,
  output logic             phase_p_done,
  output logic             phase_n_done,
  output logic [4:0]       phase_n_lines,
  output logic [15:0]      synced,
  output logic [15:0]      cad_clear_held,
  output logic             ev_clear_taken,
  output logic             ev_stream_error,

  // Window writes
  output logic [3:0]       wr_luma_valid,
  output logic             wr_luma_urgent,
  output logic             wr_luma_next,
  output logic [3:0][6:0]  wr_luma_addr,
  output logic [3:0][59:0] wr_luma_data,
  input  logic             wr_luma_gnt,
  output logic [1:0]       wr_chroma_valid,
  output logic             wr_chroma_next,
  output logic [1:0][7:0]  wr_chroma_addr,
  output logic [1:0][59:0] wr_chroma_data,
  input  logic             wr_chroma_gnt,
  output logic [1:0]       wr_cf_valid,
  output logic [1:0][7:0]  wr_cf_addr,
  output logic [1:0][59:0] wr_cf_data,
  input  logic [1:0]       wr_cf_gnt
);

  // Group ranges of the four phases
  function automatic logic [3:0] first_group(
    input logic [1:0] phase,
    input logic       current
  );
    case (phase)
      2'd0:    return 4'd0;
      2'd1:    return current ? 4'd3 : 4'd2;
      2'd2:    return 4'd5;
      default: return 4'd8;
    endcase
  endfunction

  function automatic logic [3:0] last_group(
    input logic [1:0] phase,
    input logic       current
  );
    case (phase)
      2'd0:    return current ? 4'd2 : 4'd1;
      2'd1:    return 4'd4;
      2'd2:    return 4'd7;
      default: return current ? 4'd11 : 4'd13;
    endcase
  endfunction

  // ==========================================================================
  // Beat position
  // ==========================================================================

  logic       resync;
  logic       at_job_start;
  logic       at_phase_start;
  logic       at_segment_start;
  logic       job_discard;
  logic [3:0] job_channel;
  logic       job_left_edge;
  logic       job_right_edge;
  logic [5:0] block_row;
  logic [1:0] phase;
  logic [1:0] window;
  logic [4:0] line;
  logic [3:0] group;
  logic [4:0] current_first_row;
  logic [4:0] current_row;

  job_info_t  tail_info;
  logic       current;
  logic       first_block_row;
  logic       last_block_row;
  logic [4:0] last_line;
  logic [3:0] segment_first_group;
  logic [3:0] segment_last_group;
  logic       segment_end;
  logic       window_end;
  logic       phase_end;
  logic       job_end;

  assign current             = window == BUFFER_CURRENT;
  assign first_block_row     = block_row == 6'd0;
  assign last_block_row      = block_row == tail_info.rows - 6'd1;
  assign segment_first_group = first_group(phase, current);
  assign segment_last_group  = last_group(phase, current);
  assign segment_end         = group == segment_last_group;
  assign window_end          = segment_end & line == last_line;
  assign phase_end           = window_end & current;
  assign job_end             = phase_end & phase == 2'd3 & last_block_row;

  // Lines of the block row: previous and next 0-23, 16k+8 on, H-4 to H-1;
  // current 0-16, 16k+1 to 16k+16, H-11 to H-1
  always_comb begin
    if (first_block_row) begin
      last_line = current ? 5'd16 : 5'd23;
    end else if (last_block_row) begin
      last_line = current ? 5'd10 : 5'd3;
    end else begin
      last_line = 5'd15;
    end
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic tile_start;
  logic field_start;
  logic tracked;
  logic discard_beat;
  logic fill_free;
  logic gate_open;
  logic accept;
  logic advance;
  logic fill_valid;
  logic push;

  assign tile_start  = in_user[USER_TILE_START];
  assign field_start = in_user[USER_FIELD_START];

  // After a core reset the position is unknown until a field's first tile
  assign tracked = ~resync | (tile_start & field_start);

  always_comb begin
    if (!tracked) begin
      discard_beat = 1'b1;
    end else if (at_job_start) begin
      discard_beat = ~(synced[in_dest] | field_start);
    end else begin
      discard_beat = job_discard;
    end
  end

  assign in_ready   = discard_beat | (fill_free & (gate_open | ~at_phase_start));
  assign accept     = in_valid & in_ready;
  assign advance    = accept & tracked;
  assign fill_valid = accept & ~discard_beat;
  assign push       = fill_valid & at_job_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      resync            <= 1'b1;
      at_job_start      <= 1'b1;
      at_phase_start    <= 1'b1;
      at_segment_start  <= 1'b1;
      job_discard       <= 1'b0;
      block_row         <= 6'd0;
      phase             <= 2'd0;
      window            <= BUFFER_PREV;
      line              <= 5'd0;
      group             <= 4'd0;
      current_first_row <= 5'd0;
      current_row       <= 5'd0;
    end else if (advance) begin
      resync         <= 1'b0;
      at_job_start   <= job_end;
      at_phase_start <= phase_end;
      at_segment_start <= segment_end;
      if (at_job_start) begin
        job_discard <= discard_beat;
      end
      if (!segment_end) begin
        group <= group + 4'd1;
      end else if (!window_end) begin
        line        <= line + 5'd1;
        group       <= segment_first_group;
        current_row <= current_row == 5'd17 ? 5'd0 : current_row + 5'd1;
      end else if (!current) begin
        window      <= window + 2'd1;
        line        <= 5'd0;
        group       <= first_group(phase, window == BUFFER_NEXT);
        current_row <= current_first_row;
      end else begin
        window <= BUFFER_PREV;
        line   <= 5'd0;
        phase  <= phase + 2'd1;
        group  <= first_group(phase + 2'd1, 1'b0);
        if (phase == 2'd3) begin
          if (last_block_row) begin
            block_row         <= 6'd0;
            current_first_row <= 5'd0;
          end else begin
            block_row <= block_row + 6'd1;
            // Current rows run modulo 18, 16 lines a block row
            if (first_block_row) begin
              current_first_row <= 5'd17;
            end else if (current_first_row >= 5'd2) begin
              current_first_row <= current_first_row - 5'd2;
            end else begin
              current_first_row <= current_first_row + 5'd16;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && at_job_start) begin
      job_channel    <= in_dest;
      job_left_edge  <= field_start;
      job_right_edge <= in_user[USER_TILE_LAST];
    end
  end

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  logic marker_error;

  assign marker_error = in_user[USER_BUFFER_LO +: 2] != window
                      | in_user[USER_LINE_START] != (group == segment_first_group)
                      | tile_start != at_job_start
                      | in_last != phase_end
                      | (~at_job_start & in_dest != job_channel);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_stream_error <= 1'b0;
    end else begin
      ev_stream_error <= advance & marker_error;
    end
  end

  // ==========================================================================
  // Jobs and channels
  // ==========================================================================

  logic      restart_pending;
  job_info_t push_info;

  // Configuration is sampled at a field's first tile and kept for its other tiles
  always_comb begin
    push_info             = tail_info;
    push_info.channel     = in_dest;
    push_info.parity      = in_user[USER_PARITY];
    push_info.field_start = field_start;
    push_info.tile_last   = in_user[USER_TILE_LAST];
    push_info.restart     = restart_pending;
    if (field_start) begin
      push_info.mode_force   = cfg_ctrl_mode_force;
      push_info.weight_shift = cfg_weight_shift;
      push_info.cad_still    = cfg_cad_still;
      push_info.cad_comb     = cfg_cad_comb;
      if (cfg_rows < 6'd2) begin
        push_info.rows = 6'd2;
      end else if (cfg_rows > 6'd34) begin
        push_info.rows = 6'd34;
      end else begin
        push_info.rows = cfg_rows;
      end
      push_info.lock_n   = cfg_lock_n == 4'd0 ? 4'd1 : cfg_lock_n;
      push_info.unlock_n = cfg_unlock_n == 4'd0 ? 4'd1 : cfg_unlock_n;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b1;
      synced          <= 16'd0;
    end else if (push) begin
      restart_pending <= 1'b0;
      if (field_start) begin
        synced[in_dest] <= 1'b1;
      end
    end
  end

  // Cadence clear requests. A request is held until the channel's next job
  // with field_start takes it with the configuration; the take reads only
  // the held bit and wins over a write in the same cycle, so a write seen on
  // two core edges gives one clear.
  logic [15:0] cad_clear_take;

  assign cad_clear_take = (push && field_start) ? 16'd1 << in_dest : 16'd0;
  assign ev_clear_taken = push & field_start & cad_clear_held[in_dest];

  always_ff @(posedge clk) begin
    if (rst) begin
      cad_clear_held <= 16'd0;
    end else begin
      cad_clear_held <= (cad_clear_held | cad_clear_write) & ~cad_clear_take;
    end
  end

  mcdi_job_queue u_job_queue (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .store       (in_valid & at_job_start),
    .push        (push),
    .push_info   (push_info),
    .push_clear  (field_start & cad_clear_held[in_dest]),
    .tail_info   (tail_info),
    .job_e_valid (job_e_valid),
    .job_e_ready (job_e_ready),
    .job_e_info  (job_e_info),
    .job_e_clear (job_e_clear),
    .job_b_valid (job_b_valid),
    .job_b_ready (job_b_ready),
    .job_b_info  (job_b_info),
    .job_b_clear (job_b_clear)
  );

  // ==========================================================================
  // Phase gating
  // ==========================================================================

  // A phase may start once released >= p - 4; credit holds released + 4 - p + 1
  logic              released;
  logic signed [3:0] block_lead;
  logic [2:0]        credit;
  logic              phase_taken;

  assign released    = (eng_block_done & bld_block_done)
                     | (eng_block_done & block_lead < 4'sd0)
                     | (bld_block_done & block_lead > 4'sd0);
  assign phase_taken = fill_valid & at_phase_start;
  assign gate_open   = credit != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_lead <= 4'sd0;
      credit     <= 3'd4;
    end else begin
      block_lead <= block_lead + 4'(eng_block_done) - 4'(bld_block_done);
      credit     <= credit + 3'(released) - 3'(phase_taken);
    end
  end

  // ==========================================================================
  // Segment slots and writes
  // ==========================================================================

  logic [4:0] previous_first_row;
  logic [4:0] previous_row;
  logic       phase_written;
  logic       previous_written;
  logic       next_line_written;
  logic       next_written;

  assign previous_first_row = first_block_row ? 5'd0 : {block_row[0], 4'b1000};
  assign previous_row       = previous_first_row + line;

  mcdi_window_writer u_writer (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .fill_present      (in_valid),
    .fill_valid        (fill_valid),
    .fill_window       (window),
    .fill_group        (group),
    .fill_first        (at_segment_start),
    .fill_first_group  (segment_first_group),
    .fill_last_slot    (3'(segment_last_group - segment_first_group)),
    .fill_left_edge    (job_left_edge),
    .fill_right_edge   (job_right_edge),
    .fill_data         (in_data[119:0]),
    .fill_segment_end  (segment_end),
    .fill_row          (current ? current_row : previous_row),
    .fill_line_first   (first_block_row & line == 5'd0),
    .fill_line_last    (last_block_row & line == last_line),
    .fill_phase_end    (current & line == last_line),
    .fill_previous_end (window == BUFFER_PREV & line == last_line),
    .fill_next_end     (window == BUFFER_NEXT & line == last_line),
    .fill_free         (fill_free),
    .wr_luma_valid     (wr_luma_valid),
    .wr_luma_urgent    (wr_luma_urgent),
    .wr_luma_next      (wr_luma_next),
    .wr_luma_addr      (wr_luma_addr),
    .wr_luma_data      (wr_luma_data),
    .wr_luma_gnt       (wr_luma_gnt),
    .wr_chroma_valid   (wr_chroma_valid),
    .wr_chroma_next    (wr_chroma_next),
    .wr_chroma_addr    (wr_chroma_addr),
    .wr_chroma_data    (wr_chroma_data),
    .wr_chroma_gnt     (wr_chroma_gnt),
    .wr_cf_valid       (wr_cf_valid),
    .wr_cf_addr        (wr_cf_addr),
    .wr_cf_data        (wr_cf_data),
    .wr_cf_gnt         (wr_cf_gnt),
    .phase_written     (phase_written),
    .previous_written  (previous_written),
    .next_line_written (next_line_written),
    .next_written      (next_written)
  );

  // The retirement flags are registered first, because they come late in
  // the cycle from the write grants
  logic phase_retired;
  logic previous_retired;
  logic next_line_retired;
  logic next_retired;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_retired    <= 1'b0;
      previous_retired <= 1'b0;
      next_line_retired <= 1'b0;
      next_retired     <= 1'b0;
      phase_count      <= 16'd0;
      phase_p_done     <= 1'b0;
      phase_n_done     <= 1'b0;
      phase_n_lines    <= 5'd0;
    end else begin
      phase_retired    <= phase_written;
      previous_retired <= previous_written;
      next_line_retired <= next_line_written;
      next_retired     <= next_written;
      if (phase_retired) begin
        phase_count   <= phase_count + 16'd1;
        phase_p_done  <= 1'b0;
        phase_n_done  <= 1'b0;
        phase_n_lines <= 5'd0;
      end else begin
        if (previous_retired) begin
          phase_p_done <= 1'b1;
        end
        if (next_retired) begin
          phase_n_done <= 1'b1;
        end
        if (next_line_retired) begin
          phase_n_lines <= phase_n_lines + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once a reset has been seen. The mark is a pattern, so
  // that no start state before the first reset counts as seen.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'ha5;
    end
  end

  credit_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
    credit <= 3'd4);

  lead_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
    block_lead != 4'sd7 && block_lead != -4'sd8);

endmodule
