// ============================================================================
// mcdi_sram_256x64.sv  Chroma and current-field macro with registered read data
// ============================================================================

module mcdi_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_data;
  logic        read_issued;
  logic        macro_clk;
  logic        data_clk;

  // The macro is clocked only in the cycles whose request drives its chip
  // enable (specification, section 10.2): the macro's clock pin energy is
  // charged on every edge that reaches it, whatever the enable.
  mcdi_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  always_ff @(posedge clk) begin
    read_issued <= ce & ~we;
  end

  // Read data loads only in the cycle after a read, through a clock gate
  // in place of a hold multiplexer (specification, section 10.3). Bits
  // 63:60 of every window word are written as zero.
  mcdi_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata[59:0] <= macro_data[59:0];
  end

  assign rdata[63:60] = 4'd0;

endmodule
