// ============================================================================
// mcdi_sram_128x64.sv  Luma window macro with registered read data
// ============================================================================

module mcdi_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_data;
  logic        read_issued;

  fakeram7_128x64 u_macro (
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

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_data;
    end
  end

endmodule
