// ============================================================================
// mcdi_window_writer.sv  Segment slot ring and window memory writes
// ============================================================================

module mcdi_window_writer
  import mcdi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Beats of kept jobs
  input  logic             fill_present,
  input  logic             fill_valid,
  input  logic [1:0]       fill_window,
  input  logic [3:0]       fill_group,
  input  logic             fill_first,
  input  logic [3:0]       fill_first_group,
  input  logic [2:0]       fill_last_slot,
  input  logic             fill_left_edge,
  input  logic             fill_right_edge,
  input  logic [119:0]     fill_data,
  input  logic             fill_segment_end,
  input  logic [4:0]       fill_row,
  input  logic             fill_line_first,
  input  logic             fill_line_last,
  input  logic             fill_phase_end,
  input  logic             fill_previous_end,
  input  logic             fill_next_end,
  output logic             fill_free,

  // Writes
  output logic [3:0]       wr_luma_valid,
  output logic             wr_luma_urgent,
  output logic             wr_luma_next,
  output logic [3:0][6:0]  wr_luma_addr,
  output logic [3:0][59:0] wr_luma_data,
  input  logic             wr_luma_gnt,
  output logic [1:0]       wr_chroma_valid,
  output logic             wr_chroma_next,
  output logic [1:0][7:0]  wr_chroma_addr,
  output logic [1:0][59:0] wr_chroma_data,
  input  logic             wr_chroma_gnt,
  output logic [1:0]       wr_cf_valid,
  output logic [1:0][7:0]  wr_cf_addr,
  output logic [1:0][59:0] wr_cf_data,
  input  logic [1:0]       wr_cf_gnt,

  // Segments retired in order
  output logic             phase_written,
  output logic             previous_written,
  output logic             next_line_written,
  output logic             next_written
);

  // ==========================================================================
  // Slots and segments
  // ==========================================================================

  // Beats go to a ring of slots, one a group, and every segment holds as
  // many slots as it has groups. Short segments of the first phases and of
  // the current field can then queue many deep while a first line writes its
  // copies or the current-field banks are busy with reads. Both rings wrap
  // by overflow, so their sizes are powers of two.
  localparam int SLOTS    = 16;
  localparam int SEGMENTS = 8;

  typedef logic [$clog2(SLOTS)-1:0]    slot_t;
  typedef logic [$clog2(SEGMENTS)-1:0] segment_t;

  logic [59:0]               luma_store        [SLOTS];
  logic [59:0]               chroma_store      [SLOTS];

  logic [SEGMENTS-1:0]       busy;
  logic [SEGMENTS-1:0]       complete;
  logic [SEGMENTS-1:0]       luma_pending;
  logic [SEGMENTS-1:0]       chroma_pending;
  logic [1:0][SEGMENTS-1:0]  cf_pending;
  logic [SEGMENTS-1:0]       desc_next;
  slot_t                     desc_start        [SEGMENTS];
  logic [3:0]                desc_first_group  [SEGMENTS];
  logic [2:0]                desc_last_slot    [SEGMENTS];
  logic [4:0]                desc_row          [SEGMENTS];
  logic [SEGMENTS-1:0]       desc_replicate;
  logic [SEGMENTS-1:0]       desc_line_first;
  logic [3:0]                desc_row_pair     [SEGMENTS][2];
  logic [SEGMENTS-1:0]       desc_phase_end;
  logic [SEGMENTS-1:0]       desc_previous_end;
  logic [SEGMENTS-1:0]       desc_next_end;

  segment_t                  fill_segment;
  segment_t                  oldest;
  slot_t                     fill_position;
  logic [$clog2(SLOTS):0]    slots_used;
  logic [2:0]                slots_retired;
  logic [$clog2(SEGMENTS):0] segments_used;
  logic                      slots_full;
  logic                      segments_full;

  // ==========================================================================
  // Fill with edge columns replaced
  // ==========================================================================

  logic            fill_current;
  logic [2:0]      fill_slot;
  logic            left_window;
  logic            left_current;
  logic            right_window;
  logic            right_current;
  logic [5:0][9:0] beat_luma;
  logic [5:0][9:0] beat_chroma;
  logic [5:0][9:0] slot_luma;
  logic [5:0][9:0] slot_chroma;
  logic [5:0][9:0] outside_luma;
  logic [5:0][9:0] outside_chroma;
  logic [9:0]      edge_luma;
  logic [1:0][9:0] edge_chroma;

  assign fill_current  = fill_window == BUFFER_CURRENT;
  assign fill_slot     = 3'(fill_group - fill_first_group);
  assign left_window   = fill_left_edge & ~fill_current & fill_group == 4'd1;
  assign left_current  = fill_left_edge & fill_current & fill_group == 4'd0;
  assign right_window  = fill_right_edge & ~fill_current & fill_group >= 4'd12;
  assign right_current = fill_right_edge & fill_current & fill_group == 4'd11;

  // The last pixel of group 11 is kept for the columns right of a last tile
  always_ff @(posedge clk) begin
    if (fill_present && fill_free && !fill_current && fill_group == 4'd11) begin
      edge_luma   <= slot_luma[5];
      edge_chroma <= slot_chroma[5:4];
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      beat_luma[k]   = fill_data[20*k+10 +: 10];
      beat_chroma[k] = fill_data[20*k +: 10];
    end
  end

  // Luma k and chroma sample k of the slot written at this beat
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (right_window) begin
        slot_luma[k]   = edge_luma;
        slot_chroma[k] = edge_chroma[k % 2];
      end else if (left_window && k < 2) begin
        slot_luma[k]   = beat_luma[2];
        slot_chroma[k] = beat_chroma[2 + k % 2];
      end else if (left_current && k < 4) begin
        slot_luma[k]   = beat_luma[4];
        slot_chroma[k] = beat_chroma[4 + k % 2];
      end else if (right_current && k >= 2) begin
        slot_luma[k]   = beat_luma[1];
        slot_chroma[k] = beat_chroma[k % 2];
      end else begin
        slot_luma[k]   = beat_luma[k];
        slot_chroma[k] = beat_chroma[k];
      end
      outside_luma[k]   = beat_luma[2];
      outside_chroma[k] = beat_chroma[2 + k % 2];
    end
  end

  // Every presented beat is stored while a slot is free, so the enable of
  // the store stays clear of the acceptance and discard decision; a beat
  // that is not taken is stored again when it is
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_outside;
    logic        slot_enable;
    logic        slot_clk;
    logic [59:0] held_luma;
    logic [59:0] held_chroma;

    // Group 0 of a left-edge tile lies wholly outside the field
    assign slot_outside = left_window & slot_t'(fill_position - 1'b1) == slot_t'(slot);
    assign slot_enable  = fill_present & fill_free & (fill_position == slot_t'(slot) | slot_outside);

    mcdi_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    // Each slot is a register of its own scope, so that no tool takes the
    // slots, on sixteen gated clocks, for one memory
    always_ff @(posedge slot_clk) begin
      held_luma   <= slot_outside ? outside_luma : slot_luma;
      held_chroma <= slot_outside ? outside_chroma : slot_chroma;
    end

    assign luma_store[slot]   = held_luma;
    assign chroma_store[slot] = held_chroma;
  end

  // ==========================================================================
  // Segment descriptor at the first beat
  // ==========================================================================

  logic       allocate;
  logic       handoff;
  logic       replicate;
  logic [3:0] even_row_pair;
  logic [3:0] odd_row_pair;

  // A segment entry is taken at the first beat and drained once complete;
  // current-field words may leave while later beats are still arriving
  assign allocate  = fill_valid & fill_first;
  assign handoff   = fill_valid & fill_segment_end;
  assign fill_free = ~slots_full & (~fill_first | ~segments_full);
  assign replicate = fill_line_first | fill_line_last;

  // Line 0 is also written to line -1 (row 17), line H-1 to line H
  always_comb begin
    if (!fill_row[0]) begin
      even_row_pair = fill_row[4:1];
    end else if (fill_row == 5'd17) begin
      even_row_pair = 4'd0;
    end else begin
      even_row_pair = fill_row[4:1] + 4'd1;
    end
    odd_row_pair = fill_line_first ? 4'd8 : fill_row[4:1];
  end

  // First word of a current segment, 24 words a row pair
  function automatic logic [7:0] current_base(
    input logic [3:0] row_pair,
    input logic [3:0] first_group
  );
    return {row_pair, 4'd0} + {1'b0, row_pair, 3'd0} + {3'd0, first_group, 1'b0};
  endfunction

  // Written like the store, from any first beat offered while a slot is free
  always_ff @(posedge clk) begin
    if (fill_present && fill_free && fill_first) begin
      desc_start[fill_segment]        <= fill_position;
      desc_next[fill_segment]         <= fill_window == BUFFER_NEXT;
      desc_first_group[fill_segment]  <= fill_first_group;
      desc_last_slot[fill_segment]    <= fill_last_slot;
      // Line 0 also fills lines -8 to -1 (rows 24 to 31)
      desc_row[fill_segment]          <= fill_line_first ? 5'd24 : fill_row;
      desc_replicate[fill_segment]    <= replicate;
      desc_line_first[fill_segment]   <= fill_line_first;
      desc_row_pair[fill_segment][0]  <= even_row_pair;
      desc_row_pair[fill_segment][1]  <= odd_row_pair;
      desc_phase_end[fill_segment]    <= fill_phase_end;
      desc_previous_end[fill_segment] <= fill_previous_end;
      desc_next_end[fill_segment]     <= fill_next_end;
    end
  end

  // ==========================================================================
  // Luma writes, four banks a cycle, row by row
  // ==========================================================================

  segment_t   luma_segment;
  logic       luma_active;
  logic       luma_half;
  logic [3:0] luma_row_index;
  logic [4:0] luma_row;
  logic       luma_last_half;
  logic       luma_last_row;
  logic       luma_done;

  assign luma_active    = luma_pending[luma_segment] & complete[luma_segment];
  assign luma_row       = desc_row[luma_segment] + 5'(luma_row_index);
  assign wr_luma_next   = desc_next[luma_segment];
  // Every slot or segment entry is taken, so the fabric stream waits for this write
  assign wr_luma_urgent = luma_active & ~fill_free;
  assign luma_last_half = luma_half == desc_last_slot[luma_segment][2];
  assign luma_last_row  = luma_row_index == (desc_replicate[luma_segment] ? 4'd8 : 4'd0);
  assign luma_done      = luma_active & wr_luma_gnt & luma_last_half & luma_last_row;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [2:0] slot;
      slot                = {luma_half, 2'(bank) - luma_row[1:0] - desc_first_group[luma_segment][1:0]};
      wr_luma_valid[bank] = luma_active & slot <= desc_last_slot[luma_segment];
      wr_luma_addr[bank]  = {luma_row, 2'((desc_first_group[luma_segment] + {1'b0, slot}) >> 2)};
      wr_luma_data[bank]  = luma_store[slot_t'(desc_start[luma_segment] + slot)];
    end
  end

  // The pointer steps over segments without luma and waits at the one
  // being filled, so it reaches every segment in order
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_segment <= '0;
    end else if (luma_done || (!luma_pending[luma_segment] && luma_segment != fill_segment)) begin
      luma_segment <= luma_segment + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_half      <= 1'b0;
      luma_row_index <= 4'd0;
    end else if (luma_active && wr_luma_gnt) begin
      if (!luma_last_half) begin
        luma_half <= 1'b1;
      end else begin
        luma_half      <= 1'b0;
        luma_row_index <= luma_last_row ? 4'd0 : luma_row_index + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Chroma writes, two banks a cycle, row by row
  // ==========================================================================

  // Chroma is read only by the motion-compensated fetch, which reaches at
  // most four lines beyond the field (half of a vector of 8). Line 0 is
  // therefore copied to lines -4 to -1 only (rows 28 to 31), and line H-1 to
  // lines H to H+3, which saves 12 of the 27 chroma cycles of a long line.

  segment_t   chroma_segment;
  logic       chroma_active;
  logic [1:0] chroma_step;
  logic [2:0] chroma_row_index;
  logic [4:0] chroma_row;
  logic       chroma_last_step;
  logic       chroma_last_row;
  logic       chroma_done;

  assign chroma_active    = chroma_pending[chroma_segment] & complete[chroma_segment];
  assign chroma_row       = desc_row[chroma_segment] + {2'b00, desc_line_first[chroma_segment], 2'b00} +
                            5'(chroma_row_index);
  assign wr_chroma_next   = desc_next[chroma_segment];
  assign chroma_last_step = chroma_step == desc_last_slot[chroma_segment][2:1];
  assign chroma_last_row  = chroma_row_index == (desc_replicate[chroma_segment] ? 3'd4 : 3'd0);
  assign chroma_done      = chroma_active & wr_chroma_gnt & chroma_last_step & chroma_last_row;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [2:0] slot;
      slot                  = {chroma_step, 1'(bank) ^ chroma_row[0] ^ desc_first_group[chroma_segment][0]};
      wr_chroma_valid[bank] = chroma_active & slot <= desc_last_slot[chroma_segment];
      wr_chroma_addr[bank]  = {chroma_row, 3'((desc_first_group[chroma_segment] + {1'b0, slot}) >> 1)};
      wr_chroma_data[bank]  = chroma_store[slot_t'(desc_start[chroma_segment] + slot)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_segment <= '0;
    end else if (chroma_done || (!chroma_pending[chroma_segment] && chroma_segment != fill_segment)) begin
      chroma_segment <= chroma_segment + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_step      <= 2'd0;
      chroma_row_index <= 3'd0;
    end else if (chroma_active && wr_chroma_gnt) begin
      if (!chroma_last_step) begin
        chroma_step <= chroma_step + 2'd1;
      end else begin
        chroma_step      <= 2'd0;
        chroma_row_index <= chroma_last_row ? 3'd0 : chroma_row_index + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Current-field writes, luma then chroma word of each group, per bank
  // ==========================================================================

  segment_t [1:0] cf_segment;
  logic [1:0]      cf_active;
  logic [1:0][2:0] cf_word;
  logic [1:0]      cf_last;
  logic [1:0]      cf_done;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [2:0] slot;
      slot              = {1'b0, cf_word[bank][2:1]};
      cf_active[bank]   = cf_pending[bank][cf_segment[bank]]
                        & (complete[cf_segment[bank]] | slot < fill_slot);
      cf_last[bank]     = cf_word[bank] == {desc_last_slot[cf_segment[bank]][1:0], 1'b1};
      cf_done[bank]     = cf_active[bank] & wr_cf_gnt[bank] & cf_last[bank];
      wr_cf_valid[bank] = cf_active[bank];
      wr_cf_addr[bank]  = current_base(desc_row_pair[cf_segment[bank]][bank], desc_first_group[cf_segment[bank]]) +
                          {5'd0, cf_word[bank]};
      wr_cf_data[bank]  = cf_word[bank][0] ? chroma_store[slot_t'(desc_start[cf_segment[bank]] + slot)]
                                           : luma_store[slot_t'(desc_start[cf_segment[bank]] + slot)];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        cf_segment[bank] <= '0;
      end else if (cf_done[bank] ||
                   (!cf_pending[bank][cf_segment[bank]] && cf_segment[bank] != fill_segment)) begin
        cf_segment[bank] <= cf_segment[bank] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        cf_word[bank] <= 3'd0;
      end else if (cf_active[bank] && wr_cf_gnt[bank]) begin
        cf_word[bank] <= cf_last[bank] ? 3'd0 : cf_word[bank] + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer state and in-order retirement
  // ==========================================================================

  logic luma_left;
  logic chroma_left;
  logic cf_left;
  logic retire;

  // The oldest segment retires in the cycle of its last write
  assign luma_left   = luma_pending[oldest] & ~(luma_done & luma_segment == oldest);
  assign chroma_left = chroma_pending[oldest] & ~(chroma_done & chroma_segment == oldest);
  assign cf_left     = (cf_pending[0][oldest] & ~(cf_done[0] & cf_segment[0] == oldest))
                     | (cf_pending[1][oldest] & ~(cf_done[1] & cf_segment[1] == oldest));
  assign retire      = busy[oldest] & complete[oldest] & ~luma_left & ~chroma_left & ~cf_left;

  // Slots and segment entries in use after this cycle. The slots of a
  // retired segment leave the count one cycle later, because the retirement
  // comes late from the write grants. A retirement frees at least one slot
  // and one entry, so the full flags need only the counts before it.
  logic [$clog2(SLOTS):0]    slots_next;
  logic [$clog2(SEGMENTS):0] segments_filled;

  assign slots_next      = slots_used + ($clog2(SLOTS)+1)'(fill_valid) - ($clog2(SLOTS)+1)'(slots_retired);
  assign segments_filled = segments_used + ($clog2(SEGMENTS)+1)'(allocate);

  assign phase_written     = retire & desc_phase_end[oldest];
  assign previous_written  = retire & desc_previous_end[oldest];
  assign next_line_written = retire & desc_next[oldest];
  assign next_written      = retire & desc_next_end[oldest];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy           <= '0;
      complete       <= '0;
      luma_pending   <= '0;
      chroma_pending <= '0;
      cf_pending     <= '0;
      fill_segment   <= '0;
      oldest         <= '0;
      fill_position  <= '0;
      slots_used     <= '0;
      slots_retired  <= '0;
      segments_used  <= '0;
      slots_full     <= 1'b0;
      segments_full  <= 1'b0;
    end else begin
      slots_used    <= slots_next;
      slots_retired <= retire ? desc_last_slot[oldest] + 3'd1 : 3'd0;
      segments_used <= segments_filled - ($clog2(SEGMENTS)+1)'(retire);
      slots_full    <= slots_next == ($clog2(SLOTS)+1)'(SLOTS) & ~retire;
      segments_full <= segments_filled == ($clog2(SEGMENTS)+1)'(SEGMENTS) & ~retire;
      if (fill_valid) begin
        fill_position <= fill_position + 1'b1;
      end
      if (luma_done) begin
        luma_pending[luma_segment] <= 1'b0;
      end
      if (chroma_done) begin
        chroma_pending[chroma_segment] <= 1'b0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (cf_done[bank]) begin
          cf_pending[bank][cf_segment[bank]] <= 1'b0;
        end
      end
      if (retire) begin
        busy[oldest] <= 1'b0;
        oldest       <= oldest + 1'b1;
      end
      if (allocate) begin
        busy[fill_segment]           <= 1'b1;
        complete[fill_segment]       <= 1'b0;
        luma_pending[fill_segment]   <= ~fill_current;
        chroma_pending[fill_segment] <= ~fill_current;
        cf_pending[0][fill_segment]  <= fill_current & (~fill_row[0] | replicate);
        cf_pending[1][fill_segment]  <= fill_current & (fill_row[0] | replicate);
      end
      if (handoff) begin
        complete[fill_segment] <= 1'b1;
        fill_segment          <= fill_segment + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once a reset has been seen. The mark is a pattern, so
  // that no start state before the first reset counts as seen.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'ha5;
    end
  end

  fill_into_free_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
    fill_valid |-> fill_free);

  rings_in_range : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5)
    slots_used - ($clog2(SLOTS)+1)'(slots_retired) <= ($clog2(SLOTS)+1)'(SLOTS) &&
    segments_used <= ($clog2(SEGMENTS)+1)'(SEGMENTS));

endmodule
