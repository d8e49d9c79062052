// ============================================================================
// mcdi_vector.sv  Refined vector selection and median of neighbours
// ============================================================================

module mcdi_vector
  import mcdi_pkg::*;
#(
  parameter int SAD_COLUMNS = 8
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_mode,

  input  logic [SAD_COLUMNS-1:0][18:0]     minima,
  input  logic                             select_valid,
  input  logic                             select_side,
  input  logic signed [3:0]                tag_vector_x,
  input  logic signed [3:0]                tag_vector_y,
  input  logic [1:0]                       tag_band,
  input  logic                             tag_pair,
  input  logic                             tag_last_band,
  input  logic                             tag_k_zero,
  input  logic [1:0]                       tag_j,
  input  logic [1:0]                       tag_mode,

  output logic                             vec_valid,
  output logic signed [4:0]                vec_fx,
  output logic signed [4:0]                vec_fy,
  output logic [1:0]                       vec_mode,
  output logic [1:0]                       vec_band,
  output logic [1:0]                       vec_sub,
  output logic                             vec_block_last
);

  // Columns beyond the fifth of a half take no candidates when the half
  // covers the five horizontal offsets in one cycle
  localparam int HALF = SAD_COLUMNS / 2;
  localparam int USED = HALF < 5 ? HALF : 5;

  // ==========================================================================
  // Minimum of the column minima
  // ==========================================================================

  function automatic logic [18:0] lower(logic [18:0] first, logic [18:0] second);
    return second < first ? second : first;
  endfunction

  // Both sides are reduced at once, so the side choice only picks the
  // index at the end of the stage
  logic [1:0][7:0][18:0] level_0;
  logic [1:0][3:0][18:0] level_1;
  logic [1:0][1:0][18:0] level_2;
  logic [1:0][18:0]      side_minimum;

  always_comb begin
    level_0 = '1;
    for (int side = 0; side < 2; side++) begin
      for (int column = 0; column < USED; column++) begin
        level_0[side][column] = minima[side * HALF + column];
      end
      for (int index = 0; index < 4; index++) begin
        level_1[side][index] = lower(level_0[side][2 * index], level_0[side][2 * index + 1]);
      end
      for (int index = 0; index < 2; index++) begin
        level_2[side][index] = lower(level_1[side][2 * index], level_1[side][2 * index + 1]);
      end
      side_minimum[side] = lower(level_2[side][0], level_2[side][1]);
    end
  end

  logic              chosen_valid;
  logic              chosen_side;
  logic [4:0]        chosen_index;
  logic signed [3:0] held_vector_x;
  logic signed [3:0] held_vector_y;
  logic [1:0]        held_band;
  logic              held_pair;
  logic              held_last_band;
  logic              held_k_zero;
  logic [1:0]        held_j;
  logic [1:0]        held_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      chosen_side  <= select_side;
      chosen_index <= select_side ? side_minimum[1][4:0] : side_minimum[0][4:0];
    end
    if (select_valid && !select_side) begin
      held_vector_x  <= tag_vector_x;
      held_vector_y  <= tag_vector_y;
      held_band      <= tag_band;
      held_pair      <= tag_pair;
      held_last_band <= tag_last_band;
      held_k_zero    <= tag_k_zero;
      held_j         <= tag_j;
      held_mode      <= tag_mode;
    end
  end

  // ==========================================================================
  // Refined vector and median of three
  // ==========================================================================

  typedef struct packed {
    logic signed [4:0] x;
    logic signed [4:0] y;
  } vector_t;

  function automatic logic signed [4:0] median(logic signed [4:0] first, logic signed [4:0] second,
                                               logic signed [4:0] third);
    logic signed [4:0] low;
    logic signed [4:0] high;
    low  = first < second ? first : second;
    high = first < second ? second : first;
    if (third < low) return low;
    if (third > high) return high;
    return third;
  endfunction

  vector_t              refined;
  vector_t              left;
  vector_t              upper;
  vector_t              final_vector;
  vector_t              last_vector;
  vector_t [3:0]        left_column;
  vector_t [3:0][3:0]   upper_row;
  logic [1:0]           sub;

  assign sub       = {held_pair, chosen_side};
  assign refined.x = 5'(signed'(held_vector_x)) + 5'(chosen_index % 5'd5) - 5'sd2;
  assign refined.y = 5'(signed'(held_vector_y)) + 5'(chosen_index / 5'd5) - 5'sd2;

  // Neighbours outside the job are replaced by the vector itself
  always_comb begin
    if (sub != 2'd0) begin
      left = last_vector;
    end else if (held_j == 2'd0) begin
      left = refined;
    end else begin
      left = left_column[held_band];
    end
    if (held_band == 2'd0 && held_k_zero) begin
      upper = refined;
    end else begin
      upper = upper_row[held_j][sub];
    end
    final_vector.x = median(refined.x, left.x, upper.x);
    final_vector.y = median(refined.y, left.y, upper.y);
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      last_vector                <= final_vector;
      if (sub == 2'd3) begin
        left_column[held_band]   <= final_vector;
      end
    end
  end

  // Upper row, one clock gate for each block column. The sub-block select
  // stays on the entries behind a gate, whose ten bits are too few for a
  // gate each.
  for (genvar j = 0; j < 4; j++) begin : g_upper
    logic upper_clk;

    mcdi_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (chosen_valid & held_j == 2'(j)),
      .test_enable (test_mode),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_row[j][sub] <= final_vector;
    end
  end

  // ==========================================================================
  // Vector register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      vec_fx         <= held_mode == MODE_INTERPOLATE ? final_vector.x : 5'sd0;
      vec_fy         <= held_mode == MODE_INTERPOLATE ? final_vector.y : 5'sd0;
      vec_mode       <= held_mode;
      vec_band       <= held_band;
      vec_sub        <= sub;
      vec_block_last <= held_last_band && sub == 2'd3;
    end
  end

  // The checks start once a reset has been seen. The mark is a pattern, not
  // a single bit, so that no all-ones, all-zeros or random start state before
  // the first reset counts as seen. The histories restart with the reset.
  logic [7:0] reset_mark;
  logic [1:0] select_history;
  logic [2:0] vector_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark     <= 8'ha5;
      select_history <= '0;
      vector_history <= '0;
    end else begin
      select_history <= {select_history[0], select_valid};
      vector_history <= {vector_history[1:0], vec_valid};
    end
  end

  // The motion-compensated reads of a vector take four cycles
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
                   vec_valid == select_history[1]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
                   vec_valid |-> vector_history == 3'b000);

endmodule
