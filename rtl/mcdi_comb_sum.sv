// ============================================================================
// mcdi_comb_sum.sv  Same-parity and comb sums of the cadence line
// ============================================================================

module mcdi_comb_sum (
  input  logic            clk,
  input  logic            rst,
  input  logic            advance,

  // Cadence rows of previous and next field
  input  logic            write_previous,
  input  logic            write_next,
  input  logic [1:0]      write_column,
  input  logic [3:0][59:0] bx_lp_data,
  input  logic [3:0][59:0] bx_ln_data,

  // Issued beat and its registered lines A and B
  input  logic [2:0]      read_beat,
  input  logic            beat_cadence,
  input  logic            beat_cadence_first,
  input  logic            beat_cadence_last,
  input  logic [3:0][9:0] a_luma,
  input  logic [3:0][9:0] b_luma,

  // Sums of the block
  output logic            cad_valid,
  output logic [15:0]     cad_sd,
  output logic [15:0]     cad_cp,
  output logic [15:0]     cad_cn
);

  logic [9:0]       previous [16];
  logic [9:0]       next     [16];
  logic [2:0]       offset;
  logic [1:0][9:0]  beat_previous;
  logic [1:0][9:0]  beat_next;

  // Window column 16j + 8 within the first group read
  always_comb begin
    case (write_column)
      2'd1:    offset = 3'd0;
      2'd2:    offset = 3'd4;
      default: offset = 3'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      if (write_previous) begin
        previous[x] <= bx_lp_data[(int'(offset) + x) / 6][10 * ((int'(offset) + x) % 6) +: 10];
      end
      if (write_next) begin
        next[x] <= bx_ln_data[(int'(offset) + x) / 6][10 * ((int'(offset) + x) % 6) +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int e = 0; e < 2; e++) begin
        beat_previous[e] <= previous[2 * read_beat + e];
        beat_next[e]     <= next[2 * read_beat + e];
      end
    end
  end

  // ==========================================================================
  // Differences
  // ==========================================================================

  function automatic logic [10:0] comb(input logic [9:0] field, input logic [9:0] above, input logic [9:0] below);
    logic [11:0] twice;
    logic [11:0] pair;
    twice = {1'b0, field, 1'b0};
    pair  = {2'd0, above} + {2'd0, below};
    comb  = (twice > pair) ? 11'(twice - pair) : 11'(pair - twice);
  endfunction

  logic            term_valid;
  logic            term_first;
  logic            term_last;
  logic [1:0][9:0]  term_same;
  logic [1:0][10:0] term_previous;
  logic [1:0][10:0] term_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else if (advance) begin
      term_valid <= beat_cadence;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      term_first <= beat_cadence_first;
      term_last  <= beat_cadence_last;
      for (int e = 0; e < 2; e++) begin
        term_same[e]     <= (beat_previous[e] > beat_next[e]) ? beat_previous[e] - beat_next[e]
                                                                 : beat_next[e] - beat_previous[e];
        term_previous[e] <= comb(beat_previous[e], a_luma[e + 1], b_luma[e + 1]);
        term_next[e]     <= comb(beat_next[e], a_luma[e + 1], b_luma[e + 1]);
      end
    end
  end

  // ==========================================================================
  // Sums over the line's eight beats
  // ==========================================================================

  logic [15:0] sum_same;
  logic [15:0] sum_previous;
  logic [15:0] sum_next;
  logic [15:0] base_same;
  logic [15:0] base_previous;
  logic [15:0] base_next;

  assign base_same     = term_first ? 16'd0 : sum_same;
  assign base_previous = term_first ? 16'd0 : sum_previous;
  assign base_next     = term_first ? 16'd0 : sum_next;

  always_ff @(posedge clk) begin
    if (advance && term_valid) begin
      sum_same     <= base_same + {6'd0, term_same[0]} + {6'd0, term_same[1]};
      sum_previous <= base_previous + {5'd0, term_previous[0]} + {5'd0, term_previous[1]};
      sum_next     <= base_next + {5'd0, term_next[0]} + {5'd0, term_next[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cad_valid <= 1'b0;
    end else begin
      cad_valid <= advance & term_valid & term_last;
    end
  end

  assign cad_sd = sum_same;
  assign cad_cp = sum_previous;
  assign cad_cn = sum_next;

endmodule
