// ============================================================================
// mcdi.sv  Motion-compensated deinterlacer slice, top level
// ============================================================================

module mcdi
  import mcdi_pkg::*;
#(
  parameter int SAD_COLUMNS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Fabric stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  input  logic [3:0]   s_axis_tdest,

  // Encoder stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tuser,
  output logic [3:0]   m_axis_tdest,

  // Register interface
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets
  logic               core_reset_port;
  logic               core_reset;
  logic               axil_reset_port;
  logic               axil_reset;

  // Input stream
  logic               in_valid;
  logic               in_ready;
  logic [127:0]       in_data;
  logic [7:0]         in_user;
  logic [3:0]         in_dest;
  logic               in_last;

  // Configuration
  logic [1:0]         cfg_ctrl_mode_force;
  logic [2:0]         cfg_weight_shift;
  logic [5:0]         cfg_rows;
  logic [31:0]        cfg_cad_still;
  logic [31:0]        cfg_cad_comb;
  logic [3:0]         cfg_lock_n;
  logic [3:0]         cfg_unlock_n;

  // Jobs and phases
  logic               job_e_valid;
  logic               job_e_ready;
  job_info_t          job_e_info;
  logic               job_e_clear;
  logic               job_b_valid;
  logic               job_b_ready;
  job_info_t          job_b_info;
  logic               job_b_clear;
  logic [15:0]        phase_count;
  logic               phase_p_done;
  logic               phase_n_done;
  logic [4:0]         phase_n_lines;
  logic               eng_block_done;
  logic               bld_block_done;
  logic [15:0]        synced;
  logic [15:0]        cad_clear_write;
  logic [15:0]        cad_clear_held;

  // Loader writes
  logic [3:0]         wr_luma_valid;
  logic               wr_luma_next;
  logic [3:0][6:0]    wr_luma_addr;
  logic [3:0][59:0]   wr_luma_data;
  logic               wr_luma_urgent;
  logic               wr_luma_gnt;
  logic [1:0]         wr_chroma_valid;
  logic               wr_chroma_next;
  logic [1:0][7:0]    wr_chroma_addr;
  logic [1:0][59:0]   wr_chroma_data;
  logic               wr_chroma_gnt;
  logic [1:0]         wr_cf_valid;
  logic [1:0][7:0]    wr_cf_addr;
  logic [1:0][59:0]   wr_cf_data;
  logic [1:0]         wr_cf_gnt;

  // Motion-compensated reads
  logic               mc_lp_req;
  logic [4:0]         mc_lp_row;
  logic [3:0]         mc_lp_group;
  logic [3:0][59:0]   mc_lp_data;
  logic               mc_ln_req;
  logic [4:0]         mc_ln_row;
  logic [3:0]         mc_ln_group;
  logic [3:0][59:0]   mc_ln_data;
  logic               mc_cp_req;
  logic [4:0]         mc_cp_row;
  logic [3:0]         mc_cp_group;
  logic [1:0][59:0]   mc_cp_data;
  logic               mc_cn_req;
  logic [4:0]         mc_cn_row;
  logic [3:0]         mc_cn_group;
  logic [1:0][59:0]   mc_cn_data;

  // Cadence row reads
  logic               bx_lp_req;
  logic [4:0]         bx_lp_row;
  logic [3:0]         bx_lp_group;
  logic               bx_lp_gnt;
  logic [3:0][59:0]   bx_lp_data;
  logic               bx_ln_req;
  logic [4:0]         bx_ln_row;
  logic [3:0]         bx_ln_group;
  logic               bx_ln_gnt;
  logic [3:0][59:0]   bx_ln_data;

  // Search reads
  logic               en_lp_req;
  logic               en_lp_tile;
  logic [4:0]         en_lp_row;
  logic [3:0]         en_lp_group;
  logic               en_lp_gnt;
  logic [3:0][59:0]   en_lp_data;
  logic               en_ln_req;
  logic               en_ln_tile;
  logic [4:0]         en_ln_row;
  logic [3:0]         en_ln_group;
  logic               en_ln_gnt;
  logic [3:0][59:0]   en_ln_data;

  // Current field reads
  logic [1:0]         cf_req;
  logic [1:0][7:0]    cf_addr;
  logic [1:0][63:0]   cf_data;

  // Memory pins
  logic [3:0]         sram_lp_ce;
  logic [3:0]         sram_lp_we;
  logic [3:0][6:0]    sram_lp_addr;
  logic [3:0][63:0]   sram_lp_wdata;
  logic [3:0][63:0]   sram_lp_rdata;
  logic [3:0]         sram_ln_ce;
  logic [3:0]         sram_ln_we;
  logic [3:0][6:0]    sram_ln_addr;
  logic [3:0][63:0]   sram_ln_wdata;
  logic [3:0][63:0]   sram_ln_rdata;
  logic [1:0]         sram_cp_ce;
  logic [1:0]         sram_cp_we;
  logic [1:0][7:0]    sram_cp_addr;
  logic [1:0][63:0]   sram_cp_wdata;
  logic [1:0][63:0]   sram_cp_rdata;
  logic [1:0]         sram_cn_ce;
  logic [1:0]         sram_cn_we;
  logic [1:0][7:0]    sram_cn_addr;
  logic [1:0][63:0]   sram_cn_wdata;
  logic [1:0][63:0]   sram_cn_rdata;
  logic [1:0]         sram_cf_ce;
  logic [1:0]         sram_cf_we;
  logic [1:0][7:0]    sram_cf_addr;
  logic [1:0][63:0]   sram_cf_wdata;
  logic [1:0][63:0]   sram_cf_rdata;

  // Vectors and bands
  logic               vec_valid;
  logic [4:0]         vec_fx;
  logic [4:0]         vec_fy;
  logic [1:0]         vec_mode;
  logic [1:0]         vec_band;
  logic [1:0]         vec_sub;
  logic               vec_block_last;
  logic               bld_band_free;
  logic               eng_band_start;

  // Output beats
  logic               pix_valid;
  logic               pix_ready;
  logic [63:0]        pix_data;
  logic               pix_last;
  logic [3:0]         pix_user;
  logic [3:0]         pix_dest;
  logic               pix_field_end;

  // Cadence
  logic               cad_valid;
  logic [3:0]         cad_channel;
  logic [15:0]        cad_sd;
  logic [15:0]        cad_cp;
  logic [15:0]        cad_cn;
  logic               cad_job_end;
  logic               cad_field_end;
  logic [31:0]        cad_still;
  logic [31:0]        cad_comb;
  logic [3:0]         cad_lock_n;
  logic [3:0]         cad_unlock_n;
  logic               cad_clear;
  logic [3:0]         eng_mode_channel;
  logic [1:0]         cad_mode;
  logic [7:0]         cad_jobs_done;

  // Status and events
  logic [15:0][1:0]   channel_mode;
  logic [15:0]        channel_lock32;
  logic [15:0]        channel_lock22;
  logic [15:0][3:0]   channel_count32;
  logic [15:0][3:0]   channel_count22;
  logic [3:0]         last_channel;
  logic               last_valid;
  logic [31:0]        last_same;
  logic [31:0]        last_comb_prev;
  logic [31:0]        last_comb_next;
  logic [31:0]        block_count;
  logic [15:0]        error_count;
  logic               ev_stream_error;
  logic               ev_field_done;
  logic               ev_cadence_change;
  logic               stream_error_held;
  logic               field_done_held;
  logic               cadence_change_held;
  logic               ev_clear_taken;
  logic               clear_taken_held;

  // ==========================================================================
  // Resets
  // ==========================================================================

  mcdi_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .reset_port  (core_reset_port),
    .reset_logic (core_reset)
  );

  mcdi_reset_sync u_axil_reset (
    .clk         (axil_clk),
    .rst_n       (axil_rst_n),
    .test_mode   (test_mode),
    .reset_port  (axil_reset_port),
    .reset_logic (axil_reset)
  );

  // ==========================================================================
  // Input stream and loader
  // ==========================================================================

  mcdi_stream_in u_stream_in (
    .clk           (core_clk),
    .rst           (core_reset),
    .reset_port    (core_reset_port),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (s_axis_tdest),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_user       (in_user),
    .in_dest       (in_dest),
    .in_last       (in_last)
  );

  mcdi_loader u_loader (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .test_mode           (test_mode),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_user             (in_user),
    .in_dest             (in_dest),
    .in_last             (in_last),
    .cfg_ctrl_mode_force (cfg_ctrl_mode_force),
    .cfg_weight_shift    (cfg_weight_shift),
    .cfg_rows            (cfg_rows),
    .cfg_cad_still       (cfg_cad_still),
    .cfg_cad_comb        (cfg_cad_comb),
    .cfg_lock_n          (cfg_lock_n),
    .cfg_unlock_n        (cfg_unlock_n),
    .cad_clear_write     (cad_clear_write),
    .eng_block_done      (eng_block_done),
    .bld_block_done      (bld_block_done),
    .job_e_valid         (job_e_valid),
    .job_e_ready         (job_e_ready),
    .job_e_info          (job_e_info),
    .job_e_clear         (job_e_clear),
    .job_b_valid         (job_b_valid),
    .job_b_ready         (job_b_ready),
    .job_b_info          (job_b_info),
    .job_b_clear         (job_b_clear),
    .phase_count         (phase_count),
    .phase_p_done        (phase_p_done),
    .phase_n_done        (phase_n_done),
    .phase_n_lines       (phase_n_lines),
    .synced              (synced),
    .cad_clear_held      (cad_clear_held),
    .ev_clear_taken      (ev_clear_taken),
    .ev_stream_error     (ev_stream_error),
    .wr_luma_valid       (wr_luma_valid),
    .wr_luma_next        (wr_luma_next),
    .wr_luma_addr        (wr_luma_addr),
    .wr_luma_data        (wr_luma_data),
    .wr_luma_urgent      (wr_luma_urgent),
    .wr_luma_gnt         (wr_luma_gnt),
    .wr_chroma_valid     (wr_chroma_valid),
    .wr_chroma_next      (wr_chroma_next),
    .wr_chroma_addr      (wr_chroma_addr),
    .wr_chroma_data      (wr_chroma_data),
    .wr_chroma_gnt       (wr_chroma_gnt),
    .wr_cf_valid         (wr_cf_valid),
    .wr_cf_addr          (wr_cf_addr),
    .wr_cf_data          (wr_cf_data),
    .wr_cf_gnt           (wr_cf_gnt)
  );

  // ==========================================================================
  // Window memories
  // ==========================================================================

  mcdi_window_ports u_ports (
    .clk             (core_clk),
    .wr_luma_valid   (wr_luma_valid),
    .wr_luma_next    (wr_luma_next),
    .wr_luma_addr    (wr_luma_addr),
    .wr_luma_data    (wr_luma_data),
    .wr_luma_urgent  (wr_luma_urgent),
    .wr_luma_gnt     (wr_luma_gnt),
    .wr_chroma_valid (wr_chroma_valid),
    .wr_chroma_next  (wr_chroma_next),
    .wr_chroma_addr  (wr_chroma_addr),
    .wr_chroma_data  (wr_chroma_data),
    .wr_chroma_gnt   (wr_chroma_gnt),
    .wr_cf_valid     (wr_cf_valid),
    .wr_cf_addr      (wr_cf_addr),
    .wr_cf_data      (wr_cf_data),
    .wr_cf_gnt       (wr_cf_gnt),
    .mc_lp_req       (mc_lp_req),
    .mc_lp_row       (mc_lp_row),
    .mc_lp_group     (mc_lp_group),
    .mc_lp_data      (mc_lp_data),
    .mc_ln_req       (mc_ln_req),
    .mc_ln_row       (mc_ln_row),
    .mc_ln_group     (mc_ln_group),
    .mc_ln_data      (mc_ln_data),
    .mc_cp_req       (mc_cp_req),
    .mc_cp_row       (mc_cp_row),
    .mc_cp_group     (mc_cp_group),
    .mc_cp_data      (mc_cp_data),
    .mc_cn_req       (mc_cn_req),
    .mc_cn_row       (mc_cn_row),
    .mc_cn_group     (mc_cn_group),
    .mc_cn_data      (mc_cn_data),
    .bx_lp_req       (bx_lp_req),
    .bx_lp_row       (bx_lp_row),
    .bx_lp_group     (bx_lp_group),
    .bx_lp_gnt       (bx_lp_gnt),
    .bx_lp_data      (bx_lp_data),
    .bx_ln_req       (bx_ln_req),
    .bx_ln_row       (bx_ln_row),
    .bx_ln_group     (bx_ln_group),
    .bx_ln_gnt       (bx_ln_gnt),
    .bx_ln_data      (bx_ln_data),
    .en_lp_req       (en_lp_req),
    .en_lp_tile      (en_lp_tile),
    .en_lp_row       (en_lp_row),
    .en_lp_group     (en_lp_group),
    .en_lp_gnt       (en_lp_gnt),
    .en_lp_data      (en_lp_data),
    .en_ln_req       (en_ln_req),
    .en_ln_tile      (en_ln_tile),
    .en_ln_row       (en_ln_row),
    .en_ln_group     (en_ln_group),
    .en_ln_gnt       (en_ln_gnt),
    .en_ln_data      (en_ln_data),
    .cf_req          (cf_req),
    .cf_addr         (cf_addr),
    .cf_data         (cf_data),
    .sram_lp_ce      (sram_lp_ce),
    .sram_lp_we      (sram_lp_we),
    .sram_lp_addr    (sram_lp_addr),
    .sram_lp_wdata   (sram_lp_wdata),
    .sram_lp_rdata   (sram_lp_rdata),
    .sram_ln_ce      (sram_ln_ce),
    .sram_ln_we      (sram_ln_we),
    .sram_ln_addr    (sram_ln_addr),
    .sram_ln_wdata   (sram_ln_wdata),
    .sram_ln_rdata   (sram_ln_rdata),
    .sram_cp_ce      (sram_cp_ce),
    .sram_cp_we      (sram_cp_we),
    .sram_cp_addr    (sram_cp_addr),
    .sram_cp_wdata   (sram_cp_wdata),
    .sram_cp_rdata   (sram_cp_rdata),
    .sram_cn_ce      (sram_cn_ce),
    .sram_cn_we      (sram_cn_we),
    .sram_cn_addr    (sram_cn_addr),
    .sram_cn_wdata   (sram_cn_wdata),
    .sram_cn_rdata   (sram_cn_rdata),
    .sram_cf_ce      (sram_cf_ce),
    .sram_cf_we      (sram_cf_we),
    .sram_cf_addr    (sram_cf_addr),
    .sram_cf_wdata   (sram_cf_wdata),
    .sram_cf_rdata   (sram_cf_rdata)
  );

  // Luma previous
  mcdi_sram_128x64 u_lp0 (.clk(core_clk), .test_mode(test_mode), .ce(sram_lp_ce[0]), .we(sram_lp_we[0]), .addr(sram_lp_addr[0]), .wdata(sram_lp_wdata[0]), .rdata(sram_lp_rdata[0]));
  mcdi_sram_128x64 u_lp1 (.clk(core_clk), .test_mode(test_mode), .ce(sram_lp_ce[1]), .we(sram_lp_we[1]), .addr(sram_lp_addr[1]), .wdata(sram_lp_wdata[1]), .rdata(sram_lp_rdata[1]));
  mcdi_sram_128x64 u_lp2 (.clk(core_clk), .test_mode(test_mode), .ce(sram_lp_ce[2]), .we(sram_lp_we[2]), .addr(sram_lp_addr[2]), .wdata(sram_lp_wdata[2]), .rdata(sram_lp_rdata[2]));
  mcdi_sram_128x64 u_lp3 (.clk(core_clk), .test_mode(test_mode), .ce(sram_lp_ce[3]), .we(sram_lp_we[3]), .addr(sram_lp_addr[3]), .wdata(sram_lp_wdata[3]), .rdata(sram_lp_rdata[3]));

  // Luma next
  mcdi_sram_128x64 u_ln0 (.clk(core_clk), .test_mode(test_mode), .ce(sram_ln_ce[0]), .we(sram_ln_we[0]), .addr(sram_ln_addr[0]), .wdata(sram_ln_wdata[0]), .rdata(sram_ln_rdata[0]));
  mcdi_sram_128x64 u_ln1 (.clk(core_clk), .test_mode(test_mode), .ce(sram_ln_ce[1]), .we(sram_ln_we[1]), .addr(sram_ln_addr[1]), .wdata(sram_ln_wdata[1]), .rdata(sram_ln_rdata[1]));
  mcdi_sram_128x64 u_ln2 (.clk(core_clk), .test_mode(test_mode), .ce(sram_ln_ce[2]), .we(sram_ln_we[2]), .addr(sram_ln_addr[2]), .wdata(sram_ln_wdata[2]), .rdata(sram_ln_rdata[2]));
  mcdi_sram_128x64 u_ln3 (.clk(core_clk), .test_mode(test_mode), .ce(sram_ln_ce[3]), .we(sram_ln_we[3]), .addr(sram_ln_addr[3]), .wdata(sram_ln_wdata[3]), .rdata(sram_ln_rdata[3]));

  // Chroma previous and next
  mcdi_sram_256x64 u_cp0 (.clk(core_clk), .test_mode(test_mode), .ce(sram_cp_ce[0]), .we(sram_cp_we[0]), .addr(sram_cp_addr[0]), .wdata(sram_cp_wdata[0]), .rdata(sram_cp_rdata[0]));
  mcdi_sram_256x64 u_cp1 (.clk(core_clk), .test_mode(test_mode), .ce(sram_cp_ce[1]), .we(sram_cp_we[1]), .addr(sram_cp_addr[1]), .wdata(sram_cp_wdata[1]), .rdata(sram_cp_rdata[1]));
  mcdi_sram_256x64 u_cn0 (.clk(core_clk), .test_mode(test_mode), .ce(sram_cn_ce[0]), .we(sram_cn_we[0]), .addr(sram_cn_addr[0]), .wdata(sram_cn_wdata[0]), .rdata(sram_cn_rdata[0]));
  mcdi_sram_256x64 u_cn1 (.clk(core_clk), .test_mode(test_mode), .ce(sram_cn_ce[1]), .we(sram_cn_we[1]), .addr(sram_cn_addr[1]), .wdata(sram_cn_wdata[1]), .rdata(sram_cn_rdata[1]));

  // Current field
  mcdi_sram_256x64 u_cf0 (.clk(core_clk), .test_mode(test_mode), .ce(sram_cf_ce[0]), .we(sram_cf_we[0]), .addr(sram_cf_addr[0]), .wdata(sram_cf_wdata[0]), .rdata(sram_cf_rdata[0]));
  mcdi_sram_256x64 u_cf1 (.clk(core_clk), .test_mode(test_mode), .ce(sram_cf_ce[1]), .we(sram_cf_we[1]), .addr(sram_cf_addr[1]), .wdata(sram_cf_wdata[1]), .rdata(sram_cf_rdata[1]));

  // ==========================================================================
  // Search and blend
  // ==========================================================================

  mcdi_engine #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_engine (
    .clk              (core_clk),
    .rst              (core_reset),
    .test_mode        (test_mode),
    .job_e_valid      (job_e_valid),
    .job_e_ready      (job_e_ready),
    .job_e_info       (job_e_info),
    .job_e_clear      (job_e_clear),
    .en_lp_req        (en_lp_req),
    .en_lp_tile       (en_lp_tile),
    .en_lp_row        (en_lp_row),
    .en_lp_group      (en_lp_group),
    .en_lp_gnt        (en_lp_gnt),
    .en_lp_data       (en_lp_data),
    .en_ln_req        (en_ln_req),
    .en_ln_tile       (en_ln_tile),
    .en_ln_row        (en_ln_row),
    .en_ln_group      (en_ln_group),
    .en_ln_gnt        (en_ln_gnt),
    .en_ln_data       (en_ln_data),
    .phase_count      (phase_count),
    .phase_p_done     (phase_p_done),
    .phase_n_done     (phase_n_done),
    .phase_n_lines    (phase_n_lines),
    .eng_block_done   (eng_block_done),
    .vec_valid        (vec_valid),
    .vec_fx           (vec_fx),
    .vec_fy           (vec_fy),
    .vec_mode         (vec_mode),
    .vec_band         (vec_band),
    .vec_sub          (vec_sub),
    .vec_block_last   (vec_block_last),
    .bld_band_free    (bld_band_free),
    .eng_band_start   (eng_band_start),
    .eng_mode_channel (eng_mode_channel),
    .cad_mode         (cad_mode),
    .cad_jobs_done    (cad_jobs_done)
  );

  mcdi_blender u_blender (
    .clk            (core_clk),
    .rst            (core_reset),
    .test_mode      (test_mode),
    .job_b_valid    (job_b_valid),
    .job_b_ready    (job_b_ready),
    .job_b_info     (job_b_info),
    .job_b_clear    (job_b_clear),
    .phase_count    (phase_count),
    .vec_valid      (vec_valid),
    .vec_fx         (vec_fx),
    .vec_fy         (vec_fy),
    .vec_mode       (vec_mode),
    .vec_band       (vec_band),
    .vec_sub        (vec_sub),
    .vec_block_last (vec_block_last),
    .bld_band_free  (bld_band_free),
    .eng_band_start (eng_band_start),
    .mc_lp_req      (mc_lp_req),
    .mc_lp_row      (mc_lp_row),
    .mc_lp_group    (mc_lp_group),
    .mc_lp_data     (mc_lp_data),
    .mc_ln_req      (mc_ln_req),
    .mc_ln_row      (mc_ln_row),
    .mc_ln_group    (mc_ln_group),
    .mc_ln_data     (mc_ln_data),
    .mc_cp_req      (mc_cp_req),
    .mc_cp_row      (mc_cp_row),
    .mc_cp_group    (mc_cp_group),
    .mc_cp_data     (mc_cp_data),
    .mc_cn_req      (mc_cn_req),
    .mc_cn_row      (mc_cn_row),
    .mc_cn_group    (mc_cn_group),
    .mc_cn_data     (mc_cn_data),
    .bx_lp_req      (bx_lp_req),
    .bx_lp_row      (bx_lp_row),
    .bx_lp_group    (bx_lp_group),
    .bx_lp_gnt      (bx_lp_gnt),
    .bx_lp_data     (bx_lp_data),
    .bx_ln_req      (bx_ln_req),
    .bx_ln_row      (bx_ln_row),
    .bx_ln_group    (bx_ln_group),
    .bx_ln_gnt      (bx_ln_gnt),
    .bx_ln_data     (bx_ln_data),
    .cf_req         (cf_req),
    .cf_addr        (cf_addr),
    .cf_data        (cf_data),
    .bld_block_done (bld_block_done),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .pix_user       (pix_user),
    .pix_dest       (pix_dest),
    .pix_field_end  (pix_field_end),
    .cad_valid      (cad_valid),
    .cad_channel    (cad_channel),
    .cad_sd         (cad_sd),
    .cad_cp         (cad_cp),
    .cad_cn         (cad_cn),
    .cad_job_end    (cad_job_end),
    .cad_field_end  (cad_field_end),
    .cad_still      (cad_still),
    .cad_comb       (cad_comb),
    .cad_lock_n     (cad_lock_n),
    .cad_unlock_n   (cad_unlock_n),
    .cad_clear      (cad_clear)
  );

  // ==========================================================================
  // Cadence and output stream
  // ==========================================================================

  mcdi_cadence u_cadence (
    .clk               (core_clk),
    .rst               (core_reset),
    .test_mode         (test_mode),
    .cad_valid         (cad_valid),
    .cad_channel       (cad_channel),
    .cad_sd            (cad_sd),
    .cad_cp            (cad_cp),
    .cad_cn            (cad_cn),
    .cad_job_end       (cad_job_end),
    .cad_field_end     (cad_field_end),
    .cad_still         (cad_still),
    .cad_comb          (cad_comb),
    .cad_lock_n        (cad_lock_n),
    .cad_unlock_n      (cad_unlock_n),
    .cad_clear         (cad_clear),
    .eng_mode_channel  (eng_mode_channel),
    .cad_mode          (cad_mode),
    .cad_jobs_done     (cad_jobs_done),
    .channel_mode      (channel_mode),
    .channel_lock32    (channel_lock32),
    .channel_lock22    (channel_lock22),
    .channel_count32   (channel_count32),
    .channel_count22   (channel_count22),
    .last_channel      (last_channel),
    .last_valid        (last_valid),
    .last_same         (last_same),
    .last_comb_prev    (last_comb_prev),
    .last_comb_next    (last_comb_next),
    .ev_cadence_change (ev_cadence_change)
  );

  mcdi_stream_out u_stream_out (
    .clk           (core_clk),
    .rst           (core_reset),
    .reset_port    (core_reset_port),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_last      (pix_last),
    .pix_user      (pix_user),
    .pix_dest      (pix_dest),
    .pix_field_end (pix_field_end),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .block_count   (block_count),
    .ev_field_done (ev_field_done)
  );

  // ==========================================================================
  // Core events and status
  // ==========================================================================

  mcdi_error_count u_error_count (
    .clk             (core_clk),
    .rst             (core_reset),
    .ev_stream_error (ev_stream_error),
    .error_count     (error_count)
  );

  mcdi_event_hold u_event_field_done (
    .clk         (core_clk),
    .rst         (core_reset),
    .event_pulse (ev_field_done),
    .event_held  (field_done_held)
  );

  mcdi_event_hold u_event_stream_error (
    .clk         (core_clk),
    .rst         (core_reset),
    .event_pulse (ev_stream_error),
    .event_held  (stream_error_held)
  );

  mcdi_event_hold u_event_cadence_change (
    .clk         (core_clk),
    .rst         (core_reset),
    .event_pulse (ev_cadence_change),
    .event_held  (cadence_change_held)
  );

  mcdi_event_hold u_event_clear_taken (
    .clk         (core_clk),
    .rst         (core_reset),
    .event_pulse (ev_clear_taken),
    .event_held  (clear_taken_held)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  mcdi_regs u_regs (
    .clk                 (axil_clk),
    .rst                 (axil_reset),
    .reset_port          (axil_reset_port),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .cfg_ctrl_mode_force (cfg_ctrl_mode_force),
    .cfg_weight_shift    (cfg_weight_shift),
    .cfg_rows            (cfg_rows),
    .cfg_cad_still       (cfg_cad_still),
    .cfg_cad_comb        (cfg_cad_comb),
    .cfg_lock_n          (cfg_lock_n),
    .cfg_unlock_n        (cfg_unlock_n),
    .cad_clear_write     (cad_clear_write),
    .field_done_held     (field_done_held),
    .stream_error_held   (stream_error_held),
    .cadence_change_held (cadence_change_held),
    .last_channel        (last_channel),
    .last_valid          (last_valid),
    .last_same           (last_same),
    .last_comb_prev      (last_comb_prev),
    .last_comb_next      (last_comb_next),
    .channel_mode        (channel_mode),
    .channel_lock32      (channel_lock32),
    .channel_lock22      (channel_lock22),
    .synced              (synced),
    .cad_clear_held      (cad_clear_held),
    .clear_taken_held    (clear_taken_held),
    .channel_count32     (channel_count32),
    .channel_count22     (channel_count22),
    .block_count         (block_count),
    .error_count         (error_count)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
