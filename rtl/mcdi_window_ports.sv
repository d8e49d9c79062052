// ============================================================================
// mcdi_window_ports.sv  Read and write arbitration of the window memories
// ============================================================================

module mcdi_window_ports (
  input  logic             clk,

  // Motion-compensated reads
  input  logic             mc_lp_req,
  input  logic [4:0]       mc_lp_row,
  input  logic [3:0]       mc_lp_group,
  output logic [3:0][59:0] mc_lp_data,
  input  logic             mc_ln_req,
  input  logic [4:0]       mc_ln_row,
  input  logic [3:0]       mc_ln_group,
  output logic [3:0][59:0] mc_ln_data,
  input  logic             mc_cp_req,
  input  logic [4:0]       mc_cp_row,
  input  logic [3:0]       mc_cp_group,
  output logic [1:0][59:0] mc_cp_data,
  input  logic             mc_cn_req,
  input  logic [4:0]       mc_cn_row,
  input  logic [3:0]       mc_cn_group,
  output logic [1:0][59:0] mc_cn_data,

  // Cadence row reads
  input  logic             bx_lp_req,
  input  logic [4:0]       bx_lp_row,
  input  logic [3:0]       bx_lp_group,
  output logic             bx_lp_gnt,
  output logic [3:0][59:0] bx_lp_data,
  input  logic             bx_ln_req,
  input  logic [4:0]       bx_ln_row,
  input  logic [3:0]       bx_ln_group,
  output logic             bx_ln_gnt,
  output logic [3:0][59:0] bx_ln_data,

  // Engine reads
  input  logic             en_lp_req,
  input  logic             en_lp_tile,
  input  logic [4:0]       en_lp_row,
  input  logic [3:0]       en_lp_group,
  output logic             en_lp_gnt,
  output logic [3:0][59:0] en_lp_data,
  input  logic             en_ln_req,
  input  logic             en_ln_tile,
  input  logic [4:0]       en_ln_row,
  input  logic [3:0]       en_ln_group,
  output logic             en_ln_gnt,
  output logic [3:0][59:0] en_ln_data,

  // Current-field reads
  input  logic [1:0]       cf_req,
  input  logic [1:0][7:0]  cf_addr,
  output logic [1:0][63:0] cf_data,

  // Loader writes
  input  logic [3:0]       wr_luma_valid,
  input  logic             wr_luma_urgent,
  input  logic             wr_luma_next,
  input  logic [3:0][6:0]  wr_luma_addr,
  input  logic [3:0][59:0] wr_luma_data,
  output logic             wr_luma_gnt,
  input  logic [1:0]       wr_chroma_valid,
  input  logic             wr_chroma_next,
  input  logic [1:0][7:0]  wr_chroma_addr,
  input  logic [1:0][59:0] wr_chroma_data,
  output logic             wr_chroma_gnt,
  input  logic [1:0]       wr_cf_valid,
  input  logic [1:0][7:0]  wr_cf_addr,
  input  logic [1:0][59:0] wr_cf_data,
  output logic [1:0]       wr_cf_gnt,

  // Macros
  output logic [3:0]       sram_lp_ce,
  output logic [3:0]       sram_lp_we,
  output logic [3:0][6:0]  sram_lp_addr,
  output logic [3:0][63:0] sram_lp_wdata,
  input  logic [3:0][63:0] sram_lp_rdata,
  output logic [3:0]       sram_ln_ce,
  output logic [3:0]       sram_ln_we,
  output logic [3:0][6:0]  sram_ln_addr,
  output logic [3:0][63:0] sram_ln_wdata,
  input  logic [3:0][63:0] sram_ln_rdata,
  output logic [1:0]       sram_cp_ce,
  output logic [1:0]       sram_cp_we,
  output logic [1:0][7:0]  sram_cp_addr,
  output logic [1:0][63:0] sram_cp_wdata,
  input  logic [1:0][63:0] sram_cp_rdata,
  output logic [1:0]       sram_cn_ce,
  output logic [1:0]       sram_cn_we,
  output logic [1:0][7:0]  sram_cn_addr,
  output logic [1:0][63:0] sram_cn_wdata,
  input  logic [1:0][63:0] sram_cn_rdata,
  output logic [1:0]       sram_cf_ce,
  output logic [1:0]       sram_cf_we,
  output logic [1:0][7:0]  sram_cf_addr,
  output logic [1:0][63:0] sram_cf_wdata,
  input  logic [1:0][63:0] sram_cf_rdata
);

  logic [3:0][59:0] lp_data;
  logic [3:0][59:0] ln_data;
  logic             lp_wr_gnt;
  logic             ln_wr_gnt;
  logic             cp_wr_gnt;
  logic             cn_wr_gnt;

  // Luma previous and next
  mcdi_luma_port u_lp (
    .clk        (clk),
    .mc_req     (mc_lp_req),
    .mc_row     (mc_lp_row),
    .mc_group   (mc_lp_group),
    .bx_req     (bx_lp_req),
    .bx_row     (bx_lp_row),
    .bx_group   (bx_lp_group),
    .bx_gnt     (bx_lp_gnt),
    .en_req     (en_lp_req),
    .en_tile    (en_lp_tile),
    .en_row     (en_lp_row),
    .en_group   (en_lp_group),
    .en_gnt     (en_lp_gnt),
    .read_data  (lp_data),
    .wr_valid   (wr_luma_valid & {4{~wr_luma_next}}),
    .wr_urgent  (wr_luma_urgent & ~wr_luma_next),
    .wr_addr    (wr_luma_addr),
    .wr_data    (wr_luma_data),
    .wr_gnt     (lp_wr_gnt),
    .sram_ce    (sram_lp_ce),
    .sram_we    (sram_lp_we),
    .sram_addr  (sram_lp_addr),
    .sram_wdata (sram_lp_wdata),
    .sram_rdata (sram_lp_rdata)
  );

  mcdi_luma_port u_ln (
    .clk        (clk),
    .mc_req     (mc_ln_req),
    .mc_row     (mc_ln_row),
    .mc_group   (mc_ln_group),
    .bx_req     (bx_ln_req),
    .bx_row     (bx_ln_row),
    .bx_group   (bx_ln_group),
    .bx_gnt     (bx_ln_gnt),
    .en_req     (en_ln_req),
    .en_tile    (en_ln_tile),
    .en_row     (en_ln_row),
    .en_group   (en_ln_group),
    .en_gnt     (en_ln_gnt),
    .read_data  (ln_data),
    .wr_valid   (wr_luma_valid & {4{wr_luma_next}}),
    .wr_urgent  (wr_luma_urgent & wr_luma_next),
    .wr_addr    (wr_luma_addr),
    .wr_data    (wr_luma_data),
    .wr_gnt     (ln_wr_gnt),
    .sram_ce    (sram_ln_ce),
    .sram_we    (sram_ln_we),
    .sram_addr  (sram_ln_addr),
    .sram_wdata (sram_ln_wdata),
    .sram_rdata (sram_ln_rdata)
  );

  // Every reader of a luma group sees the same words in its own order
  assign mc_lp_data = lp_data;
  assign bx_lp_data = lp_data;
  assign en_lp_data = lp_data;
  assign mc_ln_data = ln_data;
  assign bx_ln_data = ln_data;
  assign en_ln_data = ln_data;

  assign wr_luma_gnt = wr_luma_next ? ln_wr_gnt : lp_wr_gnt;

  // Chroma previous and next
  mcdi_chroma_port u_cp (
    .clk        (clk),
    .mc_req     (mc_cp_req),
    .mc_row     (mc_cp_row),
    .mc_group   (mc_cp_group),
    .read_data  (mc_cp_data),
    .wr_valid   (wr_chroma_valid & {2{~wr_chroma_next}}),
    .wr_addr    (wr_chroma_addr),
    .wr_data    (wr_chroma_data),
    .wr_gnt     (cp_wr_gnt),
    .sram_ce    (sram_cp_ce),
    .sram_we    (sram_cp_we),
    .sram_addr  (sram_cp_addr),
    .sram_wdata (sram_cp_wdata),
    .sram_rdata (sram_cp_rdata)
  );

  mcdi_chroma_port u_cn (
    .clk        (clk),
    .mc_req     (mc_cn_req),
    .mc_row     (mc_cn_row),
    .mc_group   (mc_cn_group),
    .read_data  (mc_cn_data),
    .wr_valid   (wr_chroma_valid & {2{wr_chroma_next}}),
    .wr_addr    (wr_chroma_addr),
    .wr_data    (wr_chroma_data),
    .wr_gnt     (cn_wr_gnt),
    .sram_ce    (sram_cn_ce),
    .sram_we    (sram_cn_we),
    .sram_addr  (sram_cn_addr),
    .sram_wdata (sram_cn_wdata),
    .sram_rdata (sram_cn_rdata)
  );

  assign wr_chroma_gnt = wr_chroma_next ? cn_wr_gnt : cp_wr_gnt;

  // Current field, one reader address per bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sram_cf_ce[bank]    = cf_req[bank] | wr_cf_valid[bank];
      sram_cf_we[bank]    = ~cf_req[bank] & wr_cf_valid[bank];
      sram_cf_addr[bank]  = ({8{cf_req[bank]}} & cf_addr[bank])
                          | ({8{~cf_req[bank]}} & wr_cf_addr[bank]);
      sram_cf_wdata[bank] = {4'd0, wr_cf_data[bank]};
    end
  end

  assign cf_data   = sram_cf_rdata;
  assign wr_cf_gnt = ~cf_req;

endmodule
