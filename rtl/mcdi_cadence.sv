// ============================================================================
// mcdi_cadence.sv  Per-channel cadence detector and mode select
// ============================================================================

module mcdi_cadence
  import mcdi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Block sums from the blender
  input  logic             cad_valid,
  input  logic [3:0]       cad_channel,
  input  logic [15:0]      cad_sd,
  input  logic [15:0]      cad_cp,
  input  logic [15:0]      cad_cn,
  input  logic             cad_job_end,
  input  logic             cad_field_end,
  input  logic [31:0]      cad_still,
  input  logic [31:0]      cad_comb,
  input  logic [3:0]       cad_lock_n,
  input  logic [3:0]       cad_unlock_n,
  input  logic             cad_clear,

  // Mode lookup by the engine
  input  logic [3:0]       eng_mode_channel,
  output logic [1:0]       cad_mode,
  output logic [7:0]       cad_jobs_done,

  // Status
  output logic [15:0][1:0] channel_mode,
  output logic [15:0]      channel_lock32,
  output logic [15:0]      channel_lock22,
  output logic [15:0][3:0] channel_count32,
  output logic [15:0][3:0] channel_count22,
  output logic [3:0]       last_channel,
  output logic             last_valid,
  output logic [31:0]      last_same,
  output logic [31:0]      last_comb_prev,
  output logic [31:0]      last_comb_next,
  output logic             ev_cadence_change
);

  localparam int CHANNELS = 16;

  // Captured block
  logic        read_valid;
  logic [3:0]  channel;
  logic [15:0] block_same;
  logic [15:0] block_comb_prev;
  logic [15:0] block_comb_next;
  logic        job_end;
  logic        field_end;
  logic [31:0] still_threshold;
  logic [31:0] comb_threshold;
  logic [3:0]  lock_n;
  logic [3:0]  unlock_n;
  logic        clear;
  logic        clear_apply;

  // Pipeline
  // Every carry chain is cut at 16 bits, so a field sum takes two adder
  // stages and the field decision four.
  logic        low_valid;
  logic        add_valid;
  logic        compare_valid;
  logic        difference_valid;
  logic        threshold_valid;
  logic        decide_valid;
  logic        update_valid;
  logic [16:0] same_low;
  logic [16:0] comb_prev_low;
  logic [16:0] comb_next_low;
  logic        still;
  logic [16:0] difference_low;
  logic [32:0] comb_difference;
  logic [16:0] below_low;
  logic [16:0] above_low;
  logic        below_carry;
  logic        above_borrow;
  logic [17:0] below_high;
  logic [17:0] above_high;
  logic        prev;
  logic        decisive;

  // Context storage
  typedef struct packed {
    logic [31:0] same;
    logic [31:0] comb_prev;
    logic [31:0] comb_next;
  } field_sums_t;

  typedef struct packed {
    logic [2:0] fields;
    logic [4:0] history_still;
    logic [3:0] history_prev;
    logic       decisive;
    logic       lock32;
    logic       lock22;
    logic [3:0] count32;
    logic [3:0] count22;
    logic [1:0] mode;
  } channel_state_t;

  logic [CHANNELS-1:0] sums_clk;
  logic [CHANNELS-1:0] state_clk;
  field_sums_t         sums  [CHANNELS];
  channel_state_t      state [CHANNELS];
  field_sums_t         sums_old;
  field_sums_t         sums_write;
  channel_state_t      state_old;
  channel_state_t      state_write;

  // Context update values
  logic [31:0] same_total;
  logic [31:0] comb_prev_total;
  logic [31:0] comb_next_total;
  logic [4:0]  newest_still;
  logic        history_full;
  logic        consistent32;
  logic        consistent22;
  logic [3:0]  count32_step;
  logic [3:0]  count22_step;

  // Upper half of a saturating field sum, from the registered lower add
  function automatic logic [31:0] saturating_high(input logic [31:0] total, input logic [16:0] low);
    if (!low[16]) begin
      return {total[31:16], low[15:0]};
    end
    if (&total[31:16]) begin
      return 32'hFFFF_FFFF;
    end
    return {total[31:16] + 16'd1, low[15:0]};
  endfunction

  // Input capture
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= cad_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cad_valid) begin
      channel         <= cad_channel;
      block_same      <= cad_sd;
      block_comb_prev <= cad_cp;
      block_comb_next <= cad_cn;
      job_end         <= cad_job_end;
      field_end       <= cad_field_end;
      still_threshold <= cad_still;
      comb_threshold  <= cad_comb;
      lock_n          <= cad_lock_n;
      unlock_n        <= cad_unlock_n;
      clear           <= cad_clear;
    end
  end

  // Pipeline valids
  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid        <= 1'b0;
      add_valid        <= 1'b0;
      compare_valid    <= 1'b0;
      difference_valid <= 1'b0;
      threshold_valid  <= 1'b0;
      decide_valid     <= 1'b0;
      update_valid     <= 1'b0;
    end else begin
      low_valid        <= read_valid;
      add_valid        <= low_valid;
      compare_valid    <= add_valid;
      difference_valid <= compare_valid;
      threshold_valid  <= difference_valid;
      decide_valid     <= threshold_valid;
      update_valid     <= decide_valid;
    end
  end

  // Field sums
  always_ff @(posedge clk) begin
    if (read_valid) begin
      sums_old <= sums[channel];
    end
    if (low_valid) begin
      same_low      <= {1'b0, sums_old.same[15:0]} + {1'b0, block_same};
      comb_prev_low <= {1'b0, sums_old.comb_prev[15:0]} + {1'b0, block_comb_prev};
      comb_next_low <= {1'b0, sums_old.comb_next[15:0]} + {1'b0, block_comb_next};
    end
  end

  assign same_total      = saturating_high(sums_old.same, same_low);
  assign comb_prev_total = saturating_high(sums_old.comb_prev, comb_prev_low);
  assign comb_next_total = saturating_high(sums_old.comb_next, comb_next_low);

  assign sums_write = field_end ? '0 : {same_total, comb_prev_total, comb_next_total};

  // Last field
  // The totals of an ending field stay here for the decision stages and for
  // the LAST_* registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_channel   <= '0;
      last_valid     <= 1'b0;
      last_same      <= '0;
      last_comb_prev <= '0;
      last_comb_next <= '0;
    end else if (add_valid && field_end) begin
      last_channel   <= channel;
      last_valid     <= 1'b1;
      last_same      <= same_total;
      last_comb_prev <= comb_prev_total;
      last_comb_next <= comb_next_total;
    end
  end

  // Field decision
  // CP - CN is formed in two halves, then |CP - CN| > CAD_COMB is tested as
  // CP - CN + CAD_COMB < 0 or CAD_COMB - (CP - CN) < 0, again in halves.
  always_ff @(posedge clk) begin
    if (compare_valid && field_end) begin
      still          <= (last_same[31:16] < still_threshold[31:16])
                        | ((last_same[31:16] == still_threshold[31:16]) & (last_same[15:0] <= still_threshold[15:0]));
      difference_low <= {1'b0, last_comb_prev[15:0]} - {1'b0, last_comb_next[15:0]};
    end
    if (difference_valid && field_end) begin
      comb_difference[32:16] <= {1'b0, last_comb_prev[31:16]} - {1'b0, last_comb_next[31:16]}
                                - {16'd0, difference_low[16]};
      comb_difference[15:0]  <= difference_low[15:0];
    end
    if (threshold_valid && field_end) begin
      below_carry  <= below_low[16];
      above_borrow <= above_low[16];
      prev         <= comb_difference[32] | (comb_difference == 33'd0);
      state_old    <= state[channel];
    end
    if (decide_valid && field_end) begin
      decisive <= below_high[17] | above_high[17];
    end
  end

  assign below_low  = {1'b0, comb_difference[15:0]} + {1'b0, comb_threshold[15:0]};
  assign above_low  = {1'b0, comb_threshold[15:0]} - {1'b0, comb_difference[15:0]};
  assign below_high = {comb_difference[32], comb_difference[32:16]} + {2'b00, comb_threshold[31:16]}
                      + {17'd0, below_carry};
  assign above_high = {2'b00, comb_threshold[31:16]} - {comb_difference[32], comb_difference[32:16]}
                      - {17'd0, above_borrow};

  // Channel state update

  // One still field among the newest five, repeated five fields later
  // The test and the 3:2 mode select read history bits of the five fields
  // before this one, so no field is consistent with 3:2 until five fields
  // have been recorded since the reset or the clear.
  assign newest_still = {state_old.history_still[3:0], still};
  assign history_full = state_old.fields == 3'd5;
  assign consistent32 = history_full && (newest_still != 5'd0) && ((newest_still & (newest_still - 5'd1)) == 5'd0)
                        && (still == state_old.history_still[4]);
  // Two decisive fields in a row with opposite partners, and no still field
  // among the newest five: 3:2 film has a still field in every five, whose
  // neighbours alternate like 2:2, so the still bits must all hold fields
  // that the channel has received and none may be set.
  assign consistent22 = history_full && (newest_still == 5'd0)
                        && decisive && state_old.decisive && (prev != state_old.history_prev[0]);

  // Unlocked counters count consistent fields, locked ones inconsistent fields
  assign count32_step = (consistent32 != state_old.lock32) ? state_old.count32 + 4'd1 : 4'd0;
  assign count22_step = (consistent22 != state_old.lock22) ? state_old.count22 + 4'd1 : 4'd0;

  always_comb begin
    state_write.fields        = history_full ? 3'd5 : state_old.fields + 3'd1;
    state_write.history_still = {state_old.history_still[3:0], still};
    state_write.history_prev  = {state_old.history_prev[2:0], prev};
    state_write.decisive      = decisive;

    state_write.lock32  = state_old.lock32;
    state_write.count32 = count32_step;
    if (!state_old.lock32 && count32_step >= lock_n) begin
      state_write.lock32  = 1'b1;
      state_write.count32 = 4'd0;
    end
    if (state_old.lock32 && count32_step >= unlock_n) begin
      state_write.lock32  = 1'b0;
      state_write.count32 = 4'd0;
    end

    state_write.lock22  = state_old.lock22;
    state_write.count22 = count22_step;
    if (!state_old.lock22 && count22_step >= lock_n) begin
      state_write.lock22  = 1'b1;
      state_write.count22 = 4'd0;
    end
    if (state_old.lock22 && count22_step >= unlock_n) begin
      state_write.lock22  = 1'b0;
      state_write.count22 = 4'd0;
    end

    // The 3:2 partner of the next field is the one of the field four before
    // this one, which leaves the stored history with this update.
    if (state_write.lock32) begin
      state_write.mode = state_old.history_prev[3] ? MODE_WEAVE_PREV : MODE_WEAVE_NEXT;
    end else if (state_write.lock22 && decisive) begin
      // A field that is not decisive does not show its partner, so the next
      // field is interpolated.
      state_write.mode = prev ? MODE_WEAVE_NEXT : MODE_WEAVE_PREV;
    end else begin
      state_write.mode = MODE_INTERPOLATE;
    end
  end

  // A cadence clear empties the channel's state when the first block of its
  // job is read, after the update of any earlier field: no update is
  // written in that cycle, since a block is captured only after the one
  // before has been written.
  assign clear_apply = read_valid & clear;

  // Context registers
  // Each channel has one clock gate for its sums and one for its state. The
  // gates are open during reset so that the synchronous reset reaches them.
  for (genvar index = 0; index < CHANNELS; index++) begin : g_context
    field_sums_t    context_sums;
    channel_state_t context_state;

    mcdi_clock_gate u_sums_gate (
      .clk         (clk),
      .enable      (rst | (add_valid & channel == 4'(index))),
      .test_enable (test_mode),
      .gated_clk   (sums_clk[index])
    );

    mcdi_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (rst | (((update_valid & field_end) | clear_apply) & channel == 4'(index))),
      .test_enable (test_mode),
      .gated_clk   (state_clk[index])
    );

    always_ff @(posedge sums_clk[index]) begin
      if (rst) begin
        context_sums <= '0;
      end else begin
        context_sums <= sums_write;
      end
    end

    always_ff @(posedge state_clk[index]) begin
      if (rst || clear_apply) begin
        context_state <= '0;
      end else begin
        context_state <= state_write;
      end
    end

    assign sums[index]            = context_sums;
    assign state[index]           = context_state;
    assign channel_mode[index]    = context_state.mode;
    assign channel_lock32[index]  = context_state.lock32;
    assign channel_lock22[index]  = context_state.lock22;
    assign channel_count32[index] = context_state.count32;
    assign channel_count22[index] = context_state.count22;
  end

  assign cad_mode = channel_mode[eng_mode_channel];

  // Job count and lock event
  always_ff @(posedge clk) begin
    if (rst) begin
      cad_jobs_done     <= '0;
      ev_cadence_change <= 1'b0;
    end else begin
      if (update_valid && job_end) begin
        cad_jobs_done <= cad_jobs_done + 8'd1;
      end
      ev_cadence_change <= (update_valid & field_end
                            & ((state_write.lock32 != state_old.lock32) | (state_write.lock22 != state_old.lock22)))
                           | (clear_apply & (state[channel].lock32 | state[channel].lock22));
    end
  end

  // The captured block must stay until its update is written
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   cad_valid |-> !(read_valid | low_valid | add_valid | compare_valid | difference_valid
                                   | threshold_valid | decide_valid));

endmodule
