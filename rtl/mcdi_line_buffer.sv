// ============================================================================
// mcdi_line_buffer.sv  Ring of four current-field lines
// ============================================================================

module mcdi_line_buffer (
  input  logic            clk,
  input  logic            test_mode,

  // Words from the current-field reads
  input  logic            write_valid,
  input  logic [1:0]      write_slot,
  input  logic [2:0]      write_word,
  input  logic [1:0]      write_column,
  input  logic [59:0]     write_data,

  // Beat reads of lines A and B, registered
  input  logic            advance,
  input  logic [1:0]      read_slot_a,
  input  logic [1:0]      read_slot_b,
  input  logic [2:0]      read_beat,
  output logic [3:0][9:0] a_luma,
  output logic [3:0][9:0] b_luma,
  output logic [19:0]     a_chroma,
  output logic [19:0]     b_chroma
);

  // Luma of columns cc - 1 to cc + 16, chroma of the eight pairs
  logic [17:0][9:0] luma   [4];
  logic [7:0][19:0] chroma [4];
  logic [2:0]  luma_offset;
  logic [1:0]  pair_offset;

  // Position of the first column within the first group's word
  always_comb begin
    case (write_column)
      2'd1:    luma_offset = 3'd1;
      2'd2:    luma_offset = 3'd5;
      default: luma_offset = 3'd3;
    endcase
    pair_offset = 2'((luma_offset + 3'd1) >> 1);
  end

  // One clock gate for the luma and one for the chroma of each slot. A word
  // covers a different run of columns for each first column, so the word
  // select stays on the columns behind the gate.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic             luma_clk;
    logic             chroma_clk;
    logic [17:0][9:0] held_luma;
    logic [7:0][19:0] held_chroma;

    mcdi_clock_gate u_luma_gate (
      .clk         (clk),
      .enable      (write_valid & write_slot == 2'(slot) & ~write_word[0]),
      .test_enable (test_mode),
      .gated_clk   (luma_clk)
    );

    mcdi_clock_gate u_chroma_gate (
      .clk         (clk),
      .enable      (write_valid & write_slot == 2'(slot) & write_word[0]),
      .test_enable (test_mode),
      .gated_clk   (chroma_clk)
    );

    always_ff @(posedge luma_clk) begin
      for (int t = 0; t < 18; t++) begin
        if (write_word[2:1] == 2'((int'(luma_offset) + t) / 6)) begin
          held_luma[t] <= write_data[10 * ((int'(luma_offset) + t) % 6) +: 10];
        end
      end
    end

    always_ff @(posedge chroma_clk) begin
      for (int m = 0; m < 8; m++) begin
        if (write_word[2:1] == 2'((int'(pair_offset) + m) / 3)) begin
          held_chroma[m] <= write_data[20 * ((int'(pair_offset) + m) % 3) +: 20];
        end
      end
    end

    assign luma[slot]   = held_luma;
    assign chroma[slot] = held_chroma;
  end

  // Beat window of every slot, then the slots of lines A and B
  logic [3:0][3:0][9:0] slot_luma;
  logic [3:0][19:0]     slot_chroma;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int k = 0; k < 4; k++) begin
        slot_luma[slot][k] = luma[slot][2 * read_beat + k];
      end
      slot_chroma[slot] = chroma[slot][read_beat];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_luma   <= slot_luma[read_slot_a];
      b_luma   <= slot_luma[read_slot_b];
      a_chroma <= slot_chroma[read_slot_a];
      b_chroma <= slot_chroma[read_slot_b];
    end
  end

endmodule
