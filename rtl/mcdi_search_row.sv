// ============================================================================
// mcdi_search_row.sv  Aligned previous-field row of a search pass
// ============================================================================

module mcdi_search_row (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [3:0][59:0] lp_data,

  input  logic             write,
  input  logic             write_second,
  input  logic [2:0]       write_offset,
  output logic [23:0][9:0] row
);

  // Pixel p is word pixel offset + p; with an offset of at most five the
  // first 19 pixels always come from the first word.
  logic [23:0][9:0] word_pixels;
  logic [18:0][9:0] head;
  logic [4:0][9:0]  tail;
  logic             head_clk;
  logic             tail_clk;

  assign word_pixels = lp_data;
  assign row         = {tail, head};

  mcdi_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (write && !write_second),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  mcdi_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int pixel = 0; pixel < 19; pixel++) begin
      for (int offset = 0; offset < 6; offset++) begin
        if (write_offset == 3'(offset)) begin
          head[pixel] <= word_pixels[offset + pixel];
        end
      end
    end
  end

  always_ff @(posedge tail_clk) begin
    for (int pixel = 19; pixel < 24; pixel++) begin
      for (int offset = 0; offset < 6; offset++) begin
        if (write_offset == 3'(offset)) begin
          if (offset + pixel < 24 && !write_second) begin
            tail[pixel - 19] <= word_pixels[offset + pixel];
          end
          if (offset + pixel >= 24 && write_second) begin
            tail[pixel - 19] <= word_pixels[(offset + pixel) % 24];
          end
        end
      end
    end
  end

endmodule
