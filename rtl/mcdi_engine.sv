// ============================================================================
// mcdi_engine.sv  Block search, sub-block refinement and final vectors
// ============================================================================

module mcdi_engine
  import mcdi_pkg::*;
#(
  parameter int SAD_COLUMNS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  // Jobs
  input  logic               job_e_valid,
  output logic               job_e_ready,
  input  job_info_t          job_e_info,
  input  logic               job_e_clear,

  // Window reads
  output logic               en_lp_req,
  output logic               en_lp_tile,
  output logic [4:0]         en_lp_row,
  output logic [3:0]         en_lp_group,
  input  logic               en_lp_gnt,
  input  logic [3:0][59:0]   en_lp_data,
  output logic               en_ln_req,
  output logic               en_ln_tile,
  output logic [4:0]         en_ln_row,
  output logic [3:0]         en_ln_group,
  input  logic               en_ln_gnt,
  input  logic [3:0][59:0]   en_ln_data,

  // Loader
  input  logic [15:0]        phase_count,
  input  logic               phase_p_done,
  input  logic               phase_n_done,
  input  logic [4:0]         phase_n_lines,
  output logic               eng_block_done,

  // Vectors to the blender
  output logic               vec_valid,
  output logic [4:0]         vec_fx,
  output logic [4:0]         vec_fy,
  output logic [1:0]         vec_mode,
  output logic [1:0]         vec_band,
  output logic [1:0]         vec_sub,
  output logic               vec_block_last,
  input  logic               bld_band_free,
  output logic               eng_band_start,

  // Cadence mode
  output logic [3:0]         eng_mode_channel,
  input  logic [1:0]         cad_mode,
  input  logic [7:0]         cad_jobs_done
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Search reads
  logic                             search_ln_req;
  logic [4:0]                       search_ln_row;
  logic [3:0]                       search_ln_group;
  logic                             search_lp_req;
  logic [4:0]                       search_lp_row;
  logic [3:0]                       search_lp_group;
  logic                             search_lp_tile;

  // Refinement reads
  logic                             refine_ln_req;
  logic [4:0]                       refine_ln_row;
  logic [3:0]                       refine_ln_group;
  logic                             refine_lp_req;
  logic [4:0]                       refine_lp_row;
  logic [3:0]                       refine_lp_group;
  logic                             refine_booked;

  // Reference and staging
  logic                             reference_shift;
  logic                             reference_load;
  logic [1:0]                       reference_offset;
  logic                             row_write;
  logic [2:0]                       row_offset;
  logic [1:0]                       row_spill;
  logic                             spill_write;
  logic                             copy;
  logic                             pair_write;
  logic                             pair_slot;
  logic [1:0]                       pair_offset;
  logic                             stage_write;
  logic                             stage_half;
  logic [1:0]                       stage_slot;
  logic [2:0]                       stage_offset;
  logic [23:0][9:0]                 search_row;
  logic [2:0][15:0][9:0]            tap_rows;
  logic [3:0][7:0][9:0]             pair_reference;
  logic [7:0][11:0][9:0]            staging;
  logic [3:0][11:0][9:0]            window_rows;

  // First column stage
  logic [SAD_COLUMNS-1:0]           search_select;
  logic                             search_pass;
  logic [3:0][2:0]                  tap_select;
  logic [SAD_COLUMNS-1:0][2:0]      shift_select;
  logic [2:0]                       search_rows_valid;
  logic                             search_first;
  logic [1:0]                       refine_valid;
  logic [SAD_COLUMNS-1:0][4:0]      refine_phase;
  logic [3:0]                       refine_step;
  logic [3:0][4:0]                  window_select;
  logic                             refine_first;
  logic [4:0]                       refine_dx_ok;
  logic [4:0]                       refine_dy_ok;
  logic [SAD_COLUMNS-1:0][17:0]     block_sums;
  logic [SAD_COLUMNS-1:0][18:0]     minima;

  // Block results
  logic                             result_valid;
  logic                             result_take;
  logic signed [3:0]                result_vector_x;
  logic signed [3:0]                result_vector_y;
  logic                             result_k_odd;
  logic                             result_k_zero;
  logic [1:0]                       result_j;
  logic                             result_last_row;
  logic [15:0]                      result_row_base;
  logic                             result_job_first;
  logic [3:0]                       result_channel;
  logic                             result_tile_last;
  logic [1:0]                       result_mode_force;

  // Vector selection
  logic                             select_valid;
  logic                             select_side;
  logic signed [3:0]                tag_vector_x;
  logic signed [3:0]                tag_vector_y;
  logic [1:0]                       tag_band;
  logic                             tag_pair;
  logic                             tag_last_band;
  logic                             tag_k_zero;
  logic [1:0]                       tag_j;
  logic [1:0]                       tag_mode;

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // The refinement goes first, the blender's band is waiting for it
  assign en_lp_req   = refine_lp_req || search_lp_req;
  assign en_lp_tile  = refine_lp_req || search_lp_tile;
  assign en_lp_row   = refine_lp_req ? refine_lp_row : search_lp_row;
  assign en_lp_group = refine_lp_req ? refine_lp_group : search_lp_group;
  assign en_ln_req   = refine_ln_req || search_ln_req;
  assign en_ln_tile  = refine_ln_req;
  assign en_ln_row   = refine_ln_req ? refine_ln_row : search_ln_row;
  assign en_ln_group = refine_ln_req ? refine_ln_group : search_ln_group;

  // ==========================================================================
  // Units
  // ==========================================================================

  mcdi_search_control #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_search (
    .clk               (clk),
    .rst               (rst),
    .job_e_valid       (job_e_valid),
    .job_e_ready       (job_e_ready),
    .job_e_info        (job_e_info),
    .job_e_clear       (job_e_clear),
    .phase_count       (phase_count),
    .phase_p_done      (phase_p_done),
    .phase_n_lines     (phase_n_lines),
    .ln_req            (search_ln_req),
    .ln_row            (search_ln_row),
    .ln_group          (search_ln_group),
    .ln_gnt            (en_ln_gnt && !refine_ln_req),
    .lp_req            (search_lp_req),
    .lp_row            (search_lp_row),
    .lp_group          (search_lp_group),
    .lp_tile           (search_lp_tile),
    .lp_gnt            (en_lp_gnt && !refine_lp_req),
    .refine_booked     (refine_booked),
    .reference_shift   (reference_shift),
    .reference_load    (reference_load),
    .reference_offset  (reference_offset),
    .row_write         (row_write),
    .row_offset        (row_offset),
    .row_spill         (row_spill),
    .spill_write       (spill_write),
    .search_select     (search_select),
    .search_pass       (search_pass),
    .tap_select        (tap_select),
    .shift_select      (shift_select),
    .search_rows_valid (search_rows_valid),
    .search_first      (search_first),
    .block_sums        (block_sums),
    .result_valid      (result_valid),
    .result_take       (result_take),
    .result_vector_x   (result_vector_x),
    .result_vector_y   (result_vector_y),
    .result_k_odd      (result_k_odd),
    .result_k_zero     (result_k_zero),
    .result_j          (result_j),
    .result_last_row   (result_last_row),
    .result_row_base   (result_row_base),
    .result_job_first  (result_job_first),
    .result_channel    (result_channel),
    .result_tile_last  (result_tile_last),
    .result_mode_force (result_mode_force)
  );

  mcdi_refine_control #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_refine (
    .clk               (clk),
    .rst               (rst),
    .result_valid      (result_valid),
    .result_take       (result_take),
    .result_vector_x   (result_vector_x),
    .result_vector_y   (result_vector_y),
    .result_k_odd      (result_k_odd),
    .result_k_zero     (result_k_zero),
    .result_j          (result_j),
    .result_last_row   (result_last_row),
    .result_row_base   (result_row_base),
    .result_job_first  (result_job_first),
    .result_channel    (result_channel),
    .result_tile_last  (result_tile_last),
    .result_mode_force (result_mode_force),
    .phase_count       (phase_count),
    .phase_p_done      (phase_p_done),
    .phase_n_done      (phase_n_done),
    .bld_band_free     (bld_band_free),
    .eng_band_start    (eng_band_start),
    .eng_block_done    (eng_block_done),
    .eng_mode_channel  (eng_mode_channel),
    .cad_mode          (cad_mode),
    .cad_jobs_done     (cad_jobs_done),
    .ln_req            (refine_ln_req),
    .ln_row            (refine_ln_row),
    .ln_group          (refine_ln_group),
    .ln_gnt            (en_ln_gnt),
    .lp_req            (refine_lp_req),
    .lp_row            (refine_lp_row),
    .lp_group          (refine_lp_group),
    .lp_gnt            (en_lp_gnt),
    .booked            (refine_booked),
    .copy              (copy),
    .pair_write        (pair_write),
    .pair_slot         (pair_slot),
    .pair_offset       (pair_offset),
    .stage_write       (stage_write),
    .stage_half        (stage_half),
    .stage_slot        (stage_slot),
    .stage_offset      (stage_offset),
    .refine_valid      (refine_valid),
    .refine_phase      (refine_phase),
    .refine_step       (refine_step),
    .window_select     (window_select),
    .refine_first      (refine_first),
    .refine_dx_ok      (refine_dx_ok),
    .refine_dy_ok      (refine_dy_ok),
    .select_valid      (select_valid),
    .select_side       (select_side),
    .tag_vector_x      (tag_vector_x),
    .tag_vector_y      (tag_vector_y),
    .tag_band          (tag_band),
    .tag_pair          (tag_pair),
    .tag_last_band     (tag_last_band),
    .tag_k_zero        (tag_k_zero),
    .tag_j             (tag_j),
    .tag_mode          (tag_mode)
  );

  mcdi_reference u_reference (
    .clk            (clk),
    .test_mode      (test_mode),
    .ln_data        (en_ln_data),
    .shift          (reference_shift),
    .load           (reference_load),
    .load_offset    (reference_offset),
    .tap_select     (tap_select),
    .tap_rows       (tap_rows),
    .pair_copy      (copy),
    .pair_write     (pair_write),
    .pair_slot      (pair_slot),
    .pair_offset    (pair_offset),
    .pair_reference (pair_reference)
  );

  mcdi_search_row u_search_row (
    .clk             (clk),
    .test_mode       (test_mode),
    .lp_data         (en_lp_data),
    .write           (row_write),
    .write_offset    (row_offset),
    .write_spill_row (row_spill),
    .spill_write     (spill_write),
    .row             (search_row)
  );

  mcdi_refine_stage u_stage (
    .clk           (clk),
    .test_mode     (test_mode),
    .lp_data       (en_lp_data),
    .copy          (copy),
    .write         (stage_write),
    .write_half    (stage_half),
    .write_slot    (stage_slot),
    .write_offset  (stage_offset),
    .window_select (window_select),
    .staging       (staging),
    .window_rows   (window_rows)
  );

  mcdi_sad_array #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_array (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .search_row        (search_row),
    .tap_rows          (tap_rows),
    .window_rows       (window_rows),
    .staging           (staging),
    .pair_reference    (pair_reference),
    .search_select     (search_select),
    .search_pass       (search_pass),
    .shift_select      (shift_select),
    .search_rows_valid (search_rows_valid),
    .search_first      (search_first),
    .refine_valid      (refine_valid),
    .refine_phase      (refine_phase),
    .refine_step       (refine_step),
    .refine_first      (refine_first),
    .refine_dx_ok      (refine_dx_ok),
    .refine_dy_ok      (refine_dy_ok),
    .block_sums        (block_sums),
    .minima            (minima)
  );

  mcdi_vector #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_vector (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .minima         (minima),
    .select_valid   (select_valid),
    .select_side    (select_side),
    .tag_vector_x   (tag_vector_x),
    .tag_vector_y   (tag_vector_y),
    .tag_band       (tag_band),
    .tag_pair       (tag_pair),
    .tag_last_band  (tag_last_band),
    .tag_k_zero     (tag_k_zero),
    .tag_j          (tag_j),
    .tag_mode       (tag_mode),
    .vec_valid      (vec_valid),
    .vec_fx         (vec_fx),
    .vec_fy         (vec_fy),
    .vec_mode       (vec_mode),
    .vec_band       (vec_band),
    .vec_sub        (vec_sub),
    .vec_block_last (vec_block_last)
  );

endmodule
