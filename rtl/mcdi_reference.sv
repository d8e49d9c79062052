// ============================================================================
// mcdi_reference.sv  Next-field block and sub-block pair references
// ============================================================================

module mcdi_reference (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic [3:0][59:0]      ln_data,

  // Block reference
  input  logic                  shift,
  input  logic                  load,
  input  logic [1:0]            load_offset,
  input  logic [3:0][2:0]       tap_select,
  output logic [2:0][15:0][9:0] tap_rows,

  // Pair reference
  input  logic                  pair_copy,
  input  logic                  pair_write,
  input  logic                  pair_slot,
  input  logic [1:0]            pair_offset,
  output logic [3:0][7:0][9:0]  pair_reference
);

  // ==========================================================================
  // Block reference
  // ==========================================================================

  // Rows rotate by one for every search row, so row t of the pass is always
  // at position 0 and the rows s and 2s above it are at fixed taps.
  logic [15:0][15:0][9:0] rows;
  logic [23:0][9:0]       row_pixels;
  logic [15:0][9:0]       aligned;
  logic                   rows_clk;

  assign row_pixels = ln_data;

  always_comb begin
    case (load_offset)
      2'd1:    aligned = row_pixels[2 +: 16];
      2'd2:    aligned = row_pixels[4 +: 16];
      default: aligned = row_pixels[0 +: 16];
    endcase
  end

  mcdi_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_mode),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows[14:0] <= rows[15:1];
    rows[15]   <= load ? aligned : rows[0];
  end

  // Taps for the rows s and 2s above
  assign tap_rows[0] = rows[0];

  // Taps by step size 1, 2 and 4, one select copy for each quarter row
  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      tap_rows[1][pixel] = ({10{tap_select[pixel / 4][0]}} & rows[15][pixel]) |
                           ({10{tap_select[pixel / 4][1]}} & rows[14][pixel]) |
                           ({10{tap_select[pixel / 4][2]}} & rows[12][pixel]);
      tap_rows[2][pixel] = ({10{tap_select[pixel / 4][0]}} & rows[14][pixel]) |
                           ({10{tap_select[pixel / 4][1]}} & rows[12][pixel]) |
                           ({10{tap_select[pixel / 4][2]}} & rows[8][pixel]);
    end
  end

  // ==========================================================================
  // Pair reference
  // ==========================================================================

  logic [3:0][7:0][9:0] pair_incoming;
  logic                 incoming_clk;
  logic                 pair_clk;

  mcdi_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (pair_write),
    .test_enable (test_mode),
    .gated_clk   (incoming_clk)
  );

  mcdi_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_copy),
    .test_enable (test_mode),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_reference <= pair_incoming;
  end

  // Pixel p of the pair comes from group slot (offset + p) / 6
  always_ff @(posedge incoming_clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        for (int code = 0; code < 3; code++) begin
          if (pair_offset == 2'(code) && (2 * code + pixel) / 6 == int'(pair_slot)) begin
            pair_incoming[row][pixel] <= ln_data[row][10 * ((2 * code + pixel) % 6) +: 10];
          end
        end
      end
    end
  end

endmodule
