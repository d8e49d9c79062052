// ============================================================================
// mcdi_sad_column.sv  One column of absolute differences and sums
// ============================================================================

module mcdi_sad_column #(
  parameter int COLUMN  = 0,
  parameter int COLUMNS = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // Operands
  input  logic [23:0][9:0]       search_row,
  input  logic [2:0][15:0][9:0]  tap_rows,
  input  logic [3:0][11:0][9:0]  window_rows,
  input  logic [7:0][11:0][9:0]  staging,
  input  logic [3:0][7:0][9:0]   pair_reference,

  // Search row
  input  logic                   search_select,
  input  logic                   search_pass,
  input  logic [2:0]             shift_select,
  input  logic [2:0]             search_rows_valid,
  input  logic                   search_first,

  // Refinement cycle
  input  logic [1:0]             refine_valid,
  input  logic [4:0]             refine_phase,
  input  logic [3:0]             refine_step,
  input  logic                   refine_first,
  input  logic [4:0]             refine_dx_ok,
  input  logic [4:0]             refine_dy_ok,

  output logic                   active,
  output logic                   busy,
  output logic [17:0]            block_sum,
  output logic [18:0]            minimum
);

  // ==========================================================================
  // Column position
  // ==========================================================================

  localparam int HALF        = COLUMNS / 2;
  localparam int SIDE        = COLUMN / HALF;
  localparam int LOCAL       = COLUMN % HALF;
  localparam int REST        = HALF < 5 ? 5 * (5 - HALF) : 0;
  localparam int REST_CYCLES = (REST + HALF - 1) / HALF;
  localparam int PASSES      = COLUMNS < 8 ? 2 : 1;

  // Search points in the order of the three-step search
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
  // Search operands
  // ==========================================================================

  logic [PASSES-1:0]            point_row_ok;
  logic [PASSES-1:0][15:0][9:0] point_previous;
  logic [PASSES-1:0][15:0][9:0] point_reference;

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
    localparam int POINT = pass * COLUMNS + COLUMN;
    localparam int SHIFT = POINT < 8 ? point_dx(POINT) + 1 : 0;
    localparam int TAP   = POINT < 8 ? point_dy(POINT) + 1 : 0;

    if (POINT < 8) begin : g_point
      assign point_row_ok[pass]    = search_rows_valid[TAP];
      assign point_reference[pass] = tap_rows[TAP];

      // Offset of the point is the step size times its column shift
      assign point_previous[pass] = ({160{shift_select[0]}} & search_row[SHIFT +: 16]) |
                                    ({160{shift_select[1]}} & search_row[2 * SHIFT +: 16]) |
                                    ({160{shift_select[2]}} & search_row[4 * SHIFT +: 16]);
    end else begin : g_idle
      assign point_row_ok[pass]    = 1'b0;
      assign point_reference[pass] = '0;
      assign point_previous[pass]  = '0;
    end
  end

  logic                 search_row_ok;
  logic [15:0][9:0]     search_previous;
  logic [15:0][9:0]     search_reference;

  if (PASSES == 2) begin : g_two_passes
    assign search_row_ok    = point_row_ok[search_pass];
    assign search_previous  = point_previous[search_pass];
    assign search_reference = point_reference[search_pass];
  end else begin : g_one_pass
    assign search_row_ok    = point_row_ok[0];
    assign search_previous  = point_previous[0];
    assign search_reference = point_reference[0];
  end

  // ==========================================================================
  // Refinement operands
  // ==========================================================================

  logic                 refine_used;
  logic                 refine_ok;
  logic [4:0]           refine_index;
  logic [15:0][9:0]     refine_previous;
  logic [15:0][9:0]     refine_reference;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int x = 0; x < 4; x++) begin
        refine_reference[4 * row + x] = pair_reference[row][4 * SIDE + x];
      end
    end
  end

  always_comb begin
    refine_used     = 1'b0;
    refine_ok       = 1'b0;
    refine_index    = '0;
    refine_previous = '0;

    // Main cycles: one horizontal offset per column, rows from the window
    if (refine_phase[0] && LOCAL < 5) begin
      refine_used  = refine_valid[SIDE];
      refine_ok    = refine_dx_ok[LOCAL] && refine_dy_ok[refine_step[2:0]];
      refine_index = 5'(5 * refine_step + LOCAL);
      for (int row = 0; row < 4; row++) begin
        for (int x = 0; x < 4; x++) begin
          refine_previous[4 * row + x] = window_rows[row][LOCAL + 4 * SIDE + x];
        end
      end
    end

    // Remaining cycles: the candidates of the offsets left over
    for (int cycle = 0; cycle < REST_CYCLES; cycle++) begin
      if (refine_phase[1 + cycle] && cycle * HALF + LOCAL < REST) begin
        refine_used  = refine_valid[SIDE];
        refine_ok    = refine_dx_ok[HALF + (cycle * HALF + LOCAL) / 5] &&
                       refine_dy_ok[(cycle * HALF + LOCAL) % 5];
        refine_index = 5'(5 * ((cycle * HALF + LOCAL) % 5) + HALF + (cycle * HALF + LOCAL) / 5);
        for (int row = 0; row < 4; row++) begin
          for (int x = 0; x < 4; x++) begin
            refine_previous[4 * row + x] =
              staging[(cycle * HALF + LOCAL) % 5 + row][HALF + (cycle * HALF + LOCAL) / 5 + 4 * SIDE + x];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Absolute differences
  // ==========================================================================

  logic [15:0][9:0]     previous_pixels;
  logic [15:0][9:0]     reference_pixels;
  logic [15:0][9:0]     difference;

  assign active = search_select || refine_used;

  assign previous_pixels  = search_select ? search_previous : refine_previous;
  assign reference_pixels = search_select ? search_reference : refine_reference;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      if (previous_pixels[x] >= reference_pixels[x]) begin
        difference[x] = previous_pixels[x] - reference_pixels[x];
      end else begin
        difference[x] = reference_pixels[x] - previous_pixels[x];
      end
    end
  end

  // ==========================================================================
  // Pipeline tags
  // ==========================================================================

  typedef struct packed {
    logic       search;
    logic       refine;
    logic       ok;
    logic       first;
    logic [4:0] index;
  } tag_t;

  tag_t tag_c0;
  tag_t tag_c1;
  tag_t tag_c2;
  tag_t tag_c3;

  assign tag_c0.search = search_select;
  assign tag_c0.refine = !search_select && refine_used;
  assign tag_c0.ok     = search_select ? search_row_ok : refine_ok;
  assign tag_c0.first  = search_select ? search_first : refine_first;
  assign tag_c0.index  = refine_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_c1 <= '0;
      tag_c2 <= '0;
      tag_c3 <= '0;
    end else begin
      tag_c1 <= tag_c0;
      tag_c2 <= tag_c1;
      tag_c3 <= tag_c2;
    end
  end

  assign busy = tag_c1.search || tag_c1.refine ||
                tag_c2.search || tag_c2.refine ||
                tag_c3.search || tag_c3.refine;

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  logic [15:0][9:0]     difference_c1;
  logic [3:0][11:0]     quarter_c2;
  logic [13:0]          total_c3;

  always_ff @(posedge clk) begin
    difference_c1 <= difference;
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_c2[quarter] <= 12'(difference_c1[4 * quarter]) + 12'(difference_c1[4 * quarter + 1]) +
                             12'(difference_c1[4 * quarter + 2]) + 12'(difference_c1[4 * quarter + 3]);
    end
    total_c3 <= 14'(quarter_c2[0]) + 14'(quarter_c2[1]) + 14'(quarter_c2[2]) + 14'(quarter_c2[3]);
  end

  // ==========================================================================
  // Block sum and running minimum
  // ==========================================================================

  logic [18:0] candidate;

  assign candidate = tag_c3.ok ? {total_c3, tag_c3.index} : '1;

  always_ff @(posedge clk) begin
    if (tag_c3.search) begin
      block_sum <= (tag_c3.first ? 18'd0 : block_sum) + (tag_c3.ok ? 18'(total_c3) : 18'd0);
    end
    if (tag_c3.refine && (tag_c3.first || candidate < minimum)) begin
      minimum <= candidate;
    end
  end

endmodule
