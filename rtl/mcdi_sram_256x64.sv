// ============================================================================
// mcdi_sram_256x64.sv  Chroma and current-field macro with registered read data
// ============================================================================

module mcdi_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_data;
  logic        read_issued;

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  always_ff @(posedge clk) begin
    read_issued <= ce & ~we;
  end

  // Bits 63:60 of every window word are written as zero
  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata[59:0] <= macro_data[59:0];
    end
  end

  assign rdata[63:60] = 4'd0;

endmodule
