// ============================================================================
// mcdi_line_fetch.sv  Current-field line reads and cadence row reads
// ============================================================================

module mcdi_line_fetch (
  input  logic            clk,
  input  logic            rst,

  // Job of the fetched blocks
  input  logic            job_available,
  input  logic            job_parity,
  input  logic [5:0]      job_rows,
  output logic            job_take,

  input  logic [15:0]     phase_count,

  // Current-field reads
  output logic [1:0]      cf_req,
  output logic [1:0][7:0] cf_addr,
  input  logic [1:0][63:0] cf_data,

  // Cadence row reads
  output logic            bx_lp_req,
  output logic [4:0]      bx_lp_row,
  output logic [3:0]      bx_lp_group,
  input  logic            bx_lp_gnt,
  output logic            bx_ln_req,
  output logic [4:0]      bx_ln_row,
  output logic [3:0]      bx_ln_group,
  input  logic            bx_ln_gnt,

  // Line ring
  output logic            ring_write,
  output logic [1:0]      ring_write_slot,
  output logic [2:0]      ring_write_word,
  output logic [1:0]      ring_write_column,
  output logic [59:0]     ring_write_data,
  input  logic [1:0]      ring_release,
  output logic [1:0]      ring_head,
  output logic [2:0]      ring_lines,

  // Cadence row store
  output logic            bx_write_previous,
  output logic            bx_write_next,
  output logic [1:0]      bx_write_column,
  input  logic            bx_consume,
  output logic            bx_ready,

  output logic            block_done
);

  // ==========================================================================
  // Block position
  // ==========================================================================

  logic        loaded;
  logic [5:0]  rows;
  logic [5:0]  block_row;
  logic [1:0]  block_column;
  logic [15:0] row_index;
  logic [4:0]  row_start;
  logic [4:0]  line_row;
  logic [4:0]  line;
  logic [2:0]  word;
  logic        ready;
  logic        lines_done;
  logic        previous_granted;
  logic        next_granted;
  logic        last_row;
  logic        advance_block;
  logic [4:0]  next_row_start;
  logic [15:0] phase_needed;
  logic [15:0] phase_margin;
  logic [3:0]  group_first;
  logic        issue;

  assign job_take       = ~loaded & job_available;
  assign last_row       = (block_row == rows - 6'd1);
  assign advance_block  = loaded & lines_done & previous_granted & next_granted;
  assign next_row_start = (row_start >= 5'd2) ? row_start - 5'd2 : row_start + 5'd16;

  // Block columns 0 to 3 need phases 2, 3, 4 and 4 of their block row. Column 0
  // reads only current groups 0 to 3 and window groups 1 to 4, all in phase 2,
  // so it starts one phase ahead of the search rule.
  always_comb begin
    case (block_column)
      2'd0:    phase_needed = row_index + 16'd2;
      2'd1:    phase_needed = row_index + 16'd3;
      default: phase_needed = row_index + 16'd4;
    endcase
  end

  assign phase_margin = phase_count - phase_needed;

  // First current group of the block's 18 columns
  always_comb begin
    case (block_column)
      2'd0:    group_first = 4'd0;
      2'd1:    group_first = 4'd3;
      2'd2:    group_first = 4'd5;
      default: group_first = 4'd8;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded           <= 1'b0;
      block_row        <= '0;
      block_column     <= '0;
      row_index        <= '0;
      ready            <= 1'b0;
      lines_done       <= 1'b0;
      previous_granted <= 1'b0;
      next_granted     <= 1'b0;
      line             <= '0;
      word             <= '0;
    end else begin
      if (job_take) begin
        loaded    <= 1'b1;
        rows      <= job_rows;
        row_start <= job_parity ? 5'd17 : 5'd0;
        line_row  <= job_parity ? 5'd17 : 5'd0;
      end

      if (loaded && !ready && !phase_margin[15]) begin
        ready <= 1'b1;
      end

      // Eight words a line, luma and chroma of four groups
      if (issue) begin
        word <= word + 3'd1;
        if (word == 3'd7) begin
          line     <= line + 5'd1;
          line_row <= (line_row == 5'd17) ? 5'd0 : line_row + 5'd1;
          if (line == (last_row ? 5'd12 : 5'd16)) begin
            lines_done <= 1'b1;
          end
        end
      end

      if (bx_lp_gnt && bx_lp_req) begin
        previous_granted <= 1'b1;
      end
      if (bx_ln_gnt && bx_ln_req) begin
        next_granted <= 1'b1;
      end

      if (advance_block) begin
        ready            <= 1'b0;
        lines_done       <= 1'b0;
        previous_granted <= 1'b0;
        next_granted     <= 1'b0;
        line             <= '0;
        block_column     <= block_column + 2'd1;
        line_row         <= row_start;
        if (block_column == 2'd3) begin
          block_row <= block_row + 6'd1;
          row_index <= row_index + 16'd4;
          row_start <= next_row_start;
          line_row  <= next_row_start;
          if (last_row) begin
            loaded    <= 1'b0;
            block_row <= '0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Current-field reads into the line ring
  // ==========================================================================

  logic [2:0] allocated;
  logic [2:0] complete;
  logic [1:0] fill_slot;
  logic [7:0] address;
  logic       tag_valid  [2];
  logic       tag_bank   [2];
  logic [1:0] tag_slot   [2];
  logic [2:0] tag_word   [2];
  logic [1:0] tag_column [2];
  logic       line_start;
  logic       line_complete;

  assign issue      = loaded & ready & ~lines_done & ((word != 3'd0) | (allocated != 3'd4));
  assign line_start = issue & (word == 3'd0);

  // Address 24 * (r / 2) + 2g, chroma word one above
  assign address = {line_row[4:1], 4'd0} + {1'b0, line_row[4:1], 3'd0} + {3'd0, group_first, 1'b0} + {5'd0, word};

  always_comb begin
    cf_req                 = '0;
    cf_req[line_row[0]]    = issue;
    cf_addr[0]             = address;
    cf_addr[1]             = address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= issue;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_bank[0]   <= line_row[0];
    tag_slot[0]   <= fill_slot;
    tag_word[0]   <= word;
    tag_column[0] <= block_column;
    tag_bank[1]   <= tag_bank[0];
    tag_slot[1]   <= tag_slot[0];
    tag_word[1]   <= tag_word[0];
    tag_column[1] <= tag_column[0];
  end

  assign ring_write        = tag_valid[1];
  assign ring_write_slot   = tag_slot[1];
  assign ring_write_word   = tag_word[1];
  assign ring_write_column = tag_column[1];
  assign ring_write_data   = cf_data[tag_bank[1]][59:0];
  assign line_complete     = tag_valid[1] & (tag_word[1] == 3'd7);

  // A line is allocated at its first read and complete after its last word
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      complete  <= '0;
      fill_slot <= '0;
      ring_head <= '0;
    end else begin
      allocated <= allocated + {2'd0, line_start} - {1'b0, ring_release};
      complete  <= complete + {2'd0, line_complete} - {1'b0, ring_release};
      ring_head <= ring_head + ring_release;
      if (issue && word == 3'd7) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  assign ring_lines = complete;

  // ==========================================================================
  // Cadence row reads at line 16k + 8
  // ==========================================================================

  logic       previous_busy;
  logic       next_busy;
  logic       previous_arrived;
  logic       next_arrived;
  logic [1:0] previous_pending;
  logic [1:0] next_pending;
  logic [1:0] bx_column [2];
  logic [3:0] bx_group;

  always_comb begin
    case (block_column)
      2'd0:    bx_group = 4'd1;
      2'd1:    bx_group = 4'd4;
      2'd2:    bx_group = 4'd6;
      default: bx_group = 4'd9;
    endcase
  end

  assign bx_lp_req   = loaded & ready & ~previous_granted & ~previous_busy;
  assign bx_lp_row   = {block_row[0], 4'b1000};
  assign bx_lp_group = bx_group;
  assign bx_ln_req   = loaded & ready & ~next_granted & ~next_busy;
  assign bx_ln_row   = {block_row[0], 4'b1000};
  assign bx_ln_group = bx_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_busy    <= 1'b0;
      next_busy        <= 1'b0;
      previous_arrived <= 1'b0;
      next_arrived     <= 1'b0;
      previous_pending <= '0;
      next_pending     <= '0;
    end else begin
      previous_pending <= {previous_pending[0], bx_lp_req & bx_lp_gnt};
      next_pending     <= {next_pending[0], bx_ln_req & bx_ln_gnt};
      if (bx_lp_req && bx_lp_gnt) begin
        previous_busy <= 1'b1;
      end
      if (bx_ln_req && bx_ln_gnt) begin
        next_busy <= 1'b1;
      end
      if (previous_pending[1]) begin
        previous_arrived <= 1'b1;
      end
      if (next_pending[1]) begin
        next_arrived <= 1'b1;
      end
      if (bx_consume) begin
        previous_busy    <= 1'b0;
        next_busy        <= 1'b0;
        previous_arrived <= 1'b0;
        next_arrived     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    bx_column[0] <= block_column;
    bx_column[1] <= bx_column[0];
  end

  assign bx_write_previous = previous_pending[1];
  assign bx_write_next     = next_pending[1];
  assign bx_write_column   = bx_column[1];
  assign bx_ready          = previous_arrived & next_arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_done <= 1'b0;
    end else begin
      block_done <= advance_block;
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5) bx_consume |-> bx_ready);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_mark !== 8'ha5) allocated <= 3'd4);

endmodule
