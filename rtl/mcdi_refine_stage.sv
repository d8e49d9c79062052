// ============================================================================
// mcdi_refine_stage.sv  Previous-field staging of a sub-block pair
// ============================================================================

module mcdi_refine_stage (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic [3:0][59:0]      lp_data,

  input  logic                  copy,
  input  logic                  write,
  input  logic                  write_half,
  input  logic [1:0]            write_slot,
  input  logic [2:0]            write_offset,

  input  logic [3:0][4:0]       window_select,
  output logic [7:0][11:0][9:0] staging,
  output logic [3:0][11:0][9:0] window_rows
);

  // Reads of the next pair fill the incoming rows while the columns work on
  // the copy
  logic [7:0][11:0][9:0] incoming;
  logic                  incoming_clk;
  logic                  staging_clk;

  mcdi_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (incoming_clk)
  );

  mcdi_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_mode),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= incoming;
  end

  // Pixel p of the staging comes from group slot (offset + p) / 6
  always_ff @(posedge incoming_clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int pixel = 0; pixel < 12; pixel++) begin
        for (int offset = 0; offset < 6; offset++) begin
          if (write_offset == 3'(offset) && (offset + pixel) / 6 == int'(write_slot)) begin
            incoming[4 * int'(write_half) + row][pixel] <= lp_data[row][10 * ((offset + pixel) % 6) +: 10];
          end
        end
      end
    end
  end

  // Rows of the current vertical offset
  always_comb begin
    window_rows = '0;
    for (int row = 0; row < 4; row++) begin
      for (int step = 0; step < 5; step++) begin
        if (window_select[row][step]) begin
          window_rows[row] = window_rows[row] | staging[step + row];
        end
      end
    end
  end

endmodule
