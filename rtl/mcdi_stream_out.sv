// ============================================================================
// mcdi_stream_out.sv  Encoder stream output with eight-beat skid buffer
// ============================================================================

module mcdi_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_port,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic        pix_last,
  input  logic [3:0]  pix_user,
  input  logic [3:0]  pix_dest,
  input  logic        pix_field_end,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tuser,
  output logic [3:0]  m_axis_tdest,
  output logic [31:0] block_count,
  output logic        ev_field_done
);

  // Seven entries behind the output register make eight beats in total
  localparam int ENTRIES = 7;
  localparam int WIDTH   = 74;

  typedef logic [WIDTH-1:0] beat_t;

  beat_t       storage [ENTRIES];
  beat_t       pix_beat;
  beat_t       head_beat;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        push;
  logic        output_free;
  logic        output_load;
  logic        fifo_pop;
  logic        fifo_push;
  logic        tvalid_next;
  logic        handshake;
  logic        field_end;

  assign pix_beat  = {pix_field_end, pix_dest, pix_user, pix_last, pix_data};
  assign head_beat = storage[read_pointer];

  assign push        = pix_valid & pix_ready;
  assign handshake   = m_axis_tvalid & m_axis_tready;
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign fifo_pop    = output_free & (count != 3'd0);
  assign fifo_push   = push & ~(output_free & count == 3'd0);
  assign output_load = output_free & ((count != 3'd0) | push);
  assign tvalid_next = output_free ? ((count != 3'd0) | push) : 1'b1;

  always_comb begin
    count_next = count;
    if (fifo_push && !fifo_pop) begin
      count_next = count + 3'd1;
    end else if (fifo_pop && !fifo_push) begin
      count_next = count - 3'd1;
    end
  end

  // Buffer pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == 3'(ENTRIES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      storage[write_pointer] <= pix_beat;
    end
  end

  always_ff @(posedge clk) begin
    pix_ready <= (count_next != 3'(ENTRIES));
  end

  // Output register
  always_ff @(posedge clk) begin
    if (output_load) begin
      if (count != 3'd0) begin
        {field_end, m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tdata} <= head_beat;
      end else begin
        {field_end, m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tdata} <= pix_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tvalid <= tvalid_next & ~reset_port;
  end

  // Block count and field event
  always_ff @(posedge clk) begin
    if (rst) begin
      block_count   <= '0;
      ev_field_done <= 1'b0;
    end else begin
      if (handshake && m_axis_tlast) begin
        block_count <= block_count + 32'd1;
      end
      ev_field_done <= handshake & m_axis_tlast & field_end;
    end
  end

endmodule
