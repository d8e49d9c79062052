// ============================================================================
// mcdi_search_row.sv  Aligned previous-field row of a search pass
// ============================================================================

module mcdi_search_row (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [3:0][59:0] lp_data,

  input  logic             write,
  input  logic [2:0]       write_offset,
  input  logic [1:0]       write_spill_row,
  input  logic             spill_write,
  output logic [23:0][9:0] row
);

  // A pass wider than one word reads the group after the word once for four
  // rows in tile mode; those spill pixels fill the end of each aligned row.
  logic [3:0][4:0][9:0] spill;
  logic [23:0][9:0]     word_pixels;
  logic                 row_clk;
  logic                 spill_clk;

  assign word_pixels = lp_data;

  mcdi_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  mcdi_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_write),
    .test_enable (test_mode),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    for (int spill_row = 0; spill_row < 4; spill_row++) begin
      for (int pixel = 0; pixel < 5; pixel++) begin
        spill[spill_row][pixel] <= lp_data[spill_row][10 * pixel +: 10];
      end
    end
  end

  // Pixel p of the row is word pixel offset + p
  always_ff @(posedge row_clk) begin
    for (int pixel = 0; pixel < 24; pixel++) begin
      for (int offset = 0; offset < 6; offset++) begin
        if (write_offset == 3'(offset)) begin
          if (offset + pixel < 24) begin
            row[pixel] <= word_pixels[offset + pixel];
          end else begin
            row[pixel] <= spill[write_spill_row][offset + pixel - 24];
          end
        end
      end
    end
  end

endmodule
