// ============================================================================
// mcdi_stream_out.sv  Encoder stream output with two-entry skid buffer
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

  logic        accept;
  logic        handshake;
  logic        output_free;
  logic        tvalid_next;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [3:0]  skid_user;
  logic [3:0]  skid_dest;
  logic        skid_field_end;
  logic        field_end;

  assign accept      = pix_valid & pix_ready;
  assign handshake   = m_axis_tvalid & m_axis_tready;
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  // Skid entry
  always_comb begin
    if (output_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data      <= pix_data;
      skid_last      <= pix_last;
      skid_user      <= pix_user;
      skid_dest      <= pix_dest;
      skid_field_end <= pix_field_end;
    end
  end

  always_ff @(posedge clk) begin
    pix_ready <= ~skid_valid_next;
  end

  // Output register
  assign tvalid_next = output_free ? (skid_valid | accept) : 1'b1;

  always_ff @(posedge clk) begin
    m_axis_tvalid <= tvalid_next & ~reset_port;
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else begin
        m_axis_tdata <= pix_data;
      end
    end
  end

  // Markers are known from reset, so no control output is ever unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      m_axis_tdest <= '0;
      field_end    <= 1'b0;
    end else if (output_free && (skid_valid || accept)) begin
      if (skid_valid) begin
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
        m_axis_tdest <= skid_dest;
        field_end    <= skid_field_end;
      end else begin
        m_axis_tlast <= pix_last;
        m_axis_tuser <= pix_user;
        m_axis_tdest <= pix_dest;
        field_end    <= pix_field_end;
      end
    end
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
