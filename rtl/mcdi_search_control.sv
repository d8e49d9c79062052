// ============================================================================
// mcdi_search_control.sv  Three-step search sequence and its reads
// ============================================================================

module mcdi_search_control
  import mcdi_pkg::*;
#(
  parameter int SAD_COLUMNS = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  // Jobs and readiness
  input  logic                          job_e_valid,
  output logic                          job_e_ready,
  input  job_info_t                     job_e_info,
  input  logic                          job_e_clear,
  input  logic [15:0]                   phase_count,
  input  logic                          phase_p_done,
  input  logic [4:0]                    phase_n_lines,

  // Reads
  output logic                          ln_req,
  output logic [4:0]                    ln_row,
  output logic [3:0]                    ln_group,
  input  logic                          ln_gnt,
  output logic                          lp_req,
  output logic [4:0]                    lp_row,
  output logic [3:0]                    lp_group,
  output logic                          lp_tile,
  input  logic                          lp_gnt,
  input  logic                          refine_booked,

  // Block reference and aligned row
  output logic                          reference_shift,
  output logic                          reference_load,
  output logic [1:0]                    reference_offset,
  output logic                          row_write,
  output logic [2:0]                    row_offset,
  output logic [1:0]                    row_spill,
  output logic                          spill_write,

  // Search row in the first column stage
  output logic [SAD_COLUMNS-1:0]        search_select,
  output logic                          search_pass,
  output logic [3:0][2:0]               tap_select,
  output logic [SAD_COLUMNS-1:0][2:0]   shift_select,
  output logic [2:0]                    search_rows_valid,
  output logic                          search_first,
  input  logic [SAD_COLUMNS-1:0][17:0]  block_sums,

  // Block result
  output logic                          result_valid,
  input  logic                          result_take,
  output logic signed [3:0]             result_vector_x,
  output logic signed [3:0]             result_vector_y,
  output logic                          result_k_odd,
  output logic                          result_k_zero,
  output logic [1:0]                    result_j,
  output logic                          result_last_row,
  output logic [15:0]                   result_row_base,
  output logic                          result_job_first,
  output logic [3:0]                    result_channel,
  output logic                          result_tile_last,
  output logic [1:0]                    result_mode_force
);

  localparam int PASSES = SAD_COLUMNS < 8 ? 2 : 1;

  // Step codes: 1 step 1, 2 step 2, 3 step 4
  localparam logic [1:0] STEP_ONE    = 2'd1;
  localparam logic [1:0] STEP_FOUR   = 2'd3;

  function automatic int point_dx(int point);
    case (point)
      0, 3, 5: return -1;
      1, 6:    return 0;
      default: return 1;
    endcase
  endfunction

  function automatic int point_dy(int point);
    if (point < 3) return -1;
    if (point < 5) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PASS_WAIT,
    PASS_ISSUE,
    FINISH
  } state_t;

  state_t      state;

  // Job and block
  logic        job_active;
  logic [5:0]  job_rows;
  logic [3:0]  job_channel;
  logic        job_tile_last;
  logic [1:0]  job_mode_force;
  logic [5:0]  block_k;
  logic [1:0]  block_j;
  logic [15:0] block_index;
  logic        block_last_row;
  logic [15:0] threshold_early;
  logic [15:0] threshold_late;
  logic        ready_load;
  logic        ready_early;
  logic        ready_late;

  // Pass
  logic [1:0]        step;
  logic              pass;
  logic signed [3:0] centre_x;
  logic signed [3:0] centre_y;
  logic [4:0]        row_count;
  logic [4:0]        row_index;
  logic              spill_next;
  logic              spill_mode;
  logic [2:0]        base_offset;
  logic [3:0]        base_group;
  logic [4:0]        load_rows;
  logic [4:0]        centre_rows;

  // Reads in flight and rotation of the block reference
  logic [1:0]  rows_outstanding;
  logic [4:0]  loads_outstanding;
  logic        pass_open;
  logic [3:0]  rotation;

  // Step selection
  logic [17:0] best_sum;
  logic        move_valid;
  logic [2:0]  move_point;
  logic        search_done;

  // ==========================================================================
  // Block geometry
  // ==========================================================================

  logic [4:0]  height;
  logic [6:0]  block_column;
  logic [3:0]  step_size;
  logic [3:0]  reference_group;
  logic        pass_last;
  logic        step_needs_late;

  assign height       = block_last_row ? 5'd12 : 5'd16;
  assign block_column = 7'(16 * block_j + 8);

  always_comb begin
    case (step)
      2'd1:    step_size = 4'd1;
      2'd2:    step_size = 4'd2;
      default: step_size = 4'd4;
    endcase
  end

  always_comb begin
    case (block_j)
      2'd0: begin
        reference_group  = 4'd1;
        reference_offset = 2'd1;
      end
      2'd1: begin
        reference_group  = 4'd4;
        reference_offset = 2'd0;
      end
      2'd2: begin
        reference_group  = 4'd6;
        reference_offset = 2'd2;
      end
      default: begin
        reference_group  = 4'd9;
        reference_offset = 2'd1;
      end
    endcase
  end

  assign pass_last       = PASSES == 1 || pass;
  assign step_needs_late = step == STEP_ONE;

  // ==========================================================================
  // Readiness of the window phases
  // ==========================================================================

  logic [15:0] early_margin;
  logic [15:0] late_margin;

  logic [4:0]  load_next;
  logic [4:0]  lines_needed;

  assign early_margin = phase_count - threshold_early;
  assign late_margin  = phase_count - threshold_late;

  // The engine reads only the previous and next fields. The search passes
  // read only the previous field, so they may start once the previous lines
  // of the last phase are in. A reference row may be read once its next
  // line of that phase is in: line y of block row 0, and line y - 8 of the
  // phase for rows 8 and on of a later block row, whose rows 0 to 7 came
  // with the block row before.
  assign load_next = load_rows + 5'(ln_taken);

  always_comb begin
    if (block_k == 6'd0) begin
      lines_needed = load_next + 5'd1;
    end else if (load_next >= 5'd8) begin
      lines_needed = load_next - 5'd7;
    end else begin
      lines_needed = 5'd0;
    end
  end

  // Registered for the row of the next cycle; the line count only grows
  // until the phase is complete, when the full count takes over
  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      ready_load  <= 1'b0;
      ready_early <= 1'b0;
      ready_late  <= 1'b0;
    end else begin
      ready_load  <= !early_margin[15] ||
                     (early_margin == 16'hffff && phase_p_done && phase_n_lines >= lines_needed);
      ready_early <= !early_margin[15] || (early_margin == 16'hffff && phase_p_done);
      ready_late  <= !late_margin[15] || (late_margin == 16'hffff && phase_p_done);
    end
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       spill;
    logic [1:0] spill_row;
    logic [2:0] offset;
    logic       first;
    logic       last;
    logic [2:0] rows_valid;
    logic       pass;
    logic       centre;
    logic [1:0] step;
  } row_tag_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] rows_valid;
    logic       pass;
    logic       centre;
    logic [1:0] step;
  } column_tag_t;

  row_tag_t    tag_issue;
  row_tag_t    tag_granted;
  row_tag_t    tag_arrival;
  column_tag_t tag_row;
  logic      load_granted;
  logic      load_arrival;
  logic      lp_taken;
  logic      ln_taken;
  logic      centre_tap_next;

  logic [4:0] rows_after;
  logic       row_read;
  logic       row_is_last;

  assign row_read      = !spill_next;
  assign row_is_last   = row_index == row_count - 5'd1 && row_read;

  // Row t is inside the block for the points above, level and below
  assign rows_after = height + 5'(2 * step_size);

  // The centre rows come with the reference rows, both reads granted together
  always_comb begin
    tag_issue.valid         = 1'b1;
    tag_issue.spill         = spill_next;
    tag_issue.spill_row     = row_index[1:0];
    tag_issue.offset        = base_offset;
    tag_issue.first         = row_index == 5'd0;
    tag_issue.last          = row_is_last;
    tag_issue.rows_valid[0] = row_index < height;
    tag_issue.rows_valid[1] = row_index >= 5'(step_size) && row_index < height + 5'(step_size);
    tag_issue.rows_valid[2] = row_index >= 5'(2 * step_size);
    tag_issue.pass          = pass;
    tag_issue.centre        = state == LOAD;
    tag_issue.step          = step;
    if (state == LOAD) begin
      tag_issue.spill      = 1'b0;
      tag_issue.offset     = 3'(2 * reference_offset);
      tag_issue.first      = centre_rows == 5'd0;
      tag_issue.last       = centre_rows == height - 5'd1;
      tag_issue.rows_valid = 3'b010;
      tag_issue.step       = centre_tap_next ? 2'd2 : 2'd1;
    end
  end

  // A centre row follows its reference row by at least one cycle, and the
  // reference stays at most one row ahead, so the centre row finds its
  // reference row at position 15, or at position 14 when the next one has
  // already come in.
  assign lp_req   = ((state == LOAD && ready_load && centre_rows < load_rows) ||
                     (state == PASS_ISSUE && (step_needs_late ? ready_late : ready_early))) &&
                    !((row_read || state == LOAD) && refine_booked);
  assign ln_req   = state == LOAD && ready_load && load_rows < height && load_rows <= centre_rows + 5'd1;
  assign lp_taken = lp_req && lp_gnt;
  assign ln_taken = ln_req && ln_gnt;

  assign centre_tap_next = load_rows >= centre_rows + 5'd2 || ln_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_granted  <= '0;
      tag_arrival  <= '0;
      tag_row      <= '0;
      tap_select    <= '0;
      shift_select  <= '0;
      search_select <= '0;
      load_granted <= 1'b0;
      load_arrival <= 1'b0;
    end else begin
      tag_granted        <= lp_taken ? tag_issue : '0;
      tag_arrival        <= tag_granted;
      tag_row.valid      <= tag_arrival.valid && !tag_arrival.spill;
      tag_row.first      <= tag_arrival.first;
      tag_row.last       <= tag_arrival.last;
      tag_row.rows_valid <= tag_arrival.rows_valid;
      tag_row.pass       <= tag_arrival.pass;
      tag_row.centre     <= tag_arrival.centre;
      tag_row.step       <= tag_arrival.step;

      // One-hot copies of the step for the taps and the column shifts keep
      // the load of the first column stage small
      for (int copy = 0; copy < 4; copy++) begin
        tap_select[copy] <= 3'd1 << (tag_arrival.step - 2'd1);
      end
      for (int column = 0; column < SAD_COLUMNS; column++) begin
        shift_select[column] <= 3'd1 << (tag_arrival.step - 2'd1);
      end

      // Columns that take the row: the centre point alone in the centre
      // rows, else the points of the pass
      for (int column = 0; column < SAD_COLUMNS; column++) begin
        search_select[column] <= 1'b0;
        for (int select_pass = 0; select_pass < PASSES; select_pass++) begin
          if (tag_arrival.valid && !tag_arrival.spill && int'(tag_arrival.pass) == select_pass &&
              (tag_arrival.centre ? select_pass * SAD_COLUMNS + column == 3 :
                                    select_pass * SAD_COLUMNS + column < 8)) begin
            search_select[column] <= 1'b1;
          end
        end
      end
      load_granted       <= ln_taken;
      load_arrival       <= load_granted;
    end
  end

  assign lp_tile     = spill_next;
  assign row_write   = tag_arrival.valid && !tag_arrival.spill;
  assign row_offset  = tag_arrival.offset;
  assign row_spill   = tag_arrival.spill_row;
  assign spill_write = tag_arrival.valid && tag_arrival.spill;

  assign search_pass       = tag_row.pass;
  assign search_rows_valid = tag_row.rows_valid;
  assign search_first      = tag_row.first;

  // ==========================================================================
  // Block reference rotation
  // ==========================================================================

  // Between passes the reference turns on until row 0 is back at position 0.
  logic restore;

  assign restore = rotation != 4'd0 && !pass_open && loads_outstanding == 5'd0 &&
                   state != LOAD && !load_arrival && !tag_row.valid;

  // Centre rows read the newest reference row at position 15 and do not turn it
  assign reference_shift = load_arrival || (tag_row.valid && !tag_row.centre) || restore;
  assign reference_load  = load_arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation          <= 4'd0;
      pass_open         <= 1'b0;
      rows_outstanding  <= 2'd0;
      loads_outstanding <= 5'd0;
    end else begin
      if (state == IDLE) begin
        rotation <= 4'd0;
      end else if (reference_shift) begin
        rotation <= rotation + 4'd1;
      end
      if (tag_row.valid) begin
        pass_open <= !tag_row.last;
      end
      rows_outstanding  <= rows_outstanding + 2'(lp_taken && (row_read || state == LOAD)) -
                           2'(tag_row.valid);
      loads_outstanding <= loads_outstanding + 5'(ln_taken) - 5'(load_arrival);
    end
  end

  // ==========================================================================
  // Step selection
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       centre;
    logic       pass;
    logic       step_end;
    logic [1:0] step;
  } end_tag_t;

  end_tag_t [4:0] end_pipe;
  logic [1:0][20:0] group_minimum;
  logic [20:0]      pass_minimum;
  logic             pass_better;

  function automatic logic [20:0] lower(logic [20:0] first, logic [20:0] second);
    return second < first ? second : first;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pipe <= '0;
    end else begin
      end_pipe[0].valid    <= tag_row.valid && tag_row.last;
      end_pipe[0].centre   <= tag_row.centre;
      end_pipe[0].pass     <= tag_row.pass;
      end_pipe[0].step_end <= tag_row.centre || int'(tag_row.pass) == PASSES - 1;
      end_pipe[0].step     <= tag_row.step;
      end_pipe[4:1]        <= end_pipe[3:0];
    end
  end

  // Sums of the pass in two groups of four columns, then against the best
  logic [1:0][3:0][20:0] pass_values;

  always_comb begin
    pass_values = '1;
    for (int column = 0; column < SAD_COLUMNS && column < 8; column++) begin
      for (int candidate_pass = 0; candidate_pass < PASSES; candidate_pass++) begin
        if (candidate_pass * SAD_COLUMNS + column < 8 &&
            (PASSES == 1 || int'(end_pipe[3].pass) == candidate_pass)) begin
          pass_values[column / 4][column % 4] = {block_sums[column], 3'(candidate_pass * SAD_COLUMNS + column)};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_pipe[3].valid) begin
      for (int group = 0; group < 2; group++) begin
        group_minimum[group] <= lower(lower(pass_values[group][0], pass_values[group][1]),
                                      lower(pass_values[group][2], pass_values[group][3]));
      end
    end
  end

  assign pass_minimum = lower(group_minimum[0], group_minimum[1]);
  assign pass_better  = pass_minimum[20:3] < best_sum;

  logic [2:0]        final_point;
  logic              final_move;
  logic signed [4:0] move_x;
  logic signed [4:0] move_y;

  assign final_move  = pass_better || move_valid;
  assign final_point = pass_better ? pass_minimum[2:0] : move_point;

  // The step that ended is step 4, 2 or 1
  always_comb begin
    move_x = '0;
    move_y = '0;
    for (int point = 0; point < 8; point++) begin
      if (final_point == 3'(point)) begin
        case (end_pipe[4].step)
          2'd1: begin
            move_x = 5'(point_dx(point));
            move_y = 5'(point_dy(point));
          end
          2'd2: begin
            move_x = 5'(2 * point_dx(point));
            move_y = 5'(2 * point_dy(point));
          end
          default: begin
            move_x = 5'(4 * point_dx(point));
            move_y = 5'(4 * point_dy(point));
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic       pipeline_idle;
  logic       rotation_ready;
  logic       pass_ready;
  logic [6:0] pass_column;
  logic [4:0] pass_line;

  assign pipeline_idle  = rows_outstanding == 2'd0 && !pass_open && !tag_granted.valid &&
                          !tag_arrival.valid && !end_pipe[0].valid && !end_pipe[1].valid &&
                          !end_pipe[2].valid && !end_pipe[3].valid && !end_pipe[4].valid;
  assign rotation_ready = rotation == 4'd0 || rotation >= 4'd13;

  // A new centre waits for the selection of the step before
  always_comb begin
    if (step == STEP_FOUR || pass) begin
      pass_ready = rows_outstanding == 2'd0 && !pass_open && rotation_ready;
    end else begin
      pass_ready = pipeline_idle && rotation_ready;
    end
  end

  assign pass_column = 7'(block_column + 7'(signed'(centre_x)) - 7'(step_size));
  assign pass_line   = 5'({block_k[0], 4'd0} + 5'(signed'(centre_y)) - 5'(step_size));

  assign job_e_ready = state == IDLE && !job_active && job_e_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      job_active     <= 1'b0;
      job_rows       <= '0;
      job_channel    <= '0;
      job_tile_last  <= 1'b0;
      job_mode_force <= '0;
      block_k        <= '0;
      block_j        <= '0;
      block_index    <= '0;
      block_last_row <= 1'b0;
      threshold_early <= '0;
      threshold_late <= '0;
      step           <= STEP_FOUR;
      pass           <= 1'b0;
      centre_x       <= '0;
      centre_y       <= '0;
      row_count      <= '0;
      row_index      <= '0;
      spill_next     <= 1'b0;
      spill_mode     <= 1'b0;
      base_offset    <= '0;
      base_group     <= '0;
      load_rows      <= '0;
      centre_rows    <= '0;
      best_sum       <= '0;
      move_valid     <= 1'b0;
      move_point     <= '0;
      search_done    <= 1'b0;
      result_valid   <= 1'b0;
      lp_row         <= '0;
      lp_group       <= '0;
    end else begin
      if (result_take) begin
        result_valid <= 1'b0;
      end

      // Selection at the end of every pass
      if (end_pipe[3].valid && end_pipe[3].centre) begin
        best_sum   <= block_sums[3];
        move_valid <= 1'b0;
      end
      if (end_pipe[4].valid && !end_pipe[4].centre) begin
        if (pass_better) begin
          best_sum <= pass_minimum[20:3];
        end
        if (end_pipe[4].step_end || PASSES == 1) begin
          move_valid <= 1'b0;
          if (final_move) begin
            centre_x <= 4'(5'(centre_x) + move_x);
            centre_y <= 4'(5'(centre_y) + move_y);
          end
          search_done <= end_pipe[4].step == STEP_ONE;
        end else begin
          move_valid <= final_move;
          move_point <= final_point;
        end
      end

      case (state)
        IDLE: begin
          if (job_active || job_e_valid) begin
            if (!job_active) begin
              job_active     <= 1'b1;
              job_rows       <= job_e_info.rows;
              job_channel    <= job_e_info.channel;
              job_tile_last  <= job_e_info.tile_last;
              // A job that took a cadence clear starts from empty cadence
              // state, whose mode is interpolation
              job_mode_force <= (job_e_info.mode_force == 2'd0 && job_e_clear)
                                ? 2'd1 : job_e_info.mode_force;
              block_last_row <= job_e_info.rows == 6'd1;
            end else begin
              block_last_row <= block_k == job_rows - 6'd1;
            end
            threshold_early <= block_index - 16'(block_j) + (block_j == 2'd0 ? 16'd2 : block_j == 2'd1 ? 16'd3 : 16'd4);
            threshold_late  <= block_index - 16'(block_j) + (block_j[1] ? 16'd4 : 16'd3);
            centre_x   <= '0;
            centre_y   <= '0;
            step       <= STEP_FOUR;
            pass       <= 1'b0;
            load_rows   <= '0;
            centre_rows <= '0;
            lp_row     <= {block_k[0], 4'd0};
            lp_group   <= reference_group;
            state      <= LOAD;
          end
        end

        LOAD: begin
          if (ln_taken) begin
            load_rows <= load_rows + 5'd1;
          end
          if (lp_taken) begin
            centre_rows <= centre_rows + 5'd1;
            lp_row      <= lp_row + 5'd1;
            if (centre_rows == height - 5'd1) begin
              state <= PASS_WAIT;
            end
          end
        end

        PASS_WAIT: begin
          if (pass_ready) begin
            base_group  <= 4'(pass_column / 7'd6);
            base_offset <= 3'(pass_column % 7'd6);
            spill_mode  <= 4'(pass_column % 7'd6) + 4'(2 * step_size) >= 4'd9;
            spill_next  <= 4'(pass_column % 7'd6) + 4'(2 * step_size) >= 4'd9;
            row_count   <= rows_after;
            row_index   <= '0;
            lp_row      <= pass_line;
            lp_group    <= 4'(pass_column / 7'd6) +
                           (4'(pass_column % 7'd6) + 4'(2 * step_size) >= 4'd9 ? 4'd4 : 4'd0);
            state       <= PASS_ISSUE;
          end
        end

        PASS_ISSUE: begin
          if (lp_taken) begin
            if (row_read) begin
              row_index  <= row_index + 5'd1;
              lp_row     <= lp_row + 5'd1;
              spill_next <= spill_mode && row_index[1:0] == 2'd3 && !row_is_last;
              lp_group   <= spill_mode && row_index[1:0] == 2'd3 ? base_group + 4'd4 : base_group;
            end else begin
              spill_next <= 1'b0;
              lp_group   <= base_group;
            end
            if (row_is_last) begin
              pass <= !pass_last;
              if (pass_last) begin
                step <= step - 2'd1;
              end
              state <= step == STEP_ONE && pass_last ? FINISH : PASS_WAIT;
            end
          end
        end

        default: begin
          if (search_done && !result_valid) begin
            search_done      <= 1'b0;
            result_valid     <= 1'b1;
            result_vector_x  <= centre_x;
            result_vector_y  <= centre_y;
            result_k_odd     <= block_k[0];
            result_k_zero    <= block_k == 6'd0;
            result_j         <= block_j;
            result_last_row  <= block_last_row;
            result_row_base  <= block_index - 16'(block_j);
            result_job_first <= block_k == 6'd0 && block_j == 2'd0;
            result_channel   <= job_channel;
            result_tile_last <= job_tile_last;
            result_mode_force <= job_mode_force;
            block_index      <= block_index + 16'd1;
            block_j          <= block_j + 2'd1;
            if (block_j == 2'd3) begin
              block_k <= block_k + 6'd1;
              if (block_last_row) begin
                block_k    <= '0;
                job_active <= 1'b0;
              end
            end
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ln_row   = {block_k[0], load_rows[3:0]};
  assign ln_group = reference_group;

endmodule
