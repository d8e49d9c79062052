// ============================================================================
// mcdi_refine_control.sv  Band and sub-block pair refinement sequence
// ============================================================================

module mcdi_refine_control
  import mcdi_pkg::*;
#(
  parameter int SAD_COLUMNS = 8
) (
  input  logic                clk,
  input  logic                rst,

  // Block results of the search
  input  logic                result_valid,
  output logic                result_take,
  input  logic signed [3:0]   result_vector_x,
  input  logic signed [3:0]   result_vector_y,
  input  logic                result_k_odd,
  input  logic                result_k_zero,
  input  logic [1:0]          result_j,
  input  logic                result_last_row,
  input  logic [15:0]         result_row_base,
  input  logic                result_job_first,
  input  logic [3:0]          result_channel,
  input  logic                result_tile_last,
  input  logic [1:0]          result_mode_force,

  // Readiness, bands and mode
  input  logic [15:0]         phase_count,
  input  logic                phase_p_done,
  input  logic                phase_n_done,
  input  logic                bld_band_free,
  output logic                eng_band_start,
  output logic                eng_block_done,
  output logic [3:0]          eng_mode_channel,
  input  logic [1:0]          cad_mode,
  input  logic [7:0]          cad_jobs_done,

  // Reads
  output logic                ln_req,
  output logic [4:0]          ln_row,
  output logic [3:0]          ln_group,
  input  logic                ln_gnt,
  output logic                lp_req,
  output logic [4:0]          lp_row,
  output logic [3:0]          lp_group,
  input  logic                lp_gnt,
  output logic                booked,

  // Pair reference and staging writes
  output logic                copy,
  output logic                pair_write,
  output logic                pair_slot,
  output logic [1:0]          pair_offset,
  output logic                stage_write,
  output logic                stage_half,
  output logic [1:0]          stage_slot,
  output logic [2:0]          stage_offset,

  // Refinement cycle in the first column stage
  output logic [1:0]          refine_valid,
  output logic [SAD_COLUMNS-1:0][4:0] refine_phase,
  output logic [3:0]          refine_step,
  output logic [3:0][4:0]     window_select,
  output logic                refine_first,
  output logic [4:0]          refine_dx_ok,
  output logic [4:0]          refine_dy_ok,

  // Column minima selection and vector tags
  output logic                select_valid,
  output logic                select_side,
  output logic signed [3:0]   tag_vector_x,
  output logic signed [3:0]   tag_vector_y,
  output logic [1:0]          tag_band,
  output logic                tag_pair,
  output logic                tag_last_band,
  output logic                tag_k_zero,
  output logic [1:0]          tag_j,
  output logic [1:0]          tag_mode
);

  // Cycles of one sub-block: five offsets of dy, then the offsets of dx
  // that the half columns could not take in those five
  localparam int HALF        = SAD_COLUMNS / 2;
  localparam int REST        = HALF < 5 ? 5 * (5 - HALF) : 0;
  localparam int REST_CYCLES = (REST + HALF - 1) / HALF;
  localparam int CYCLES      = 5 + REST_CYCLES;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    MODE_WAIT,
    BAND_WAIT,
    PAIR_SETUP,
    PAIR_READ
  } state_t;

  state_t            state;

  // Block
  logic signed [3:0] vector_x;
  logic signed [3:0] vector_y;
  logic              k_odd;
  logic              k_zero;
  logic [1:0]        block_j;
  logic              last_row;
  logic [15:0]       row_base;
  logic              tile_last;
  logic [1:0]        mode_force;
  logic [3:0]        job_channel;
  logic              ready;

  // Job order for the cadence wait
  logic [7:0]        jobs_started;
  logic              previous_valid;
  logic [3:0]        previous_channel;
  logic              previous_tile_last;
  logic [1:0]        mode;

  // Band and pair
  logic [1:0]        band;
  logic              pair;
  logic [4:0]        stage_row;
  logic [3:0]        stage_group;
  logic [2:0]        stage_shift;
  logic              skip_first;
  logic              skip_last;
  logic              lp_half;
  logic [1:0]        lp_slot;
  logic              lp_left;
  logic [1:0]        ln_left;

  // Pair whose reads are complete, waiting for the columns
  typedef struct packed {
    logic signed [3:0] vector_x;
    logic signed [3:0] vector_y;
    logic [1:0]        band;
    logic              pair;
    logic              last_band;
    logic              k_zero;
    logic [1:0]        j;
    logic [1:0]        mode;
  } vector_tag_t;

  logic              incoming_full;
  logic [4:0]        incoming_dx_ok;
  logic [4:0]        incoming_dy_ok;
  vector_tag_t       incoming_tag;

  // ==========================================================================
  // Readiness and mode
  // ==========================================================================

  logic [15:0] margin;
  logic        early;
  logic        last_band;
  logic        cadence_wait;

  assign margin    = phase_count - row_base - (block_j[1] ? 16'd4 : 16'd3);

  // Block column 0 reads only groups up to 5 of the previous field, so it may
  // start as soon as those lines of the third phase are in
  assign early     = block_j == 2'd0 && margin == 16'hffff && phase_p_done;
  assign last_band = band == (last_row ? 2'd2 : 2'd3);

  // The last phase also counts once its previous and next lines are in,
  // because the refinement never reads the current field
  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      ready <= 1'b0;
    end else begin
      ready <= !margin[15] || early || (margin == 16'hffff && phase_n_done);
    end
  end

  assign eng_mode_channel = job_channel;

  // The next field of a channel waits for the cadence update of the last one
  assign cadence_wait = previous_valid && previous_channel == job_channel &&
                        previous_tile_last && cad_jobs_done != jobs_started;

  // ==========================================================================
  // Reads of a pair
  // ==========================================================================

  // Staging columns start two pixels left of the pair; six more keep the
  // group count non-negative, so group g' - 1 + slot is read.
  logic [6:0] stage_column;
  logic [6:0] pair_column;
  logic       grant_last;
  logic       lp_slot_last;

  assign stage_column = 7'(16 * block_j + 8 * pair + 12) + 7'(signed'(vector_x));
  assign pair_column  = 7'(16 * block_j + 8 * pair + 8);

  assign lp_slot_last = lp_slot == (skip_last ? 2'd1 : 2'd2);

  assign ln_req   = state == PAIR_READ && ready && ln_left != 2'd0;
  assign lp_req   = state == PAIR_READ && ready && lp_left;
  assign ln_row   = {k_odd, band, 2'd0};
  assign lp_group = stage_group;

  assign grant_last = state == PAIR_READ &&
                      (ln_left == 2'd0 || (ln_left == 2'd1 && ln_req && ln_gnt)) &&
                      (!lp_left || (lp_req && lp_gnt && lp_half && lp_slot_last));

  assign eng_band_start = (state == BAND_WAIT || (state == IDLE && result_valid && !result_job_first)) &&
                          bld_band_free;
  assign result_take    = state == IDLE && result_valid;

  // ==========================================================================
  // Read tags
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       half;
    logic [1:0] slot;
    logic [2:0] offset;
  } stage_tag_t;

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [1:0] offset;
  } pair_tag_t;

  stage_tag_t stage_granted;
  stage_tag_t stage_arrival;
  pair_tag_t  pair_granted;
  pair_tag_t  pair_arrival;
  logic [2:0] pair_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_granted <= '0;
      stage_arrival <= '0;
      pair_granted  <= '0;
      pair_arrival  <= '0;
    end else begin
      stage_granted.valid  <= lp_req && lp_gnt;
      stage_granted.half   <= lp_half;
      stage_granted.slot   <= lp_slot;
      stage_granted.offset <= stage_shift;
      stage_arrival        <= stage_granted;
      pair_granted.valid   <= ln_req && ln_gnt;
      pair_granted.slot    <= ln_left == 2'd1;
      pair_granted.offset  <= 2'(pair_shift / 3'd2);
      pair_arrival         <= pair_granted;
    end
  end

  assign stage_write  = stage_arrival.valid;
  assign stage_half   = stage_arrival.half;
  assign stage_slot   = stage_arrival.slot;
  assign stage_offset = stage_arrival.offset;
  assign pair_write   = pair_arrival.valid;
  assign pair_slot    = pair_arrival.slot;
  assign pair_offset  = pair_arrival.offset;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state               <= IDLE;
      vector_x            <= '0;
      vector_y            <= '0;
      k_odd               <= 1'b0;
      k_zero              <= 1'b0;
      block_j             <= '0;
      last_row            <= 1'b0;
      row_base            <= '0;
      tile_last           <= 1'b0;
      mode_force          <= '0;
      job_channel <= '0;
      jobs_started        <= '0;
      previous_valid      <= 1'b0;
      previous_channel    <= '0;
      previous_tile_last  <= 1'b0;
      mode                <= MODE_INTERPOLATE;
      band                <= '0;
      pair                <= 1'b0;
      stage_row           <= '0;
      stage_group         <= '0;
      stage_shift         <= '0;
      skip_first          <= 1'b0;
      skip_last           <= 1'b0;
      lp_half             <= 1'b0;
      lp_slot             <= '0;
      lp_left             <= 1'b0;
      ln_left             <= '0;
      ln_group            <= '0;
      pair_shift          <= '0;
      eng_block_done      <= 1'b0;
    end else begin
      eng_block_done <= 1'b0;

      case (state)
        IDLE: begin
          if (result_valid) begin
            vector_x            <= result_vector_x;
            vector_y            <= result_vector_y;
            k_odd               <= result_k_odd;
            k_zero              <= result_k_zero;
            block_j             <= result_j;
            last_row            <= result_last_row;
            row_base            <= result_row_base;
            tile_last           <= result_tile_last;
            mode_force          <= result_mode_force;
            job_channel <= result_channel;
            band                <= '0;
            pair                <= 1'b0;
            // With a band free the first pair is set up at once
            if (result_job_first) begin
              state <= MODE_WAIT;
            end else if (bld_band_free) begin
              state <= PAIR_SETUP;
            end else begin
              state <= BAND_WAIT;
            end
          end
        end

        MODE_WAIT: begin
          if (!cadence_wait) begin
            case (mode_force)
              2'd0:    mode <= cad_mode;
              2'd1:    mode <= MODE_INTERPOLATE;
              default: mode <= mode_force;
            endcase
            jobs_started       <= jobs_started + 8'd1;
            previous_valid     <= 1'b1;
            previous_channel   <= job_channel;
            previous_tile_last <= tile_last;
            state              <= BAND_WAIT;
          end
        end

        BAND_WAIT: begin
          if (bld_band_free) begin
            pair  <= 1'b0;
            state <= PAIR_SETUP;
          end
        end

        PAIR_SETUP: begin
          stage_row   <= 5'({k_odd, band, 2'd0}) + 5'(signed'(vector_y)) - 5'd2;
          stage_group <= 4'(stage_column / 7'd6) - 4'd1 + 4'(stage_column / 7'd6 == 7'd0);
          stage_shift <= 3'(stage_column % 7'd6);
          skip_first  <= stage_column / 7'd6 == 7'd0;
          skip_last   <= stage_column % 7'd6 == 7'd0;
          lp_slot     <= stage_column / 7'd6 == 7'd0 ? 2'd1 : 2'd0;
          lp_half     <= 1'b0;
          ln_group    <= 4'(pair_column / 7'd6);
          pair_shift  <= 3'(pair_column % 7'd6);
          if (!incoming_full) begin
            lp_left <= 1'b1;
            ln_left <= 2'd2;
            state   <= PAIR_READ;
          end
        end

        default: begin
          if (ln_req && ln_gnt) begin
            ln_left  <= ln_left - 2'd1;
            ln_group <= ln_group + 4'd1;
          end
          if (lp_req && lp_gnt) begin
            if (lp_slot_last) begin
              lp_half     <= 1'b1;
              lp_left     <= !lp_half;
              lp_slot     <= skip_first ? 2'd1 : 2'd0;
              stage_row   <= stage_row + 5'd4;
              stage_group <= stage_group - 4'(lp_slot) + 4'(skip_first);
            end else begin
              lp_slot     <= lp_slot + 2'd1;
              stage_group <= stage_group + 4'd1;
            end
          end
          if (grant_last) begin
            pair <= !pair;
            if (!pair) begin
              state <= PAIR_SETUP;
            end else if (last_band) begin
              eng_block_done <= 1'b1;
              state          <= IDLE;
            end else begin
              band  <= band + 2'd1;
              state <= BAND_WAIT;
            end
          end
        end
      endcase
    end
  end

  assign lp_row = stage_row;

  // ==========================================================================
  // Pair tags
  // ==========================================================================

  function automatic logic inside_range(logic signed [3:0] base, int offset);
    int sum;
    sum = int'(base) + offset;
    return sum >= -8 && sum <= 8;
  endfunction

  always_ff @(posedge clk) begin
    if (grant_last) begin
      for (int offset = 0; offset < 5; offset++) begin
        incoming_dx_ok[offset] <= inside_range(vector_x, offset - 2);
        incoming_dy_ok[offset] <= inside_range(vector_y, offset - 2);
      end
      incoming_tag.vector_x  <= vector_x;
      incoming_tag.vector_y  <= vector_y;
      incoming_tag.band      <= band;
      incoming_tag.pair      <= pair;
      incoming_tag.last_band <= last_band;
      incoming_tag.k_zero    <= k_zero;
      incoming_tag.j         <= block_j;
      incoming_tag.mode      <= mode;
    end
  end

  // ==========================================================================
  // Compute schedule
  // ==========================================================================

  // Two pairs overlap: while one pair is in the columns the reads of the next
  // fill the incoming buffers. Each slot counts from the cycle after its
  // booking, and its first column cycle comes four cycles after the booking
  // so that search rows already granted keep their cycles. Side B repeats
  // its last cycle four cycles after side A, so that the two vectors of a
  // pair are four cycles apart for the motion-compensated reads.
  logic [1:0]        slot_busy;
  logic [1:0][4:0]   slot_count;
  logic [1:0][4:0]   slot_dx_ok;
  logic [1:0][4:0]   slot_dy_ok;
  vector_tag_t [1:0] slot_tag;
  logic              slot_next;
  logic              book;
  logic [3:0]        side_b_select;
  logic [1:0]        slot_select;

  assign book = incoming_full && !slot_busy[slot_next] &&
                (!slot_busy[!slot_next] || slot_count[!slot_next] >= 5'(CYCLES + 3));

  always_comb begin
    booked = 1'b0;
    copy   = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_busy[slot] && (slot_count[slot] < 5'(CYCLES) || slot_count[slot] == 5'(CYCLES + 3))) begin
        booked = 1'b1;
      end
      if (slot_busy[slot] && slot_count[slot] == 5'd2) begin
        copy = 1'b1;
      end
      slot_select[slot] = slot_busy[slot] && slot_count[slot] == 5'(CYCLES + 5);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_full <= 1'b0;
      slot_busy     <= '0;
      slot_count    <= '0;
      slot_next     <= 1'b0;
      refine_valid  <= '0;
      refine_phase  <= '0;
      refine_step   <= '0;
      window_select <= '0;
      refine_first  <= 1'b0;
      select_valid  <= 1'b0;
      select_side   <= 1'b0;
      side_b_select <= '0;
    end else begin
      if (grant_last) begin
        incoming_full <= 1'b1;
      end else if (copy) begin
        incoming_full <= 1'b0;
      end
      if (book) begin
        slot_next <= !slot_next;
      end

      refine_valid <= '0;
      refine_first <= 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        if (book && slot_next == 1'(slot)) begin
          slot_busy[slot]  <= 1'b1;
          slot_count[slot] <= '0;
          slot_dx_ok[slot] <= incoming_dx_ok;
          slot_dy_ok[slot] <= incoming_dy_ok;
          slot_tag[slot]   <= incoming_tag;
        end else if (slot_busy[slot]) begin
          slot_count[slot] <= slot_count[slot] + 5'd1;
          slot_busy[slot]  <= slot_count[slot] != 5'(CYCLES + 5);
        end

        // Column cycle of the next clock, numbered from the first one
        if (slot_busy[slot] && slot_count[slot] >= 5'd2 && slot_count[slot] - 5'd2 < 5'(CYCLES)) begin
          refine_valid <= {slot_count[slot] - 5'd2 < 5'(CYCLES - 1), 1'b1};
          refine_first <= slot_count[slot] == 5'd2;
          // One-hot phase for every column: the five main cycles, then each
          // remaining cycle
          for (int column = 0; column < SAD_COLUMNS; column++) begin
            refine_phase[column] <= slot_count[slot] >= 5'd7 ? 5'd2 << (slot_count[slot] - 5'd7) : 5'd1;
          end
          refine_step  <= slot_count[slot] >= 5'd7 ? 4'(slot_count[slot] - 5'd7) : 4'(slot_count[slot] - 5'd2);
          // One copy of the window choice for each window row keeps the load
          // of the first column stage small
          for (int row = 0; row < 4; row++) begin
            window_select[row] <= 5'd1 << (slot_count[slot] - 5'd2);
          end
          refine_dx_ok <= slot_dx_ok[slot];
          refine_dy_ok <= slot_dy_ok[slot];
        end
        if (slot_busy[slot] && slot_count[slot] == 5'(CYCLES + 5)) begin
          refine_valid <= 2'b10;
        end
      end

      side_b_select <= {side_b_select[2:0], slot_select != 2'b00};
      select_valid  <= slot_select != 2'b00 || side_b_select[3];
      select_side   <= side_b_select[3];
    end
  end

  // Vector tags of the pair whose first side is selected
  vector_tag_t selected_tag;

  assign selected_tag = slot_select[1] ? slot_tag[1] : slot_tag[0];

  always_ff @(posedge clk) begin
    if (slot_select != 2'b00) begin
      tag_vector_x  <= selected_tag.vector_x;
      tag_vector_y  <= selected_tag.vector_y;
      tag_band      <= selected_tag.band;
      tag_pair      <= selected_tag.pair;
      tag_last_band <= selected_tag.last_band;
      tag_k_zero    <= selected_tag.k_zero;
      tag_j         <= selected_tag.j;
      tag_mode      <= selected_tag.mode;
    end
  end

  // The checks start once a reset has been seen. The mark is a pattern, not
  // a single bit, so that no all-ones, all-zeros or random start state before
  // the first reset counts as seen.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'ha5;
    end
  end

  // Column cycles of the two slots never meet
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
                   !(slot_busy == 2'b11 && slot_count[0] >= 5'd2 && slot_count[1] >= 5'd2 &&
                     (slot_count[0] < 5'(CYCLES + 2) || slot_count[0] == 5'(CYCLES + 5)) &&
                     (slot_count[1] < 5'(CYCLES + 2) || slot_count[1] == 5'(CYCLES + 5))));

endmodule
