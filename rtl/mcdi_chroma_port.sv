// ============================================================================
// mcdi_chroma_port.sv  Port arbitration for one pair of chroma banks
// ============================================================================

module mcdi_chroma_port (
  input  logic             clk,

  input  logic             mc_req,
  input  logic [4:0]       mc_row,
  input  logic [3:0]       mc_group,
  output logic [1:0][59:0] read_data,

  input  logic [1:0]       wr_valid,
  input  logic [1:0][7:0]  wr_addr,
  input  logic [1:0][59:0] wr_data,
  output logic             wr_gnt,

  output logic [1:0]       sram_ce,
  output logic [1:0]       sram_we,
  output logic [1:0][7:0]  sram_addr,
  output logic [1:0][63:0] sram_wdata,
  input  logic [1:0][63:0] sram_rdata
);

  logic rotation_capture;
  logic rotation_data;

  assign wr_gnt = ~mc_req;

  // Bank pins, tile mode over two rows
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic       row_low;
      logic [3:0] row_high;
      row_low          = 1'(bank) ^ mc_group[0];
      row_high         = mc_row[4:1] + {3'd0, ~row_low & mc_row[0]};
      sram_ce[bank]    = mc_req | wr_valid[bank];
      sram_we[bank]    = ~mc_req & wr_valid[bank];
      sram_addr[bank]  = ({8{mc_req}}  & {row_high, row_low, mc_group[3:1]})
                       | ({8{~mc_req}} & wr_addr[bank]);
      sram_wdata[bank] = {4'd0, wr_data[bank]};
    end
  end

  // Word order of the returned data
  always_ff @(posedge clk) begin
    rotation_capture <= mc_row[0] ^ mc_group[0];
    rotation_data    <= rotation_capture;
  end

  always_comb begin
    read_data[0] = sram_rdata[rotation_data][59:0];
    read_data[1] = sram_rdata[~rotation_data][59:0];
  end

endmodule
