// ============================================================================
// mcdi_mc_fetch.sv  Motion-compensated window reads and sample pairs
// ============================================================================

module mcdi_mc_fetch
  import mcdi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Job of the vectors
  input  logic                  job_available,
  input  logic [5:0]            job_rows,
  input  logic [2:0]            job_weight_shift,
  output logic                  job_take,

  // Vectors from the engine
  input  logic                  vec_valid,
  input  logic [4:0]            vec_fx,
  input  logic [4:0]            vec_fy,
  input  logic [1:0]            vec_mode,
  input  logic [1:0]            vec_band,
  input  logic [1:0]            vec_sub,
  input  logic                  vec_block_last,

  // Window reads
  output logic                  mc_lp_req,
  output logic [4:0]            mc_lp_row,
  output logic [3:0]            mc_lp_group,
  input  logic [3:0][59:0]      mc_lp_data,
  output logic                  mc_ln_req,
  output logic [4:0]            mc_ln_row,
  output logic [3:0]            mc_ln_group,
  input  logic [3:0][59:0]      mc_ln_data,
  output logic                  mc_cp_req,
  output logic [4:0]            mc_cp_row,
  output logic [3:0]            mc_cp_group,
  input  logic [1:0][59:0]      mc_cp_data,
  output logic                  mc_cn_req,
  output logic [4:0]            mc_cn_row,
  output logic [3:0]            mc_cn_group,
  input  logic [1:0][59:0]      mc_cn_data,

  // Band buffer writes
  output logic                  write_valid,
  output logic [1:0]            write_sub,
  output logic                  write_band_last,
  output logic [3:0][3:0][9:0]  write_luma,
  output logic [3:0][3:0][4:0]  write_weight,
  output logic [3:0][1:0][19:0] write_chroma,

  output logic                  block_done
);

  // ==========================================================================
  // Sub-block position
  // ==========================================================================

  logic       loaded;
  logic [5:0] rows;
  logic [2:0] weight_shift;
  logic [5:0] block_row;
  logic [1:0] block_column;
  logic [1:0] band;
  logic [1:0] sub;
  logic       last_row;
  logic       band_last;
  logic       sub_block_last;
  logic       job_last;
  logic [3:0] group_base;
  logic [3:0] remainder_base;
  logic [4:0] row_base;

  assign last_row       = (block_row == rows - 6'd1);
  assign band_last      = (sub == 2'd3);
  assign sub_block_last = band_last & (band == (last_row ? 2'd2 : 2'd3));
  assign job_last       = sub_block_last & (block_column == 2'd3) & last_row;
  assign job_take       = ~loaded & job_available;
  assign row_base       = {block_row[0], band, 2'b00};

  // Window column 16j + 8 + 4a of the next vector as group and remainder,
  // held in flops to keep the table off the path to the memory pins
  logic [1:0] next_column;
  logic [1:0] next_sub;
  logic [3:0] next_group_base;
  logic [3:0] next_remainder_base;

  assign next_sub    = rst ? 2'd0 : sub + 2'd1;
  assign next_column = rst ? 2'd0 : block_column + {1'b0, sub_block_last};

  always_comb begin
    case ({next_column, next_sub})
      4'd0:    {next_group_base, next_remainder_base} = {4'd1,  4'd2};
      4'd1:    {next_group_base, next_remainder_base} = {4'd2,  4'd0};
      4'd2:    {next_group_base, next_remainder_base} = {4'd2,  4'd4};
      4'd3:    {next_group_base, next_remainder_base} = {4'd3,  4'd2};
      4'd4:    {next_group_base, next_remainder_base} = {4'd4,  4'd0};
      4'd5:    {next_group_base, next_remainder_base} = {4'd4,  4'd4};
      4'd6:    {next_group_base, next_remainder_base} = {4'd5,  4'd2};
      4'd7:    {next_group_base, next_remainder_base} = {4'd6,  4'd0};
      4'd8:    {next_group_base, next_remainder_base} = {4'd6,  4'd4};
      4'd9:    {next_group_base, next_remainder_base} = {4'd7,  4'd2};
      4'd10:   {next_group_base, next_remainder_base} = {4'd8,  4'd0};
      4'd11:   {next_group_base, next_remainder_base} = {4'd8,  4'd4};
      4'd12:   {next_group_base, next_remainder_base} = {4'd9,  4'd2};
      4'd13:   {next_group_base, next_remainder_base} = {4'd10, 4'd0};
      4'd14:   {next_group_base, next_remainder_base} = {4'd10, 4'd4};
      default: {next_group_base, next_remainder_base} = {4'd11, 4'd2};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || vec_valid) begin
      group_base     <= next_group_base;
      remainder_base <= next_remainder_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded       <= 1'b0;
      block_row    <= '0;
      block_column <= '0;
      band         <= '0;
      sub          <= '0;
    end else begin
      if (job_take) begin
        loaded       <= 1'b1;
        rows         <= job_rows;
        weight_shift <= job_weight_shift;
      end
      if (vec_valid) begin
        sub <= next_sub;
        if (band_last) begin
          band <= band + 2'd1;
        end
        if (sub_block_last) begin
          band         <= '0;
          block_column <= next_column;
          if (block_column == 2'd3) begin
            block_row <= block_row + 6'd1;
          end
        end
        if (job_last) begin
          loaded    <= 1'b0;
          block_row <= '0;
        end
      end
    end
  end

  // ==========================================================================
  // First reads, straight from the vector register
  // ==========================================================================

  logic              use_previous;
  logic              use_next;
  logic signed [4:0] half_x;
  logic signed [4:0] half_y;
  logic signed [4:0] remainder_p_sum;
  logic signed [4:0] remainder_n_sum;
  logic [3:0]        group_p;
  logic [3:0]        group_n;
  logic [2:0]        remainder_p;
  logic [2:0]        remainder_n;
  logic [4:0]        row_p;
  logic [4:0]        row_n;

  // Floor halves, the ceiling half adds the low bit
  assign half_x = $signed(vec_fx) >>> 1;
  assign half_y = $signed(vec_fy) >>> 1;

  assign use_previous = (vec_mode != MODE_WEAVE_NEXT);
  assign use_next     = (vec_mode != MODE_WEAVE_PREV);

  assign remainder_p_sum = $signed({1'b0, remainder_base}) + half_x + $signed({4'd0, vec_fx[0]});
  assign remainder_n_sum = $signed({1'b0, remainder_base}) - half_x;
  assign row_p           = row_base + 5'(half_y) + {4'd0, vec_fy[0]};
  assign row_n           = row_base - 5'(half_y);

  always_comb begin
    group_p     = group_base;
    remainder_p = 3'(remainder_p_sum);
    if (remainder_p_sum < 0) begin
      group_p     = group_base - 4'd1;
      remainder_p = 3'(remainder_p_sum + 5'sd6);
    end else if (remainder_p_sum > 5) begin
      group_p     = group_base + 4'd1;
      remainder_p = 3'(remainder_p_sum - 5'sd6);
    end
  end

  always_comb begin
    group_n     = group_base;
    remainder_n = 3'(remainder_n_sum);
    if (remainder_n_sum < 0) begin
      group_n     = group_base - 4'd1;
      remainder_n = 3'(remainder_n_sum + 5'sd6);
    end else if (remainder_n_sum > 5) begin
      group_n     = group_base + 4'd1;
      remainder_n = 3'(remainder_n_sum - 5'sd6);
    end
  end

  // ==========================================================================
  // Read schedule, cycles V to V+3
  // ==========================================================================

  logic [6:1] stage;
  logic       issue_previous;
  logic       issue_next;
  logic [3:0] issue_group_p;
  logic [3:0] issue_group_n;
  logic [2:0] issue_remainder_p;
  logic [2:0] issue_remainder_n;
  logic [4:0] issue_row_p;
  logic [4:0] issue_row_n;
  logic [1:0] issue_sub;
  logic       issue_band_last;
  logic       issue_block_last;
  logic [2:0] issue_weight_shift;
  logic       issue_luma_two_p;
  logic       issue_luma_two_n;
  logic       issue_chroma_two_p;
  logic       issue_chroma_two_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:1], vec_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (vec_valid) begin
      issue_previous     <= use_previous;
      issue_next         <= use_next;
      issue_group_p      <= group_p;
      issue_group_n      <= group_n;
      issue_remainder_p  <= remainder_p;
      issue_remainder_n  <= remainder_n;
      issue_row_p        <= row_p;
      issue_row_n        <= row_n;
      issue_sub          <= sub;
      issue_band_last    <= band_last;
      issue_block_last   <= sub_block_last;
      issue_weight_shift <= weight_shift;
    end
  end

  assign issue_luma_two_p   = issue_previous & (issue_remainder_p >= 3'd3);
  assign issue_luma_two_n   = issue_next & (issue_remainder_n >= 3'd3);
  assign issue_chroma_two_p = issue_previous & (issue_remainder_p >= 3'd4);
  assign issue_chroma_two_n = issue_next & (issue_remainder_n >= 3'd4);

  always_comb begin
    mc_lp_req   = vec_valid & use_previous;
    mc_lp_row   = row_p;
    mc_lp_group = group_p;
    mc_ln_req   = vec_valid & use_next;
    mc_ln_row   = row_n;
    mc_ln_group = group_n;
    mc_cp_req   = vec_valid & use_previous;
    mc_cp_row   = row_p;
    mc_cp_group = group_p;
    mc_cn_req   = vec_valid & use_next;
    mc_cn_row   = row_n;
    mc_cn_group = group_n;

    // Second luma group, chroma rows 2 and 3
    if (stage[1]) begin
      mc_lp_req   = issue_luma_two_p;
      mc_lp_row   = issue_row_p;
      mc_lp_group = issue_group_p + 4'd1;
      mc_ln_req   = issue_luma_two_n;
      mc_ln_row   = issue_row_n;
      mc_ln_group = issue_group_n + 4'd1;
      mc_cp_req   = issue_previous;
      mc_cp_row   = issue_row_p + 5'd2;
      mc_cp_group = issue_group_p;
      mc_cn_req   = issue_next;
      mc_cn_row   = issue_row_n + 5'd2;
      mc_cn_group = issue_group_n;
    end

    // Second chroma group
    if (stage[2] || stage[3]) begin
      mc_cp_req   = issue_chroma_two_p;
      mc_cp_row   = issue_row_p + {3'd0, stage[3], 1'b0};
      mc_cp_group = issue_group_p + 4'd1;
      mc_cn_req   = issue_chroma_two_n;
      mc_cn_row   = issue_row_n + {3'd0, stage[3], 1'b0};
      mc_cn_group = issue_group_n + 4'd1;
    end
  end

  assign block_done = stage[4] & issue_block_last;

  // ==========================================================================
  // Data capture, cycles V+2 to V+5
  // ==========================================================================

  logic       capture_previous;
  logic       capture_next;
  logic [2:0] capture_remainder_p;
  logic [2:0] capture_remainder_n;
  logic       capture_chroma_two;
  logic [1:0] capture_sub;
  logic       capture_band_last;
  logic [2:0] capture_weight_shift;
  logic [9:0]  sample_p [4][4];
  logic [9:0]  sample_n [4][4];
  logic [19:0] pair_p   [4][2];
  logic [19:0] pair_n   [4][2];
  logic        data_last;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      capture_previous     <= issue_previous;
      capture_next         <= issue_next;
      capture_remainder_p  <= issue_remainder_p;
      capture_remainder_n  <= issue_remainder_n;
      capture_chroma_two   <= issue_chroma_two_p | issue_chroma_two_n;
      capture_sub          <= issue_sub;
      capture_band_last    <= issue_band_last;
      capture_weight_shift <= issue_weight_shift;
    end
  end

  // Luma column x sits in the second group once the remainder passes 5
  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 4; y++) begin
        if (capture_previous && (stage[2] || stage[3]) && (({1'b0, capture_remainder_p} + 4'(x) >= 4'd6) == stage[3])) begin
          sample_p[y][x] <= mc_lp_data[y][10 * ((int'(capture_remainder_p) + x) % 6) +: 10];
        end
        if (capture_next && (stage[2] || stage[3]) && (({1'b0, capture_remainder_n} + 4'(x) >= 4'd6) == stage[3])) begin
          sample_n[y][x] <= mc_ln_data[y][10 * ((int'(capture_remainder_n) + x) % 6) +: 10];
        end
      end
    end
  end

  // Chroma rows 0 and 1, then 2 and 3, of the first group and then the second
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int i = 0; i < 2; i++) begin
        if (capture_previous && (stage[2] || stage[4]) && ((capture_remainder_p[2:1] + 2'(q) >= 2'd3) == stage[4])) begin
          pair_p[i][q] <= mc_cp_data[i][20 * ((int'(capture_remainder_p[2:1]) + q) % 3) +: 20];
        end
        if (capture_previous && (stage[3] || stage[5]) && ((capture_remainder_p[2:1] + 2'(q) >= 2'd3) == stage[5])) begin
          pair_p[i + 2][q] <= mc_cp_data[i][20 * ((int'(capture_remainder_p[2:1]) + q) % 3) +: 20];
        end
        if (capture_next && (stage[2] || stage[4]) && ((capture_remainder_n[2:1] + 2'(q) >= 2'd3) == stage[4])) begin
          pair_n[i][q] <= mc_cn_data[i][20 * ((int'(capture_remainder_n[2:1]) + q) % 3) +: 20];
        end
        if (capture_next && (stage[3] || stage[5]) && ((capture_remainder_n[2:1] + 2'(q) >= 2'd3) == stage[5])) begin
          pair_n[i + 2][q] <= mc_cn_data[i][20 * ((int'(capture_remainder_n[2:1]) + q) % 3) +: 20];
        end
      end
    end
  end

  assign data_last = capture_chroma_two ? stage[5] : stage[3];

  // ==========================================================================
  // Average, difference and weight, cycle V+6
  // ==========================================================================

  logic       compute_previous;
  logic       compute_next;
  logic [1:0] compute_sub;
  logic       compute_band_last;
  logic [2:0] compute_weight_shift;

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      compute_previous     <= capture_previous;
      compute_next         <= capture_next;
      compute_sub          <= capture_sub;
      compute_band_last    <= capture_band_last;
      compute_weight_shift <= capture_weight_shift;
    end
  end

  assign write_valid     = stage[6];
  assign write_sub       = compute_sub;
  assign write_band_last = compute_band_last;

  always_comb begin
    logic [10:0] sum;
    logic [9:0]  difference;
    logic [9:0]  scaled;
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        sum        = {1'b0, sample_p[y][x]} + {1'b0, sample_n[y][x]} + 11'd1;
        difference = (sample_p[y][x] > sample_n[y][x]) ? sample_p[y][x] - sample_n[y][x]
                                                       : sample_n[y][x] - sample_p[y][x];
        scaled     = difference >> compute_weight_shift;
        if (!compute_next) begin
          write_luma[y][x]   = sample_p[y][x];
          write_weight[y][x] = 5'd16;
        end else if (!compute_previous) begin
          write_luma[y][x]   = sample_n[y][x];
          write_weight[y][x] = 5'd16;
        end else begin
          write_luma[y][x]   = sum[10:1];
          write_weight[y][x] = (scaled >= 10'd16) ? 5'd0 : 5'd16 - 5'(scaled);
        end
      end
      for (int q = 0; q < 2; q++) begin
        for (int c = 0; c < 2; c++) begin
          sum = {1'b0, pair_p[y][q][10 * c +: 10]} + {1'b0, pair_n[y][q][10 * c +: 10]} + 11'd1;
          if (!compute_next) begin
            write_chroma[y][q][10 * c +: 10] = pair_p[y][q][10 * c +: 10];
          end else if (!compute_previous) begin
            write_chroma[y][q][10 * c +: 10] = pair_n[y][q][10 * c +: 10];
          end else begin
            write_chroma[y][q][10 * c +: 10] = sum[10:1];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The last read data of a vector arrives within five cycles of the vector
  logic data_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_seen <= 1'b0;
    end else if (stage[1]) begin
      data_seen <= 1'b0;
    end else if (data_last) begin
      data_seen <= 1'b1;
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5) stage[5] |-> data_seen || data_last);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5) vec_valid |-> !stage[1] && !stage[2] && !stage[3]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5) vec_valid |-> loaded);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
                   vec_valid |-> (vec_band == band) && (vec_sub == sub) && (vec_block_last == sub_block_last));

endmodule
