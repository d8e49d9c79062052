// ============================================================================
// mcdi_blender.sv  Missing-line synthesis and output block order
// ============================================================================

module mcdi_blender
  import mcdi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Jobs
  input  logic             job_b_valid,
  output logic             job_b_ready,
  input  job_info_t        job_b_info,
  input  logic             job_b_clear,
  input  logic [15:0]      phase_count,

  // Vectors and band credits
  input  logic             vec_valid,
  input  logic [4:0]       vec_fx,
  input  logic [4:0]       vec_fy,
  input  logic [1:0]       vec_mode,
  input  logic [1:0]       vec_band,
  input  logic [1:0]       vec_sub,
  input  logic             vec_block_last,
  output logic             bld_band_free,
  input  logic             eng_band_start,

  // Motion-compensated reads
  output logic             mc_lp_req,
  output logic [4:0]       mc_lp_row,
  output logic [3:0]       mc_lp_group,
  input  logic [3:0][59:0] mc_lp_data,
  output logic             mc_ln_req,
  output logic [4:0]       mc_ln_row,
  output logic [3:0]       mc_ln_group,
  input  logic [3:0][59:0] mc_ln_data,
  output logic             mc_cp_req,
  output logic [4:0]       mc_cp_row,
  output logic [3:0]       mc_cp_group,
  input  logic [1:0][59:0] mc_cp_data,
  output logic             mc_cn_req,
  output logic [4:0]       mc_cn_row,
  output logic [3:0]       mc_cn_group,
  input  logic [1:0][59:0] mc_cn_data,

  // Cadence row reads
  output logic             bx_lp_req,
  output logic [4:0]       bx_lp_row,
  output logic [3:0]       bx_lp_group,
  input  logic             bx_lp_gnt,
  input  logic [3:0][59:0] bx_lp_data,
  output logic             bx_ln_req,
  output logic [4:0]       bx_ln_row,
  output logic [3:0]       bx_ln_group,
  input  logic             bx_ln_gnt,
  input  logic [3:0][59:0] bx_ln_data,

  // Current-field reads
  output logic [1:0]       cf_req,
  output logic [1:0][7:0]  cf_addr,
  input  logic [1:0][63:0] cf_data,

  output logic             bld_block_done,

  // Output beats
  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [63:0]      pix_data,
  output logic             pix_last,
  output logic [3:0]       pix_user,
  output logic [3:0]       pix_dest,
  output logic             pix_field_end,

  // Cadence sums
  output logic             cad_valid,
  output logic [3:0]       cad_channel,
  output logic [15:0]      cad_sd,
  output logic [15:0]      cad_cp,
  output logic [15:0]      cad_cn,
  output logic             cad_job_end,
  output logic             cad_field_end,
  output logic [31:0]      cad_still,
  output logic [31:0]      cad_comb,
  output logic [3:0]       cad_lock_n,
  output logic [3:0]       cad_unlock_n,
  output logic             cad_clear
);

  // ==========================================================================
  // Job sharing
  // ==========================================================================

  // The fetch sides take the head job once the output side has taken theirs,
  // and the output side pops it once both fetch sides hold it.
  logic mc_turn;
  logic fetch_turn;
  logic output_turn;
  logic mc_take;
  logic fetch_take;
  logic output_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_turn     <= 1'b0;
      fetch_turn  <= 1'b0;
      output_turn <= 1'b0;
    end else begin
      mc_turn     <= mc_turn ^ mc_take;
      fetch_turn  <= fetch_turn ^ fetch_take;
      output_turn <= output_turn ^ output_take;
    end
  end

  assign job_b_ready = output_take;

  // ==========================================================================
  // Motion-compensated samples
  // ==========================================================================

  logic                  advance;
  logic                  band_write;
  logic [1:0]            band_write_sub;
  logic                  band_write_last;
  logic [3:0][3:0][9:0]  band_write_luma;
  logic [3:0][3:0][4:0]  band_write_weight;
  logic [3:0][1:0][19:0] band_write_chroma;
  logic                  mc_block_done;
  logic [1:0]            read_row;
  logic [2:0]            read_beat;
  logic                  band_release;
  logic                  band_full;
  logic [1:0][9:0]       mc_luma;
  logic [1:0][4:0]       mc_weight;
  logic [19:0]           mc_chroma;

  assign advance = ~pix_valid | pix_ready;

  mcdi_mc_fetch u_mc_fetch (
    .clk              (clk),
    .rst              (rst),
    .job_available    (job_b_valid & (mc_turn == output_turn)),
    .job_rows         (job_b_info.rows),
    .job_weight_shift (job_b_info.weight_shift),
    .job_take         (mc_take),
    .vec_valid        (vec_valid),
    .vec_fx           (vec_fx),
    .vec_fy           (vec_fy),
    .vec_mode         (vec_mode),
    .vec_band         (vec_band),
    .vec_sub          (vec_sub),
    .vec_block_last   (vec_block_last),
    .mc_lp_req        (mc_lp_req),
    .mc_lp_row        (mc_lp_row),
    .mc_lp_group      (mc_lp_group),
    .mc_lp_data       (mc_lp_data),
    .mc_ln_req        (mc_ln_req),
    .mc_ln_row        (mc_ln_row),
    .mc_ln_group      (mc_ln_group),
    .mc_ln_data       (mc_ln_data),
    .mc_cp_req        (mc_cp_req),
    .mc_cp_row        (mc_cp_row),
    .mc_cp_group      (mc_cp_group),
    .mc_cp_data       (mc_cp_data),
    .mc_cn_req        (mc_cn_req),
    .mc_cn_row        (mc_cn_row),
    .mc_cn_group      (mc_cn_group),
    .mc_cn_data       (mc_cn_data),
    .write_valid      (band_write),
    .write_sub        (band_write_sub),
    .write_band_last  (band_write_last),
    .write_luma       (band_write_luma),
    .write_weight     (band_write_weight),
    .write_chroma     (band_write_chroma),
    .block_done       (mc_block_done)
  );

  mcdi_band_buffer u_band_buffer (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .eng_band_start  (eng_band_start),
    .bld_band_free   (bld_band_free),
    .write_valid     (band_write),
    .write_sub       (band_write_sub),
    .write_band_last (band_write_last),
    .write_luma      (band_write_luma),
    .write_weight    (band_write_weight),
    .write_chroma    (band_write_chroma),
    .advance         (advance),
    .read_row        (read_row),
    .read_beat       (read_beat),
    .read_release    (band_release),
    .read_full       (band_full),
    .read_luma       (mc_luma),
    .read_weight     (mc_weight),
    .read_chroma     (mc_chroma)
  );

  // ==========================================================================
  // Current lines and cadence rows
  // ==========================================================================

  logic            ring_write;
  logic [1:0]      ring_write_slot;
  logic [2:0]      ring_write_word;
  logic [1:0]      ring_write_column;
  logic [59:0]     ring_write_data;
  logic [1:0]      ring_release;
  logic [1:0]      ring_head;
  logic [2:0]      ring_lines;
  logic            bx_write_previous;
  logic            bx_write_next;
  logic [1:0]      bx_write_column;
  logic            bx_consume;
  logic            bx_ready;
  logic            fetch_block_done;
  logic [1:0]      read_slot_a;
  logic [1:0]      read_slot_b;
  logic [3:0][9:0] a_luma;
  logic [3:0][9:0] b_luma;
  logic [19:0]     a_chroma;
  logic [19:0]     b_chroma;

  mcdi_line_fetch u_line_fetch (
    .clk               (clk),
    .rst               (rst),
    .job_available     (job_b_valid & (fetch_turn == output_turn)),
    .job_parity        (job_b_info.parity),
    .job_rows          (job_b_info.rows),
    .job_take          (fetch_take),
    .phase_count       (phase_count),
    .cf_req            (cf_req),
    .cf_addr           (cf_addr),
    .cf_data           (cf_data),
    .bx_lp_req         (bx_lp_req),
    .bx_lp_row         (bx_lp_row),
    .bx_lp_group       (bx_lp_group),
    .bx_lp_gnt         (bx_lp_gnt),
    .bx_ln_req         (bx_ln_req),
    .bx_ln_row         (bx_ln_row),
    .bx_ln_group       (bx_ln_group),
    .bx_ln_gnt         (bx_ln_gnt),
    .ring_write        (ring_write),
    .ring_write_slot   (ring_write_slot),
    .ring_write_word   (ring_write_word),
    .ring_write_column (ring_write_column),
    .ring_write_data   (ring_write_data),
    .ring_release      (ring_release),
    .ring_head         (ring_head),
    .ring_lines        (ring_lines),
    .bx_write_previous (bx_write_previous),
    .bx_write_next     (bx_write_next),
    .bx_write_column   (bx_write_column),
    .bx_consume        (bx_consume),
    .bx_ready          (bx_ready),
    .block_done        (fetch_block_done)
  );

  mcdi_line_buffer u_line_buffer (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_valid  (ring_write),
    .write_slot   (ring_write_slot),
    .write_word   (ring_write_word),
    .write_column (ring_write_column),
    .write_data   (ring_write_data),
    .advance      (advance),
    .read_slot_a  (read_slot_a),
    .read_slot_b  (read_slot_b),
    .read_beat    (read_beat),
    .a_luma       (a_luma),
    .b_luma       (b_luma),
    .a_chroma     (a_chroma),
    .b_chroma     (b_chroma)
  );

  // ==========================================================================
  // Output order
  // ==========================================================================

  logic       beat_valid;
  logic       beat_current;
  logic       beat_last;
  logic [3:0] beat_user;
  logic [3:0] beat_dest;
  logic       beat_field_end;
  logic       beat_cadence;
  logic       beat_cadence_first;
  logic       beat_cadence_last;

  mcdi_line_order u_line_order (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .job_available      (job_b_valid & (mc_turn != output_turn) & (fetch_turn != output_turn)),
    .job_info           (job_b_info),
    .job_clear          (job_b_clear),
    .job_take           (output_take),
    .ring_lines         (ring_lines),
    .ring_head          (ring_head),
    .ring_release       (ring_release),
    .band_full          (band_full),
    .band_release       (band_release),
    .bx_ready           (bx_ready),
    .bx_consume         (bx_consume),
    .read_slot_a        (read_slot_a),
    .read_slot_b        (read_slot_b),
    .read_beat          (read_beat),
    .read_row           (read_row),
    .beat_valid         (beat_valid),
    .beat_current       (beat_current),
    .beat_last          (beat_last),
    .beat_user          (beat_user),
    .beat_dest          (beat_dest),
    .beat_field_end     (beat_field_end),
    .beat_cadence       (beat_cadence),
    .beat_cadence_first (beat_cadence_first),
    .beat_cadence_last  (beat_cadence_last),
    .cad_channel        (cad_channel),
    .cad_job_end        (cad_job_end),
    .cad_field_end      (cad_field_end),
    .cad_still          (cad_still),
    .cad_comb           (cad_comb),
    .cad_lock_n         (cad_lock_n),
    .cad_unlock_n       (cad_unlock_n),
    .cad_clear          (cad_clear)
  );

  // ==========================================================================
  // Intra, blend and cadence sums
  // ==========================================================================

  logic [1:0][9:0] intra_luma;
  logic [19:0]     intra_chroma;
  logic            blend_valid;
  logic            blend_current;
  logic            blend_last;
  logic [3:0]      blend_user;
  logic [3:0]      blend_dest;
  logic             blend_field_end;
  logic [1:0][13:0] blend_luma;
  logic [1:0][13:0] blend_chroma;
  logic [1:0][4:0]  blend_weight;

  mcdi_intra u_intra (
    .clk          (clk),
    .advance      (advance),
    .a_luma       (a_luma),
    .b_luma       (b_luma),
    .a_chroma     (a_chroma),
    .b_chroma     (b_chroma),
    .intra_luma   (intra_luma),
    .intra_chroma (intra_chroma)
  );

  // Products of the weights wait one stage for the intra values
  always_ff @(posedge clk) begin
    if (rst) begin
      blend_valid <= 1'b0;
    end else if (advance) begin
      blend_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      blend_current   <= beat_current;
      blend_last      <= beat_last;
      blend_user      <= beat_user;
      blend_dest      <= beat_dest;
      blend_field_end <= beat_field_end;
      for (int e = 0; e < 2; e++) begin
        blend_luma[e]   <= mc_weight[e] * mc_luma[e];
        blend_chroma[e] <= mc_weight[0] * mc_chroma[10 * e +: 10];
        blend_weight[e] <= 5'd16 - mc_weight[e];
      end
    end
  end

  mcdi_blend u_blend (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .beat_valid     (blend_valid),
    .beat_current   (blend_current),
    .beat_last      (blend_last),
    .beat_user      (blend_user),
    .beat_dest      (blend_dest),
    .beat_field_end (blend_field_end),
    .mc_luma        (blend_luma),
    .mc_chroma      (blend_chroma),
    .intra_weight   (blend_weight),
    .intra_luma     (intra_luma),
    .intra_chroma   (intra_chroma),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .pix_user       (pix_user),
    .pix_dest       (pix_dest),
    .pix_field_end  (pix_field_end)
  );

  mcdi_comb_sum u_comb_sum (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .write_previous     (bx_write_previous),
    .write_next         (bx_write_next),
    .write_column       (bx_write_column),
    .bx_lp_data         (bx_lp_data),
    .bx_ln_data         (bx_ln_data),
    .read_beat          (read_beat),
    .beat_cadence       (beat_cadence),
    .beat_cadence_first (beat_cadence_first),
    .beat_cadence_last  (beat_cadence_last),
    .a_luma             (a_luma),
    .b_luma             (b_luma),
    .cad_valid          (cad_valid),
    .cad_sd             (cad_sd),
    .cad_cp             (cad_cp),
    .cad_cn             (cad_cn)
  );

  // ==========================================================================
  // Block release
  // ==========================================================================

  // A block is released once both its line reads and its vector reads are out
  logic [1:0] fetch_ahead;
  logic [1:0] mc_ahead;
  logic       release_block;

  assign release_block = (fetch_ahead != 2'd0) & (mc_ahead != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ahead    <= '0;
      mc_ahead       <= '0;
      bld_block_done <= 1'b0;
    end else begin
      fetch_ahead    <= fetch_ahead + {1'b0, fetch_block_done} - {1'b0, release_block};
      mc_ahead       <= mc_ahead + {1'b0, mc_block_done} - {1'b0, release_block};
      bld_block_done <= release_block;
    end
  end

  // The checks start once a reset has been seen. The mark is a pattern, so
  // that no start state before the first reset counts as seen.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'ha5;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5) fetch_ahead != 2'd3 && mc_ahead != 2'd3);

endmodule
