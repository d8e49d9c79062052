// ============================================================================
// mcdi_line_buffer.sv  Ring of four current-field lines
// ============================================================================

module mcdi_line_buffer (
  input  logic            clk,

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
  logic [9:0]  luma   [4][18];
  logic [19:0] chroma [4][8];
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

  always_ff @(posedge clk) begin
    if (write_valid) begin
      for (int t = 0; t < 18; t++) begin
        if (!write_word[0] && write_word[2:1] == 2'((int'(luma_offset) + t) / 6)) begin
          luma[write_slot][t] <= write_data[10 * ((int'(luma_offset) + t) % 6) +: 10];
        end
      end
      for (int m = 0; m < 8; m++) begin
        if (write_word[0] && write_word[2:1] == 2'((int'(pair_offset) + m) / 3)) begin
          chroma[write_slot][m] <= write_data[20 * ((int'(pair_offset) + m) % 3) +: 20];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        a_luma[k] <= luma[read_slot_a][2 * read_beat + k];
        b_luma[k] <= luma[read_slot_b][2 * read_beat + k];
      end
      a_chroma <= chroma[read_slot_a][read_beat];
      b_chroma <= chroma[read_slot_b][read_beat];
    end
  end

endmodule
