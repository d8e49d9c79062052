// ============================================================================
// mcdi_luma_port.sv  Port arbitration for one group of four luma banks
// ============================================================================

module mcdi_luma_port (
  input  logic             clk,

  input  logic             mc_req,
  input  logic [4:0]       mc_row,
  input  logic [3:0]       mc_group,

  input  logic             bx_req,
  input  logic [4:0]       bx_row,
  input  logic [3:0]       bx_group,
  output logic             bx_gnt,

  input  logic             en_req,
  input  logic             en_tile,
  input  logic [4:0]       en_row,
  input  logic [3:0]       en_group,
  output logic             en_gnt,

  output logic [3:0][59:0] read_data,

  input  logic [3:0]       wr_valid,
  input  logic             wr_urgent,
  input  logic [3:0][6:0]  wr_addr,
  input  logic [3:0][59:0] wr_data,
  output logic             wr_gnt,

  output logic [3:0]       sram_ce,
  output logic [3:0]       sram_we,
  output logic [3:0][6:0]  sram_addr,
  output logic [3:0][63:0] sram_wdata,
  input  logic [3:0][63:0] sram_rdata
);

  // Tile mode: group fixed, bank b holds the row of the four with (row + group) mod 4 = b
  function automatic logic [6:0] tile_address(
    input logic [1:0] bank,
    input logic [4:0] row,
    input logic [3:0] group
  );
    logic [1:0] row_low;
    logic [2:0] row_high;
    row_low  = bank - group[1:0];
    row_high = row[4:2] + {2'b00, row_low < row[1:0]};
    return {row_high, row_low, group[3:2]};
  endfunction

  // Row mode: row fixed, bank b holds the group of the four with (row + group) mod 4 = b
  function automatic logic [6:0] row_address(
    input logic [1:0] bank,
    input logic [4:0] row,
    input logic [3:0] group
  );
    logic [1:0] group_low;
    logic [1:0] group_high;
    group_low  = bank - row[1:0];
    group_high = group[3:2] + {1'b0, group_low < group[1:0]};
    return {row, group_high};
  endfunction

  logic       select_mc;
  logic       select_bx;
  logic       select_en;
  logic       reading;
  logic [1:0] rotation;
  logic [1:0] rotation_capture;
  logic [1:0] rotation_data;

  // Priority: motion compensation, cadence rows, engine, loader writes;
  // a write that holds up the fabric stream goes ahead of the engine
  assign select_mc = mc_req;
  assign select_bx = bx_req & ~mc_req;
  assign select_en = en_req & ~mc_req & ~bx_req & ~wr_urgent;
  assign reading   = mc_req | bx_req | select_en;

  assign bx_gnt = select_bx;
  assign en_gnt = select_en;
  assign wr_gnt = ~reading;

  // Bank pins
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [6:0] en_address;
      en_address = en_tile ? tile_address(2'(bank), en_row, en_group)
                           : row_address(2'(bank), en_row, en_group);
      sram_ce[bank]    = reading | wr_valid[bank];
      sram_we[bank]    = ~reading & wr_valid[bank];
      sram_addr[bank]  = ({7{select_mc}} & tile_address(2'(bank), mc_row, mc_group))
                       | ({7{select_bx}} & row_address(2'(bank), bx_row, bx_group))
                       | ({7{select_en}} & en_address)
                       | ({7{~reading}}  & wr_addr[bank]);
      sram_wdata[bank] = {4'd0, wr_data[bank]};
    end
  end

  // Word order of the returned data
  always_comb begin
    if (select_mc) begin
      rotation = mc_row[1:0] + mc_group[1:0];
    end else if (select_bx) begin
      rotation = bx_row[1:0] + bx_group[1:0];
    end else begin
      rotation = en_row[1:0] + en_group[1:0];
    end
  end

  always_ff @(posedge clk) begin
    rotation_capture <= rotation;
    rotation_data    <= rotation_capture;
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_data[index] = sram_rdata[2'(rotation_data + 2'(index))][59:0];
    end
  end

endmodule
