// ============================================================================
// mcdi_band_buffer.sv  Motion-compensated samples of two bands
// ============================================================================

module mcdi_band_buffer (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  // Band credits
  input  logic                 eng_band_start,
  output logic                 bld_band_free,

  // Sub-block writes
  input  logic                 write_valid,
  input  logic [1:0]           write_sub,
  input  logic                 write_band_last,
  input  logic [3:0][3:0][9:0] write_luma,
  input  logic [3:0][3:0][4:0] write_weight,
  input  logic [3:0][1:0][19:0] write_chroma,

  // Output reads
  input  logic                 advance,
  input  logic [1:0]           read_row,
  input  logic [2:0]           read_beat,
  input  logic                 read_release,
  output logic                 read_full,
  output logic [1:0][9:0]      read_luma,
  output logic [1:0][4:0]      read_weight,
  output logic [19:0]          read_chroma
);

  logic [9:0]  luma    [2][4][16];
  logic [4:0]  weight  [2][4][16];
  logic [19:0] chroma  [2][4][8];
  logic [1:0]  full;
  logic [1:0]  committed;
  logic        write_slot;
  logic        read_slot;

  // Credits for the engine
  assign bld_band_free = (committed != 2'd2);
  assign read_full     = full[read_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
    end else if (eng_band_start && !read_release) begin
      committed <= committed + 2'd1;
    end else if (read_release && !eng_band_start) begin
      committed <= committed - 2'd1;
    end
  end

  // Slot pointers and full flags
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      full       <= '0;
    end else begin
      if (write_valid && write_band_last) begin
        write_slot       <= ~write_slot;
        full[write_slot] <= 1'b1;
      end
      if (read_release) begin
        read_slot       <= ~read_slot;
        full[read_slot] <= 1'b0;
      end
    end
  end

  // Sample storage, one clock gate per slot and sub-block
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar column = 0; column < 4; column++) begin : g_column
      logic gated_clk;

      mcdi_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid & (write_slot == 1'(slot)) & (write_sub == 2'(column))),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      logic [3:0][3:0][9:0]  luma_store;
      logic [3:0][3:0][4:0]  weight_store;
      logic [3:0][1:0][19:0] chroma_store;

      always_ff @(posedge gated_clk) begin
        luma_store   <= write_luma;
        weight_store <= write_weight;
        chroma_store <= write_chroma;
      end

      for (genvar row = 0; row < 4; row++) begin : g_row
        for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
          assign luma[slot][row][4 * column + pixel]   = luma_store[row][pixel];
          assign weight[slot][row][4 * column + pixel] = weight_store[row][pixel];
        end
        for (genvar pair = 0; pair < 2; pair++) begin : g_pair
          assign chroma[slot][row][2 * column + pair] = chroma_store[row][pair];
        end
      end
    end
  end

  // Beat read, registered
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int pixel = 0; pixel < 2; pixel++) begin
        read_luma[pixel]   <= luma[read_slot][read_row][2 * read_beat + pixel];
        read_weight[pixel] <= weight[read_slot][read_row][2 * read_beat + pixel];
      end
      read_chroma <= chroma[read_slot][read_row][read_beat];
    end
  end

  // The checks start once a reset has been seen. The mark is a pattern, so
  // that no start state before the first reset counts as seen.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'ha5;
    end
  end

  // The engine commits a band only while a slot is free
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5) eng_band_start |-> bld_band_free);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5) write_valid |-> !full[write_slot]);

endmodule
