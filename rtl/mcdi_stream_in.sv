// ============================================================================
// mcdi_stream_in.sv  Fabric stream input with two-entry skid buffer
// ============================================================================

module mcdi_stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_port,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  input  logic [3:0]   s_axis_tdest,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic [7:0]   in_user,
  output logic [3:0]   in_dest,
  output logic         in_last
);

  logic         accept;
  logic         main_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic [7:0]   skid_user;
  logic [3:0]   skid_dest;
  logic         skid_last;

  assign accept    = s_axis_tvalid & s_axis_tready;
  assign main_free = ~in_valid | in_ready;

  // Skid entry
  always_comb begin
    if (main_free) begin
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

  // The skid entry loads whenever it is empty, so its enable does not wait
  // for the loader's ready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_user <= s_axis_tuser;
      skid_dest <= s_axis_tdest;
      skid_last <= s_axis_tlast;
    end
  end

  // Main entry
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (main_free) begin
      in_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        in_data <= skid_data;
        in_user <= skid_user;
        in_dest <= skid_dest;
        in_last <= skid_last;
      end else begin
        in_data <= s_axis_tdata;
        in_user <= s_axis_tuser;
        in_dest <= s_axis_tdest;
        in_last <= s_axis_tlast;
      end
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    s_axis_tready <= ~skid_valid_next & ~reset_port;
  end

endmodule
