// ============================================================================
// mcdi_blend.sv  Weighted blend and output beat register
// ============================================================================

module mcdi_blend (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,

  // Beat from the intra stage
  input  logic             beat_valid,
  input  logic             beat_current,
  input  logic             beat_last,
  input  logic [3:0]       beat_user,
  input  logic [3:0]       beat_dest,
  input  logic             beat_field_end,
  input  logic [1:0][13:0] mc_luma,
  input  logic [1:0][13:0] mc_chroma,
  input  logic [1:0][4:0]  intra_weight,
  input  logic [1:0][9:0]  intra_luma,
  input  logic [19:0]      intra_chroma,

  // Output beat
  output logic             pix_valid,
  output logic [63:0]      pix_data,
  output logic             pix_last,
  output logic [3:0]       pix_user,
  output logic [3:0]       pix_dest,
  output logic             pix_field_end
);

  // (w * mc + (16 - w) * intra + 8) >> 4 with w * mc from the stage before
  function automatic logic [9:0] mix(input logic [13:0] product, input logic [9:0] intra, input logic [4:0] weight);
    logic [14:0] total;
    total = {1'b0, product} + weight * intra + 15'd8;
    mix   = total[13:4];
  endfunction

  logic [1:0][9:0] luma;
  logic [19:0]     chroma;

  // A current line passes its own samples through the intra stage
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      luma[e] = beat_current ? intra_luma[e] : mix(mc_luma[e], intra_luma[e], intra_weight[e]);
    end
    chroma[9:0]   = beat_current ? intra_chroma[9:0] : mix(mc_chroma[0], intra_chroma[9:0], intra_weight[0]);
    chroma[19:10] = beat_current ? intra_chroma[19:10] : mix(mc_chroma[1], intra_chroma[19:10], intra_weight[0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
    end else if (advance) begin
      pix_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pix_data      <= {6'd0, chroma[19:10], 6'd0, luma[1], 6'd0, chroma[9:0], 6'd0, luma[0]};
      pix_last      <= beat_last;
      pix_user      <= beat_user;
      pix_dest      <= beat_dest;
      pix_field_end <= beat_field_end;
    end
  end

endmodule
