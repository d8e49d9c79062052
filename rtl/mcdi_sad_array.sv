// ============================================================================
// mcdi_sad_array.sv  Clock-gated columns of the SAD array
// ============================================================================

module mcdi_sad_array #(
  parameter int SAD_COLUMNS = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_mode,

  // Operands
  input  logic [23:0][9:0]                  search_row,
  input  logic [2:0][15:0][9:0]             tap_rows,
  input  logic [3:0][11:0][9:0]             window_rows,
  input  logic [7:0][11:0][9:0]             staging,
  input  logic [3:0][7:0][9:0]              pair_reference,

  // Search row
  input  logic [SAD_COLUMNS-1:0]            search_select,
  input  logic                              search_pass,
  input  logic [SAD_COLUMNS-1:0][2:0]       shift_select,
  input  logic [2:0]                        search_rows_valid,
  input  logic                              search_first,

  // Refinement cycle
  input  logic [1:0]                        refine_valid,
  input  logic [SAD_COLUMNS-1:0][4:0]       refine_phase,
  input  logic [3:0]                        refine_step,
  input  logic                              refine_first,
  input  logic [4:0]                        refine_dx_ok,
  input  logic [4:0]                        refine_dy_ok,

  output logic [SAD_COLUMNS-1:0][17:0]      block_sums,
  output logic [SAD_COLUMNS-1:0][18:0]      minima
);

  for (genvar column = 0; column < SAD_COLUMNS; column++) begin : g_column
    logic active;
    logic busy;
    logic gated_clk;

    mcdi_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || active || busy),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    mcdi_sad_column #(
      .COLUMN  (column),
      .COLUMNS (SAD_COLUMNS)
    ) u_column (
      .clk               (gated_clk),
      .rst               (rst),
      .search_row        (search_row),
      .tap_rows          (tap_rows),
      .window_rows       (window_rows),
      .staging           (staging),
      .pair_reference    (pair_reference),
      .search_select     (search_select[column]),
      .search_pass       (search_pass),
      .shift_select      (shift_select[column]),
      .search_rows_valid (search_rows_valid),
      .search_first      (search_first),
      .refine_valid      (refine_valid),
      .refine_phase      (refine_phase[column]),
      .refine_step       (refine_step),
      .refine_first      (refine_first),
      .refine_dx_ok      (refine_dx_ok),
      .refine_dy_ok      (refine_dy_ok),
      .active            (active),
      .busy              (busy),
      .block_sum         (block_sums[column]),
      .minimum           (minima[column])
    );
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

  // Search rows and refinement cycles share the first stage
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
                   !(search_select != '0 && refine_valid != 2'b00));

endmodule
