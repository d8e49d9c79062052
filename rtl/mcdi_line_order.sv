// ============================================================================
// mcdi_line_order.sv  Output line and beat order of the blocks
// ============================================================================

module mcdi_line_order
  import mcdi_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            advance,

  // Job of the output blocks
  input  logic            job_available,
  input  job_info_t       job_info,
  input  logic            job_clear,
  output logic            job_take,

  // Resources of the next line
  input  logic [2:0]      ring_lines,
  input  logic [1:0]      ring_head,
  output logic [1:0]      ring_release,
  input  logic            band_full,
  output logic            band_release,
  input  logic            bx_ready,
  output logic            bx_consume,

  // Beat read selects
  output logic [1:0]      read_slot_a,
  output logic [1:0]      read_slot_b,
  output logic [2:0]      read_beat,
  output logic [1:0]      read_row,

  // Beat flags, registered with the read data
  output logic            beat_valid,
  output logic            beat_current,
  output logic            beat_last,
  output logic [3:0]      beat_user,
  output logic [3:0]      beat_dest,
  output logic            beat_field_end,
  output logic            beat_cadence,
  output logic            beat_cadence_first,
  output logic            beat_cadence_last,

  // Job values for the cadence sums
  output logic [3:0]      cad_channel,
  output logic            cad_job_end,
  output logic            cad_field_end,
  output logic [31:0]     cad_still,
  output logic [31:0]     cad_comb,
  output logic [3:0]      cad_lock_n,
  output logic [3:0]      cad_unlock_n,
  output logic            cad_clear
);

  logic       loaded;
  logic       parity;
  logic [5:0] rows;
  logic [3:0] channel;
  logic       field_start;
  logic       tile_last;
  logic       restart;
  logic [5:0] block_row;
  logic [1:0] block_column;
  logic [4:0] line;
  logic [2:0] beat;
  logic       last_row;
  logic       last_line;
  logic       last_beat;
  logic       missing;
  logic       cadence_line;
  logic       first_block;
  logic       job_last;
  logic       line_ready;
  logic       issue;

  // The next job is taken with the last beat of the current one
  assign job_take = job_available & (~loaded | (issue & last_beat & last_line & job_last));

  // Line i is the current line 16k + i/2 when i mod 2 equals the parity
  assign last_row     = (block_row == rows - 6'd1);
  assign last_line    = (line == (last_row ? 5'd23 : 5'd31));
  assign last_beat    = (beat == 3'd7);
  assign missing      = line[0] ^ parity;
  assign cadence_line = missing & (line[4:1] == 4'd8);
  assign first_block  = (block_row == 6'd0) & (block_column == 2'd0);
  assign job_last     = last_row & (block_column == 2'd3);

  // A missing line needs lines A and B, its band and at line 8 the cadence rows.
  // The first block of a job also starts only with its first band in, because
  // its vectors follow a whole search after its current first line is ready;
  // any other block sends a current first line ahead of its band.
  assign line_ready = (ring_lines >= (missing ? 3'd2 : 3'd1))
                    & ((~missing & (line != 5'd0 | ~first_block)) | band_full)
                    & (~cadence_line | bx_ready);

  assign issue = advance & loaded & ((beat != 3'd0) | line_ready);

  // The oldest line in the ring is A, or the current line itself
  assign read_slot_a = ring_head;
  assign read_slot_b = missing ? ring_head + 2'd1 : ring_head;
  assign read_beat   = beat;
  assign read_row    = line[2:1];

  assign ring_release = (issue & last_beat) ? {1'b0, missing} + {1'b0, last_line} : 2'd0;
  assign band_release = issue & last_beat & missing & (line[2:1] == 2'd3);
  assign bx_consume   = issue & last_beat & cadence_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded       <= 1'b0;
      block_row    <= '0;
      block_column <= '0;
      line         <= '0;
      beat         <= '0;
    end else begin
      if (issue) begin
        beat <= beat + 3'd1;
        if (last_beat) begin
          line <= line + 5'd1;
          if (last_line) begin
            line         <= '0;
            block_column <= block_column + 2'd1;
            if (block_column == 2'd3) begin
              block_row <= block_row + 6'd1;
              if (last_row) begin
                loaded    <= 1'b0;
                block_row <= '0;
              end
            end
          end
        end
      end
      if (job_take) begin
        loaded       <= 1'b1;
        parity       <= job_info.parity;
        rows         <= job_info.rows;
        channel      <= job_info.channel;
        field_start  <= job_info.field_start;
        tile_last    <= job_info.tile_last;
        restart      <= job_info.restart;
        cad_still    <= job_info.cad_still;
        cad_comb     <= job_info.cad_comb;
        cad_lock_n   <= job_info.lock_n;
        cad_unlock_n <= job_info.unlock_n;
      end
    end
  end

  // Beat flags
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid   <= 1'b0;
      beat_cadence <= 1'b0;
    end else if (advance) begin
      beat_valid   <= issue;
      beat_cadence <= issue & cadence_line;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_current       <= ~missing;
      beat_last          <= last_line & last_beat;
      beat_user          <= {restart & first_block, parity, field_start & first_block, first_block};
      beat_dest          <= channel;
      beat_field_end     <= tile_last & job_last;
      beat_cadence_first <= beat == 3'd0;
      beat_cadence_last  <= last_beat;
    end
  end

  assign cad_channel   = channel;
  assign cad_job_end   = job_last;
  assign cad_field_end = job_last & tile_last;

  // A cadence clear taken by the job acts with its first block
  logic job_cad_clear;

  always_ff @(posedge clk) begin
    if (!rst && job_take) begin
      job_cad_clear <= job_clear;
    end
  end

  assign cad_clear = job_cad_clear & first_block;

endmodule
