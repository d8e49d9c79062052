// ============================================================================
// mcdi_window_writer.sv  Segment buffers and window memory writes
// ============================================================================

module mcdi_window_writer
  import mcdi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Beats of kept jobs
  input  logic             fill_present,
  input  logic             fill_valid,
  input  logic [1:0]       fill_window,
  input  logic [3:0]       fill_group,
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
  output logic             next_written
);

  // ==========================================================================
  // Buffers
  // ==========================================================================

  // Three buffers let the stream run on while one segment writes its
  // replicated rows and another waits for a port
  localparam int BUFFERS = 3;

  logic [59:0]             luma_store        [BUFFERS][6];
  logic [59:0]             chroma_store      [BUFFERS][6];

  logic [BUFFERS-1:0]      busy;
  logic [BUFFERS-1:0]      complete;
  logic [BUFFERS-1:0]      luma_pending;
  logic [BUFFERS-1:0]      chroma_pending;
  logic [1:0][BUFFERS-1:0] cf_pending;
  logic [BUFFERS-1:0]      desc_next;
  logic [3:0]              desc_first_group  [BUFFERS];
  logic [2:0]              desc_last_slot    [BUFFERS];
  logic [4:0]              desc_row          [BUFFERS];
  logic [BUFFERS-1:0]      desc_replicate;
  logic [BUFFERS-1:0]      desc_line_first;
  logic [7:0]              desc_cf_base      [BUFFERS][2];
  logic [BUFFERS-1:0]      desc_phase_end;
  logic [BUFFERS-1:0]      desc_previous_end;
  logic [BUFFERS-1:0]      desc_next_end;

  logic [1:0]              fill_buffer;
  logic [1:0]              oldest;

  function automatic logic [1:0] next_buffer(
    input logic [1:0] buffer
  );
    return buffer == 2'(BUFFERS - 1) ? 2'd0 : buffer + 2'd1;
  endfunction

  // Segments are taken in the order they arrived
  function automatic logic [1:0] first_pending(
    input logic [BUFFERS-1:0] pending,
    input logic [1:0]         first
  );
    logic [1:0] buffer;
    logic [1:0] found;
    logic       seen;
    buffer = first;
    found  = first;
    seen   = 1'b0;
    for (int age = 0; age < BUFFERS; age++) begin
      if (pending[buffer] && !seen) begin
        found = buffer;
        seen  = 1'b1;
      end
      buffer = next_buffer(buffer);
    end
    return found;
  endfunction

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

  // Group 11 is slot 3 of the fourth phase
  assign edge_luma   = luma_store[fill_buffer][3][59:50];
  assign edge_chroma = chroma_store[fill_buffer][3][59:40];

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

  // Every presented beat is stored while the buffer is not draining, so the
  // enable of the store stays clear of the acceptance and discard decision;
  // a beat that is not taken is stored again when it is
  always_ff @(posedge clk) begin
    if (fill_present && fill_free) begin
      luma_store[fill_buffer][fill_slot]   <= slot_luma;
      chroma_store[fill_buffer][fill_slot] <= slot_chroma;
      // Group 0 of a left-edge tile lies wholly outside the field
      if (left_window) begin
        luma_store[fill_buffer][0]   <= outside_luma;
        chroma_store[fill_buffer][0] <= outside_chroma;
      end
    end
  end

  // ==========================================================================
  // Segment descriptor at the first beat
  // ==========================================================================

  logic       allocate;
  logic       handoff;
  logic       replicate;
  logic [3:0] even_row_pair;
  logic [3:0] odd_row_pair;

  // A buffer is taken at the first beat of a segment and drained once complete;
  // current-field words may leave while later beats are still arriving
  assign allocate  = fill_valid & fill_slot == 3'd0;
  assign handoff   = fill_valid & fill_segment_end;
  assign fill_free = ~(busy[fill_buffer] & complete[fill_buffer]);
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

  // Written like the store, from any first beat offered to a free buffer
  always_ff @(posedge clk) begin
    if (fill_present && fill_free && fill_slot == 3'd0) begin
      desc_next[fill_buffer]         <= fill_window == BUFFER_NEXT;
      desc_first_group[fill_buffer]  <= fill_first_group;
      desc_last_slot[fill_buffer]    <= fill_last_slot;
      // Line 0 also fills lines -8 to -1 (rows 24 to 31)
      desc_row[fill_buffer]          <= fill_line_first ? 5'd24 : fill_row;
      desc_replicate[fill_buffer]    <= replicate;
      desc_line_first[fill_buffer]   <= fill_line_first;
      desc_cf_base[fill_buffer][0]   <= current_base(even_row_pair, fill_first_group);
      desc_cf_base[fill_buffer][1]   <= current_base(odd_row_pair, fill_first_group);
      desc_phase_end[fill_buffer]    <= fill_phase_end;
      desc_previous_end[fill_buffer] <= fill_previous_end;
      desc_next_end[fill_buffer]     <= fill_next_end;
    end
  end

  // ==========================================================================
  // Luma writes, four banks a cycle, row by row
  // ==========================================================================

  logic [1:0] luma_buffer;
  logic       luma_active;
  logic       luma_half;
  logic [3:0] luma_row_index;
  logic [4:0] luma_row;
  logic       luma_last_half;
  logic       luma_last_row;
  logic       luma_done;

  assign luma_buffer    = first_pending(luma_pending, oldest);
  assign luma_active    = luma_pending[luma_buffer] & complete[luma_buffer];
  assign luma_row       = desc_row[luma_buffer] + 5'(luma_row_index);
  assign wr_luma_next   = desc_next[luma_buffer];
  // Every buffer is taken, so the fabric stream waits for this write
  assign wr_luma_urgent = luma_active & ~fill_free;
  assign luma_last_half = luma_half == desc_last_slot[luma_buffer][2];
  assign luma_last_row  = luma_row_index == (desc_replicate[luma_buffer] ? 4'd8 : 4'd0);
  assign luma_done      = luma_active & wr_luma_gnt & luma_last_half & luma_last_row;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [2:0] slot;
      slot                = {luma_half, 2'(bank) - luma_row[1:0] - desc_first_group[luma_buffer][1:0]};
      wr_luma_valid[bank] = luma_active & slot <= desc_last_slot[luma_buffer];
      wr_luma_addr[bank]  = {luma_row, 2'((desc_first_group[luma_buffer] + {1'b0, slot}) >> 2)};
      wr_luma_data[bank]  = luma_store[luma_buffer][slot];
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

  logic [1:0] chroma_buffer;
  logic       chroma_active;
  logic [1:0] chroma_step;
  logic [2:0] chroma_row_index;
  logic [4:0] chroma_row;
  logic       chroma_last_step;
  logic       chroma_last_row;
  logic       chroma_done;

  assign chroma_buffer    = first_pending(chroma_pending, oldest);
  assign chroma_active    = chroma_pending[chroma_buffer] & complete[chroma_buffer];
  assign chroma_row       = desc_row[chroma_buffer] + {2'b00, desc_line_first[chroma_buffer], 2'b00} +
                            5'(chroma_row_index);
  assign wr_chroma_next   = desc_next[chroma_buffer];
  assign chroma_last_step = chroma_step == desc_last_slot[chroma_buffer][2:1];
  assign chroma_last_row  = chroma_row_index == (desc_replicate[chroma_buffer] ? 3'd4 : 3'd0);
  assign chroma_done      = chroma_active & wr_chroma_gnt & chroma_last_step & chroma_last_row;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [2:0] slot;
      slot                  = {chroma_step, 1'(bank) ^ chroma_row[0] ^ desc_first_group[chroma_buffer][0]};
      wr_chroma_valid[bank] = chroma_active & slot <= desc_last_slot[chroma_buffer];
      wr_chroma_addr[bank]  = {chroma_row, 3'((desc_first_group[chroma_buffer] + {1'b0, slot}) >> 1)};
      wr_chroma_data[bank]  = chroma_store[chroma_buffer][slot];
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

  logic [1:0][1:0] cf_buffer;
  logic [1:0]      cf_active;
  logic [1:0][2:0] cf_word;
  logic [1:0]      cf_last;
  logic [1:0]      cf_done;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [2:0] slot;
      cf_buffer[bank]   = first_pending(cf_pending[bank], oldest);
      slot              = {1'b0, cf_word[bank][2:1]};
      cf_active[bank]   = cf_pending[bank][cf_buffer[bank]]
                        & (complete[cf_buffer[bank]] | slot < fill_slot);
      cf_last[bank]     = cf_word[bank] == {desc_last_slot[cf_buffer[bank]][1:0], 1'b1};
      cf_done[bank]     = cf_active[bank] & wr_cf_gnt[bank] & cf_last[bank];
      wr_cf_valid[bank] = cf_active[bank];
      wr_cf_addr[bank]  = desc_cf_base[cf_buffer[bank]][bank] + {5'd0, cf_word[bank]};
      wr_cf_data[bank]  = cf_word[bank][0] ? chroma_store[cf_buffer[bank]][slot]
                                           : luma_store[cf_buffer[bank]][slot];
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
  assign luma_left   = luma_pending[oldest] & ~(luma_done & luma_buffer == oldest);
  assign chroma_left = chroma_pending[oldest] & ~(chroma_done & chroma_buffer == oldest);
  assign cf_left     = (cf_pending[0][oldest] & ~(cf_done[0] & cf_buffer[0] == oldest))
                     | (cf_pending[1][oldest] & ~(cf_done[1] & cf_buffer[1] == oldest));
  assign retire      = busy[oldest] & complete[oldest] & ~luma_left & ~chroma_left & ~cf_left;

  assign phase_written    = retire & desc_phase_end[oldest];
  assign previous_written = retire & desc_previous_end[oldest];
  assign next_written     = retire & desc_next_end[oldest];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy           <= '0;
      complete       <= '0;
      luma_pending   <= '0;
      chroma_pending <= '0;
      cf_pending     <= '0;
      fill_buffer    <= 2'd0;
      oldest         <= 2'd0;
    end else begin
      if (luma_done) begin
        luma_pending[luma_buffer] <= 1'b0;
      end
      if (chroma_done) begin
        chroma_pending[chroma_buffer] <= 1'b0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (cf_done[bank]) begin
          cf_pending[bank][cf_buffer[bank]] <= 1'b0;
        end
      end
      if (retire) begin
        busy[oldest] <= 1'b0;
        oldest       <= next_buffer(oldest);
      end
      if (allocate) begin
        busy[fill_buffer]           <= 1'b1;
        complete[fill_buffer]       <= 1'b0;
        luma_pending[fill_buffer]   <= ~fill_current;
        chroma_pending[fill_buffer] <= ~fill_current;
        cf_pending[0][fill_buffer]  <= fill_current & (~fill_row[0] | replicate);
        cf_pending[1][fill_buffer]  <= fill_current & (fill_row[0] | replicate);
      end
      if (handoff) begin
        complete[fill_buffer] <= 1'b1;
        fill_buffer           <= next_buffer(fill_buffer);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  fill_into_free_buffer : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fill_valid |-> fill_free);

endmodule
