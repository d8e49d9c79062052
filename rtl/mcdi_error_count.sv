// ============================================================================
// mcdi_error_count.sv  Saturating count of stream errors
// ============================================================================

module mcdi_error_count (
  input  logic        clk,
  input  logic        rst,
  input  logic        ev_stream_error,
  output logic [15:0] error_count
);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= '0;
    end else if (ev_stream_error && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

endmodule
