// ============================================================================
// mcdi_intra.sv  Edge-directed luma and vertical chroma
// ============================================================================

module mcdi_intra (
  input  logic            clk,
  input  logic            advance,
  input  logic [3:0][9:0] a_luma,
  input  logic [3:0][9:0] b_luma,
  input  logic [19:0]     a_chroma,
  input  logic [19:0]     b_chroma,
  output logic [1:0][9:0] intra_luma,
  output logic [19:0]     intra_chroma
);

  function automatic logic [9:0] distance(input logic [9:0] first, input logic [9:0] second);
    distance = (first > second) ? first - second : second - first;
  endfunction

  function automatic logic [9:0] average(input logic [9:0] first, input logic [9:0] second);
    logic [10:0] sum;
    sum     = {1'b0, first} + {1'b0, second} + 11'd1;
    average = sum[10:1];
  endfunction

  logic [1:0][9:0] luma;
  logic [19:0]     chroma;

  // Pixel e of the beat has its column at window index e + 1
  always_comb begin
    logic [9:0] left;
    logic [9:0] centre;
    logic [9:0] right;
    for (int e = 0; e < 2; e++) begin
      left   = distance(a_luma[e], b_luma[e + 2]);
      centre = distance(a_luma[e + 1], b_luma[e + 1]);
      right  = distance(a_luma[e + 2], b_luma[e]);
      if (centre <= left && centre <= right) begin
        luma[e] = average(a_luma[e + 1], b_luma[e + 1]);
      end else if (left <= right) begin
        luma[e] = average(a_luma[e], b_luma[e + 2]);
      end else begin
        luma[e] = average(a_luma[e + 2], b_luma[e]);
      end
    end
    chroma[9:0]   = average(a_chroma[9:0], b_chroma[9:0]);
    chroma[19:10] = average(a_chroma[19:10], b_chroma[19:10]);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      intra_luma   <= luma;
      intra_chroma <= chroma;
    end
  end

endmodule
